# synthesis, layout and equivalence
SYNTH_TOOL = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQUIV_TOOL = eqcheck
EQUIV_BUDGET ?= 3600

# the flow's steps run in the layout tool
PNR_SETTINGS = OPENROAD_EXE=$(PNR_EXE)

# synthesis of the RTL into folder $(1)
define run_synthesis
	rm -rf $(1) && mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) \
	  SYNTH_SOURCES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# a layout script $(1) with variables $(2)
define run_layout_script
	$(2) $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)
endef

# the checker refuses links in its path and inputs beside its job, so it runs in the real folder with them one below
comma = ,
space = $(subst x,,x x)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(FLOW_SLOW_LIBS) $(SRAM_LIBS))))
define equiv_job
	sed -e "s|TOP|$(TOP)|g; s|LIBERTY|$(EQUIV_LIBS)|; s|THREADS|$(THREADS)|; s|BUDGET|$(EQUIV_BUDGET)|" $(1) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
endef

# the scan outputs are taken off both designs, as the chains are stitched only in the layout
define drop_scan_out
	perl -0pe 's/,\s*scan_out(?=[,)])|scan_out,\s*//; s/output\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(1) > $(2)
endef

# the synthesized netlist against the RTL, unit by unit, then the flat netlist against the units; folder $(1)
# the units are the modules that synthesis kept in its second netlist
# the loop's unit took 2,165 s with 6 threads and 922 s with 12 on release 1.6's netlist, each beside a whole sign-off
# run, so the proof takes 12 and the budget leaves room
EQUIV_THREADS = 12
EQUIV_RTL_BUDGET ?= 4800
EQUIV_CLOCKS = clk axil_clk
EQUIV_RTL_INPUTS = tools/eqcheck_rtl.py tools/eqcheck_reference.tcl tools/eqcheck_rtl.yaml tools/eqcheck_flat.yaml
EQUIV_LAYOUT_INPUTS = tools/eqcheck_layout.yaml
define run_equivalence_rtl
	rm -rf $(1) && mkdir -p $(1)
	SYNTH_SDC=$(SDC) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" python3 tools/eqcheck_rtl.py --top $(TOP) --units $(basename $(NETLIST))_units.v \
	  --netlist $(NETLIST) --out $(1) --clocks $(EQUIV_CLOCKS) --liberty $(FLOW_SLOW_LIBS) $(SRAM_LIBS) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_RTL_BUDGET) --synthesis $(SYNTH_TOOL) --checker $(EQUIV_TOOL) \
	  --reference-script tools/eqcheck_reference.tcl --template tools/eqcheck_rtl.yaml --flat-template tools/eqcheck_flat.yaml \
	  > $(1)/run.log 2>&1 || (tail -n 15 $(1)/run.log; exit 1)
endef

# the netlist of layout database $(2) against the synthesized one, register by register; folder $(1)
define run_equivalence_layout
	rm -rf $(1) && mkdir -p $(1)/in
	$(call run_layout_script,flow/write_netlist.tcl,ODB=$(2) NETLIST=$(1)/placed_full.v)
	$(call drop_scan_out,$(NETLIST),$(1)/in/synthesized.v)
	$(call drop_scan_out,$(1)/placed_full.v,$(1)/in/placed.v)
	$(call equiv_job,tools/eqcheck_layout.yaml,$(1))
endef

# a patch function $(1) of the metal-only ECO synthesized into $(2) with spare cells $(3) alone, from libraries $(4)
define run_patch_map
	MAP_OUT=$(2) MAP_LIBS="$(4)" MAP_CELLS="$(3)" MAP_SOURCE=$(1) $(SYNTH_TOOL) tools/meco_map.tcl > $(2).log 2>&1 \
	  || (tail -n 5 $(2).log; exit 1)
endef
