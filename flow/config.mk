export PLATFORM = asap7
export DESIGN_NAME = $(DESIGN_TOP)
export DESIGN_NICKNAME = $(DESIGN_TOP)

# synthesis
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = constraints/func.sdc
export CORNER = WC

# corners: slow for setup, fast for hold; the SRAMs have one view for both
SRAMS = fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(OUTLINE)
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/spares.tcl
export SPARE_GROUP = flow/spare_group.txt
export SPARE_COLUMNS = 16
export SPARE_ROWS = 8
export SPARE_AXIL_GROUPS = 4
export POST_DETAIL_PLACE_TCL = flow/spares_fix.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/repair.tcl

# clock trees
export PRE_CTS_TCL = flow/cts_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export TIMING_SDC = constraints/func.sdc
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing
export MIN_CLK_ROUTING_LAYER = M5

# final report
export PRE_FINAL_REPORT_TCL = flow/final_setup.tcl
