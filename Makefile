BUILD = build
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# the base, or the final RTL drop (REVISION=final): a patch in eco/ applied to a copy of the base's sources, laid out
# in the base's floorplan
REVISION ?= base
FINAL_SRC = build/final/src
BASE_RESULTS = $(BUILD)/flow/results/asap7/dvina_imd/base
ifeq ($(REVISION),final)
XRESET_FILES = $(FINAL_SRC)/tests/xreset/files.f
TOP = dvina_imd_final
DESIGN = eco/dvina_imd_final.json
BUILD_REVISION = $(BUILD)/final
SOURCES = $(FINAL_SRC)/applied
FROZEN_PINS = $(BASE_RESULTS)/3_2_place_iop.tcl
FROZEN_FLOORPLAN = $(BASE_RESULTS)/6_final.def
FROZEN_START = $(BUILD)/final/frozen_start.def
REVISION_SETTINGS = PRE_GLOBAL_PLACE_TCL=flow/frozen_pins.tcl FROZEN_PINS=$(FROZEN_PINS)
else
XRESET_FILES = tests/xreset/files.f
TOP = dvina_imd
DESIGN = design.json
BUILD_REVISION = $(BUILD)
SOURCES =
FROZEN_PINS =
FROZEN_FLOORPLAN =
FROZEN_START =
REVISION_SETTINGS =
endif

# sources, from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN)"))["files"] if not f.startswith("sram/")))' 2>/dev/null)
SDC = constraints/func.sdc
FUNC_SDC = constraints/func.sdc constraints/func_case.sdc

# libraries of both corners, and the SRAMs' one view; layout may swap in SLVT where timing needs it
VT = L R
FLOW_VT = L R SL
corner_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SRAMS = fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_256x128
SRAM_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
SLOW_LIBS = $(call corner_libs,SS,$(VT))
FLOW_SLOW_LIBS = $(call corner_libs,SS,$(FLOW_VT))
FLOW_FAST_LIBS = $(call corner_libs,FF,$(FLOW_VT))
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# registers map to DFFHQN only, whose scan twin SDFH is swapped in after the floorplan
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*

SYNTH_DIR = $(BUILD_REVISION)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR = $(BUILD_REVISION)/flow
RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base
REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base
OUTLINE = $(FLOW_DIR)/outline.mk
PLACED = $(RESULTS)/3_6_place_repair_timing
FINAL = $(RESULTS)/6_final
FIRST_PLACED = $(RESULTS)/3_3_place_gp

# settings that the netlist and the layout follow; the file changes only with them
SETTINGS = $(BUILD)/settings.txt
SETTINGS_TEXT = $(VT) | $(FLOW_VT) | $(SYNTH_DONT_USE) | $(FLOW_DONT_USE) | $(PNR_SETTINGS)
$(shell mkdir -p $(BUILD) && (echo '$(SETTINGS_TEXT)' | cmp -s - $(SETTINGS) || echo '$(SETTINGS_TEXT)' > $(SETTINGS)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_DIR) NETLIST=$(NETLIST) OUTLINE=$(OUTLINE) NUM_CORES=$(THREADS) \
  ASAP7_USE_VT="$(FLOW_VT:%=%VT)" DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_TOP=$(TOP) $(PNR_SETTINGS) $(REVISION_SETTINGS)

.PHONY: check-spares eco sram-clock-paths signoff-routed signoff-revision final-sources synth floorplan global-place place cts global-route route finish signoff signoff-scripts clock-report image-final report early check-floorplan scan-shift path-report floorplan-tables equivalence equivalence-rtl equivalence-layout images ci ci-layout test-checks

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl $(SETTINGS) | $(SOURCES)
	$(call run_synthesis,$(SYNTH_DIR))

# the final drop's sources: copies of the base's RTL and tests with the patches of eco/ applied; a file keeps
# its date while its content stays, so that a new patch redoes only what it changes
final-sources: $(FINAL_SRC)/applied

FINAL_PATCHES = eco/rtl.patch eco/tb.patch eco/unit.patch eco/xreset.patch
$(FINAL_SRC)/applied: $(FINAL_PATCHES) $(shell find rtl tb sram tests/unit tests/xreset -type f)
	rm -rf $(FINAL_SRC).new && mkdir -p $(FINAL_SRC).new/tests $(FINAL_SRC)
	cp -r rtl tb sram $(FINAL_SRC).new/
	cp -r tests/unit tests/xreset $(FINAL_SRC).new/tests/
	for patch in $(FINAL_PATCHES); do patch -p1 -s -d $(FINAL_SRC).new < $$patch || exit 1; done
	rsync -r -l -c --delete --exclude applied $(FINAL_SRC).new/ $(FINAL_SRC)/
	rm -rf $(FINAL_SRC).new
	touch $@

$(filter $(FINAL_SRC)/%,$(RTL_FILES)): | $(SOURCES)
	test -f $@

# outline from the synthesized area
$(OUTLINE): $(NETLIST) flow/floorplan.py
	mkdir -p $(@D)
	python3 flow/floorplan.py outline --netlist $(NETLIST) $(LEFS:%=--lef %) --out $@

$(RESULTS)/1_synth.odb: $(NETLIST) $(OUTLINE) flow/config.mk $(SETTINGS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, scan swap and grid
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
	$(ORFS) do-floorplan

# first placement and scan stitching, then timing-driven placement
global-place: $(FIRST_PLACED).def

$(FIRST_PLACED).odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl flow/spare_group.txt $(FROZEN_PINS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# sign-off compares the final's pins and outline with the base's routed layout, read under the final's top name
$(BUILD)/final/frozen_start.def: $(BASE_RESULTS)/6_final.def
	sed -e 's/^DESIGN dvina_imd ;$$/DESIGN dvina_imd_final ;/' $< > $@

# the final drop takes the base's pins as placed
$(BASE_RESULTS)/3_2_place_iop.tcl:
	$(MAKE) REVISION=base global-place

# repair, detailed placement and timing repair
place: $(RESULTS)/2_floorplan.def $(FIRST_PLACED).def $(RESULTS)/3_5_place_dp.def $(PLACED).def

$(RESULTS)/3_5_place_dp.odb: $(FIRST_PLACED).odb flow/spares_fix.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PLACED).odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_6_place_repair_timing

# clock trees and timing repair against the constraints read again
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.odb: $(PLACED).odb flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(SDC)
	cp $(PLACED).odb $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# global route with repair, then detailed route and fill
global-route: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and the merged GDS
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final_setup.tcl
	$(ORFS) do-finish do-gds

# hold ECO on the routed layout: sign-off extracts it (its configuration of the routed layout, parasitics
# only), the ECO stage repairs hold at every mode and corner against those parasitics with delay cells in free
# sites and routes the changed nets again, and the flow's final report and GDS follow as the variant eco
PRE_ECO = $(BUILD_REVISION)/pre_eco
PRE_ECO_SPEFS = $(PRE_ECO)/parasitics/SS.spef $(PRE_ECO)/parasitics/TT.spef $(PRE_ECO)/parasitics/FF.spef
ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/eco
ECO_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/eco
ECO = $(ECO_RESULTS)/6_final
ECO_HOLD_CELLS = $(foreach vt,R L,HB1xp67_ASAP7_75t_$(vt) HB2xp67_ASAP7_75t_$(vt) HB3xp67_ASAP7_75t_$(vt) HB4xp67_ASAP7_75t_$(vt))
ECO_HOLD_MARGIN = 15
ECO_SETUP_MARGIN = 30
ECO_SETUP_TARGET = 35
ECO_SETTINGS = LIBS_SS="$(FLOW_SLOW_LIBS)" LIBS_TT="$(call corner_libs,TT,$(FLOW_VT))" LIBS_FF="$(FLOW_FAST_LIBS)" \
  SRAM_LIBS="$(SRAM_LIBS)" FUNC_SDC="$(FUNC_SDC)" SCAN_SDC=constraints/scan_shift.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  HOLD_CELLS="$(ECO_HOLD_CELLS)" HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) SETUP_TARGET=$(ECO_SETUP_TARGET)
eco: $(ECO).gds

$(PRE_ECO_SPEFS) &: $(FINAL).gds $(FROZEN_START)
	signoff run signoff/$(TOP).toml --only parasitics -j $(SIGNOFF_JOBS) --out $(PRE_ECO)
	test -s $(PRE_ECO)/parasitics/SS.spef -a -s $(PRE_ECO)/parasitics/TT.spef -a -s $(PRE_ECO)/parasitics/FF.spef

$(ECO_RESULTS)/6_1_fill.odb: $(FINAL).gds $(PRE_ECO_SPEFS) flow/eco_hold.tcl flow/eco_scenes.tcl flow/eco_endpoints.tcl $(FUNC_SDC) constraints/scan_shift.sdc
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(call run_layout_script,flow/eco_hold.tcl,$(ECO_SETTINGS) ODB=$(FINAL).odb SPEF_DIR=$(PRE_ECO)/parasitics \
	  DRC_REPORT=$(ECO_LOGS)/eco_route_drc.rpt OUT_ODB=$@.new) > $(ECO_LOGS)/6_0_eco.log 2>&1 || (tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1)
	grep -A 8 "^before the ECO" $(ECO_LOGS)/6_0_eco.log; grep "^ECO cells" $(ECO_LOGS)/6_0_eco.log
	mv $@.new $@

# the ECO's added cells by the class of endpoint that they serve, against the routed layout before it
.PHONY: eco-endpoints
eco-endpoints: flow/report_eco_endpoints.tcl flow/eco_endpoints.tcl | $(ECO).odb
	$(call run_layout_script,flow/report_eco_endpoints.tcl,BEFORE_DEF=$(FINAL).def ODB=$(ECO).odb) | grep "^ECO cells by endpoint"

$(ECO).gds: $(ECO_RESULTS)/6_1_fill.odb flow/final_setup.tcl
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# release 1.3: the lossless option's mb_qp_delta taken modulo 64, as patches of eco/ applied to a copy of the
# revision's sources (after the final drop's for the final), with the model and the cases beside them
MECO_DIR = $(BUILD_REVISION)/meco
MECO_SRC = $(MECO_DIR)/src
MECO_FROM_base = .
MECO_FROM_final = $(FINAL_SRC)
MECO_PATCHES_base = eco/meco_rtl.patch eco/meco_model.patch eco/meco_cases.patch eco/meco_tb.patch
MECO_PATCHES_final = eco/meco_rtl.patch eco/meco_model.patch eco/meco_cases.patch eco/meco_tb_final.patch
MECO_PATCHES = $(MECO_PATCHES_$(REVISION))
MECO_DESIGN = eco/$(TOP)_meco.json
MECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(MECO_DESIGN)"))["files"] if not f.startswith("sram/")))' 2>/dev/null)
MECO_NETLIST = $(MECO_DIR)/synth/$(TOP).v

.PHONY: meco-sources meco-synth
meco-sources: $(MECO_SRC)/applied

$(MECO_SRC)/applied: $(MECO_PATCHES) $(shell find rtl tb sram tests/unit tests/xreset tests/cases model -type f -not -name '*.pyc') \
  | $(if $(filter final,$(REVISION)),$(FINAL_SRC)/applied)
	rm -rf $(MECO_SRC).new && mkdir -p $(MECO_SRC).new/tests $(MECO_SRC)
	cp -r $(MECO_FROM_$(REVISION))/rtl $(MECO_FROM_$(REVISION))/tb $(MECO_FROM_$(REVISION))/sram $(MECO_SRC).new/
	cp -r $(MECO_FROM_$(REVISION))/tests/unit $(MECO_FROM_$(REVISION))/tests/xreset tests/cases $(MECO_SRC).new/tests/
	rsync -r --exclude __pycache__ model $(MECO_SRC).new/
	for patch in $(MECO_PATCHES); do patch -p1 -s -d $(MECO_SRC).new < $$patch || exit 1; done
	rsync -r -l -c --delete --exclude applied $(MECO_SRC).new/ $(MECO_SRC)/
	rm -rf $(MECO_SRC).new
	touch $@

$(filter $(MECO_SRC)/%,$(MECO_RTL_FILES)): | $(MECO_SRC)/applied
	test -f $@

# a short run of the patched testbench on the patched RTL, the new case among its tests
MECO_BENCH = $(MECO_DIR)/bench
MECO_BENCH_TESTS_base = meco_wrap
MECO_BENCH_TESTS_final = qp_zero,meco_wrap
MECO_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: meco-bench
meco-bench: | $(MECO_SRC)/applied
	mkdir -p $(MECO_BENCH)
	python3 -c 'import json; d = json.load(open("$(MECO_DESIGN)")); \
	  print("\n".join(d["files"] + ["sram/%s.sv" % m for m in d["macros"]] + d["bench"]["files"]))' > $(MECO_BENCH)/files.f
	echo "-v $(MECO_CELL_MODELS)" >> $(MECO_BENCH)/files.f
	$(MAKE) -f tools/sim.mk bench-run BENCH_FILES=$(MECO_BENCH)/files.f \
	  BENCH_ARGS="+test=$(MECO_BENCH_TESTS_$(REVISION)) +cases=$(MECO_SRC)/tests/cases/" > $(MECO_BENCH)/run.log 2>&1; \
	  status=$$?; tail -n 3 $(MECO_BENCH)/run.log; test $$status -eq 0 && grep -q "^BENCH PASS" $(MECO_BENCH)/run.log

include tests/meco_mcp/meco_mcp.mk

# the patched RTL's netlist, which the metal-only ECO follows and sign-off compares the layout with
meco-synth: $(MECO_NETLIST)

$(MECO_NETLIST): RTL_FILES = $(MECO_RTL_FILES)
$(MECO_NETLIST): $(MECO_RTL_FILES) $(SDC) tools/synth.tcl $(SETTINGS) | $(MECO_SRC)/applied
	$(call run_synthesis,$(MECO_DIR)/synth)

# the patch from the hold-ECO'd layout netlist to the patched RTL's netlist: the changed endpoints, the register group
# that carries the change and the cut pins, then each mapping rule synthesized onto the spare kinds, the smallest
# taken and checked against the new netlist by simulation
MECO_PATCH = $(MECO_DIR)/patch
MECO_RULES = nearest
MECO_SPARE_CELLS = $(sort $(shell awk '!/^\#/ && NF == 2 && $$2 !~ /^(SDFH|TIE)/ {print $$2}' $(SPARE_GROUP)))
MECO_MAP_LIBS = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))

.PHONY: meco-patch
meco-patch: $(MECO_PATCH)/patch.json

# the hold-ECO'd layout that make rebuilds must be release 1.2's as released, DEF and netlist byte for byte
RELEASE_DIGESTS = eco/release_1.2.sha256
release_digest = grep -F ' $(1).' $(2) | sha256sum -c --strict -

$(MECO_PATCH)/derived.json: $(MECO_NETLIST) scripts/meco_patch.py $(RELEASE_DIGESTS) | $(ECO).gds
	$(call release_digest,$(ECO),$(RELEASE_DIGESTS))
	rm -rf $(MECO_PATCH) && mkdir -p $(MECO_PATCH)
	python3 scripts/meco_patch.py derive --old $(ECO).v --new $(MECO_NETLIST) --liberty $(FLOW_SLOW_LIBS) \
	  --out $(MECO_PATCH) > $(MECO_PATCH)/derive.log 2>&1 || (tail -n 5 $(MECO_PATCH)/derive.log; exit 1)
	grep "^changed endpoint\|^cone\|^group .*found\|^cut:" $(MECO_PATCH)/derive.log

$(MECO_PATCH)/mapped_%.v: $(MECO_PATCH)/derived.json tools/meco_map.tcl $(SPARE_GROUP)
	$(call run_patch_map,$(MECO_PATCH)/function_$*.v,$@,$(MECO_SPARE_CELLS),$(MECO_MAP_LIBS))

$(MECO_PATCH)/patch.json: $(MECO_PATCH)/derived.json $(MECO_RULES:%=$(MECO_PATCH)/mapped_%.v)
	python3 scripts/meco_patch.py finish --old $(ECO).v --new $(MECO_NETLIST) --liberty $(FLOW_SLOW_LIBS) \
	  --derived $< --mapped $(MECO_RULES:%=$(MECO_PATCH)/mapped_%.v) --spares $(SPARE_GROUP) --out $@.new \
	  > $(MECO_PATCH)/finish.log 2>&1 || (tail -n 12 $(MECO_PATCH)/finish.log; exit 1)
	grep "^chosen\|^check\|^patch\|^dead" $(MECO_PATCH)/finish.log
	mv $@.new $@

# the changed logic's size: cells by kind in the cones of the changed endpoints, release 1.2's netlist against the
# patched RTL's
.PHONY: meco-size
meco-size: $(MECO_PATCH)/patch.json
	python3 scripts/meco_patch.py size --old $(NETLIST) --new $(MECO_NETLIST) --liberty $(FLOW_SLOW_LIBS) \
	  --derived $(MECO_PATCH)/derived.json --out $(MECO_PATCH)/size.txt | tee $(MECO_PATCH)/size.txt

# the metal-only ECO on the hold-ECO'd layout: each patch gate takes the free spare of its kind nearest its pins,
# the layout session reconnects them and lists the touched nets, the kept wires lose their branches to cut pins,
# a scratch design routes the touched nets on M2 to M5 with every nearby wire held as it is, and its wires are
# spliced into the patched DEF, which is read back as the variant meco; the final report and GDS follow
MECO_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/meco
MECO_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/meco
MECO = $(MECO_RESULTS)/6_final
MECO_WORK = $(MECO_DIR)/layout
MECO_HELD_LAYERS = M6 M7
MECO_MIN_LAYER = M2
MECO_MAX_LAYER = M5
MECO_HOLD_MARGIN = 10
MECO_TRIM = --keep-stubs
MECO_REACH = 51.57
MECO_BUFFER = buf0
MECO_TECH_LEF = $(firstword $(LEFS))
MECO_CONFIG = signoff/$(TOP)_meco.toml
MECO_FROZEN_LAYERS = $(shell python3 -c 'import tomllib; print(" ".join(tomllib.load(open("$(MECO_CONFIG)", "rb"))["frozen"]["layers"]))')
MECO_ALL_LAYERS = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
MECO_LAYERS = $(filter-out $(MECO_FROZEN_LAYERS),$(MECO_ALL_LAYERS))
MECO_LAYOUT_SCRIPTS = scripts/meco_pick.py flow/meco.tcl scripts/meco_splice.py flow/meco_route.tcl

.PHONY: meco meco-pick meco-shapes meco-report
meco: $(MECO).gds
meco-pick: $(MECO_WORK)/pick.txt

$(MECO_WORK)/pick.txt: $(MECO_PATCH)/patch.json scripts/meco_pick.py $(SPARE_GROUP) | $(ECO).gds
	mkdir -p $(MECO_WORK)
	python3 scripts/meco_pick.py --def $(ECO).def $(LEFS:%=--lef %) --group $(SPARE_GROUP) --patch $< --reach $(MECO_REACH) \
	  --buffer $(MECO_BUFFER) \
	  --edits $(MECO_WORK)/edits.txt --report $@.new > $(MECO_WORK)/pick.log 2>&1 || (tail -n 12 $(MECO_WORK)/pick.log; exit 1)
	grep "^gates by cell\|^groups taken\|^distance\|^long wire" $@.new
	mv $@.new $@

$(MECO_RESULTS)/6_1_fill.odb: $(MECO_WORK)/pick.txt $(MECO_LAYOUT_SCRIPTS)
	rm -rf $(MECO_RESULTS) $(MECO_LOGS) && mkdir -p $(MECO_RESULTS) $(MECO_LOGS)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/
	$(call run_layout_script,flow/meco.tcl,ODB=$(ECO).odb EDITS=$(MECO_WORK)/edits.txt KEEP_FILE=$(MECO_WORK)/keep.txt \
	  NETS_FILE=$(MECO_WORK)/nets.txt PATCHED_DEF=$(MECO_WORK)/patched.def HELD_LAYERS="$(MECO_HELD_LAYERS)") \
	  > $(MECO_LOGS)/6_0_meco_edit.log 2>&1 || (tail -n 12 $(MECO_LOGS)/6_0_meco_edit.log; exit 1)
	grep "^meco:" $(MECO_LOGS)/6_0_meco_edit.log
	python3 scripts/meco_splice.py trim --patched $(MECO_WORK)/patched.def --nets $(MECO_WORK)/nets.txt $(LEFS:%=--lef %) \
	  --held $(MECO_HELD_LAYERS) $(MECO_TRIM) --out $(MECO_WORK)/trimmed.def > $(MECO_LOGS)/6_0_meco_trim.log 2>&1 \
	  || (tail -n 12 $(MECO_LOGS)/6_0_meco_trim.log; exit 1)
	tail -n 2 $(MECO_LOGS)/6_0_meco_trim.log
	$(call run_layout_script,flow/meco_route.tcl,LEFS="$(LEFS)" PATCHED_DEF=$(MECO_WORK)/trimmed.def NETS_FILE=$(MECO_WORK)/nets.txt \
	  HOLD_MARGIN=$(MECO_HOLD_MARGIN) HELD_DEF=$(MECO_WORK)/held.def ROUTED_DEF=$(MECO_WORK)/routed.def \
	  DRC_REPORT=$(MECO_LOGS)/meco_route_drc.rpt MIN_ROUTING_LAYER=$(MECO_MIN_LAYER) MAX_ROUTING_LAYER=$(MECO_MAX_LAYER)) \
	  > $(MECO_LOGS)/6_0_meco_route.log 2>&1 || (tail -n 12 $(MECO_LOGS)/6_0_meco_route.log; exit 1)
	grep "^meco_route:" $(MECO_LOGS)/6_0_meco_route.log
	python3 scripts/meco_splice.py splice --patched $(MECO_WORK)/trimmed.def --nets $(MECO_WORK)/nets.txt \
	  --scratch $(MECO_WORK)/held.def --routed $(MECO_WORK)/routed.def --out $(MECO_WORK)/spliced.def \
	  > $(MECO_LOGS)/6_0_meco_splice.log 2>&1 || (tail -n 12 $(MECO_LOGS)/6_0_meco_splice.log; exit 1)
	tail -n 2 $(MECO_LOGS)/6_0_meco_splice.log
	$(call run_layout_script,flow/meco.tcl,LEFS="$(LEFS)" SPLICED_DEF=$(MECO_WORK)/spliced.def KEEP_FILE=$(MECO_WORK)/keep.txt \
	  OUT_ODB=$@.new) > $(MECO_LOGS)/6_0_meco_read.log 2>&1 || (tail -n 12 $(MECO_LOGS)/6_0_meco_read.log; exit 1)
	mv $@.new $@

$(MECO).gds: $(MECO_RESULTS)/6_1_fill.odb flow/final_setup.tcl
	$(ORFS) FLOW_VARIANT=meco do-6_final.sdc do-6_report do-gds
	$(MAKE) meco-shapes

# the shapes changed per layer against the start: only the touched nets, and none on the layers that the
# configuration's [frozen] layers holds
meco-shapes: scripts/meco_shapes.py | $(MECO).gds
	python3 scripts/meco_shapes.py --before $(ECO).def --after $(MECO).def --lef $(MECO_TECH_LEF) --allow $(MECO_LAYERS) \
	  --nets $(MECO_WORK)/nets.txt --report $(MECO_WORK)/shapes.txt > $(MECO_WORK)/shapes.log 2>&1; \
	  status=$$?; cat $(MECO_WORK)/shapes.log; exit $$status

# a picture of the touched nets' wires by layer, the spares taken and the cells whose pins were cut
.PHONY: meco-picture
meco-picture: $(MECO_WORK)/fix.png

$(MECO_WORK)/fix.png: scripts/meco_picture.py | $(MECO).gds
	python3 scripts/meco_picture.py --def $(MECO).def --nets $(MECO_WORK)/nets.txt --edits $(MECO_WORK)/edits.txt \
	  --title "$(TOP): nets touched by the metal-only fix" --out $@

# the fix's record: the spares taken, the shapes per layer, and the worst slack through the new logic at SS and FF,
# before the ECO (its cut pins on the hold-ECO'd layout, in one cycle) and after it with the two-cycle paths, with
# the final report's extraction of each layout and with sign-off's extraction of the metal-ECO'd one, and once more
# in one cycle to show what the exception covers
MECO_PATHS = $(call run_layout_script,flow/report_meco_paths.tcl,$(ECO_SETTINGS) EDITS=$(MECO_WORK)/edits.txt $(1))
meco-report: flow/report_meco_paths.tcl flow/eco_scenes.tcl $(MECO_SDC) $(MECO_WORK)/fix.png | $(MECO).gds
	test -s $(ECO).spef -a -s $(MECO).spef -a -s $(SIGNOFF_OUT)/parasitics/SS.spef -a -s $(SIGNOFF_OUT)/parasitics/FF.spef
	rm -rf $(MECO_WORK)/spef_before $(MECO_WORK)/spef_after && mkdir -p $(MECO_WORK)/spef_before $(MECO_WORK)/spef_after
	for corner in SS TT FF; do ln -s $(abspath $(ECO).spef) $(MECO_WORK)/spef_before/$$corner.spef && \
	  ln -s $(abspath $(MECO).spef) $(MECO_WORK)/spef_after/$$corner.spef || exit 1; done
	$(call MECO_PATHS,ODB=$(ECO).odb SPEF_DIR=$(MECO_WORK)/spef_before) > $(MECO_WORK)/paths_before.txt 2>&1
	$(call MECO_PATHS,ODB=$(MECO).odb SPEF_DIR=$(MECO_WORK)/spef_after FUNC_SDC="$(FUNC_SDC) $(MECO_SDC)") \
	  > $(MECO_WORK)/paths_after.txt 2>&1
	$(call MECO_PATHS,ODB=$(MECO).odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics FUNC_SDC="$(FUNC_SDC) $(MECO_SDC)") \
	  > $(MECO_WORK)/paths_signoff.txt 2>&1
	$(call MECO_PATHS,ODB=$(MECO).odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics) > $(MECO_WORK)/paths_signoff_one_cycle.txt 2>&1
	for name in before after signoff signoff_one_cycle; do echo "slack through the new logic, $$name:"; \
	  grep -A 4 "^paths through the new logic" $(MECO_WORK)/paths_$$name.txt | grep -v WARNING || exit 1; done
	grep "^gates by cell\|^groups taken\|^distance" $(MECO_WORK)/pick.txt
	grep "^nets rerouted\|^wire length\|^changed layers\|^unchanged layers\|^meco_shapes" $(MECO_WORK)/shapes.txt

# every stage's database also as DEF, for other readers
$(RESULTS)/%.def: $(RESULTS)/%.odb flow/write_def.tcl
	$(call run_layout_script,flow/write_def.tcl,ODB=$< DEF=$@)

# placed timing at both corners, power at the typical one, Vt mix, overflow of a trial global route
report: $(REPORTS)/placed_timing.txt $(REPORTS)/placed_power.txt $(REPORTS)/placed_vt.txt $(REPORTS)/placed_route.txt

$(REPORTS)/placed_timing.txt: $(PLACED).odb flow/report_timing.tcl
	$(call run_layout_script,flow/report_timing.tcl,ODB=$< SDC=$(RESULTS)/3_place.sdc \
	  SLOW_LIB_FILES="$(FLOW_SLOW_LIBS) $(SRAM_LIBS)" FAST_LIB_FILES="$(FLOW_FAST_LIBS) $(SRAM_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR)) > $@

$(REPORTS)/placed_power.txt: $(PLACED).odb flow/report_power.tcl
	$(call run_layout_script,flow/report_power.tcl,ODB=$< SDC=$(SDC) \
	  TYPICAL_LIB_FILES="$(call corner_libs,TT,$(FLOW_VT)) $(SRAM_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR)) > $@

$(REPORTS)/placed_vt.txt: $(PLACED).def scripts/count_vt.py
	python3 scripts/count_vt.py $< > $@

$(REPORTS)/placed_route.txt: $(PLACED).odb flow/route_trial.tcl
	$(call run_layout_script,flow/route_trial.tcl,ODB=$< REPORT=$(REPORTS)/placed_congestion.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4) > $@

# what is handed over and signed off: the hold-ECO'd layout (HANDOFF_VARIANT=eco), or the routed layout before the
# ECO (HANDOFF_VARIANT=base); the metal-only ECO of release 1.3 (HANDOFF_VARIANT=meco) runs at commit 10f5029 only,
# since its patches are now in the sources
HANDOFF_VARIANT ?= eco
OUT_REVISION = $(BUILD_REVISION)$(if $(filter meco,$(HANDOFF_VARIANT)),/meco)
ifeq ($(HANDOFF_VARIANT),meco)
XRESET_FILES := $(MECO_SRC)/tests/xreset/files.f
endif
HANDOFF = $(FLOW_DIR)/results/asap7/$(TOP)/$(HANDOFF_VARIANT)/6_final
# the metal-ECO'd layout adds the two-cycle paths from the shadow QP' through the fix's gates
MECO_SDC = constraints/func_meco.sdc
HANDOFF_FUNC_SDC = $(FUNC_SDC) $(if $(filter meco,$(HANDOFF_VARIANT)),$(MECO_SDC))
HANDOFF_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/$(HANDOFF_VARIANT)

# pictures of the placed layout and of its wire demand, drawn by OpenROAD from the DEF
run_image = QT_QPA_PLATFORM=offscreen $(2) openroad -exit -no_init $(1) > $(basename $@).log 2>&1

images: $(REPORTS)/placed.png $(REPORTS)/placed_demand.png

image-final: $(HANDOFF_REPORTS)/final.png $(HANDOFF_REPORTS)/floorplan.png

$(REPORTS)/placed.png: $(PLACED).def flow/image.tcl
	$(call run_image,flow/image.tcl,DEF=$< PNG=$@ LEFS="$(LEFS)" VIEW=layout)

$(HANDOFF_REPORTS)/final.png: flow/image.tcl | $(HANDOFF).gds
	$(call run_image,flow/image.tcl,DEF=$(HANDOFF).def PNG=$@ LEFS="$(LEFS)" VIEW=routed)

# the final layout's cell density with the macros named, the M7 bands and the pin edges, labelled by a script
$(HANDOFF_REPORTS)/floorplan.png: flow/image.tcl scripts/label_image.py | $(HANDOFF).gds
	$(call run_image,flow/image.tcl,DEF=$(HANDOFF).def PNG=$(basename $@)_plain.png LEFS="$(LEFS)" VIEW=floorplan)
	python3 scripts/label_image.py $(basename $@)_plain.png $(basename $@)_plain.png.labels --out $@ \
	  --title "$(TOP): placed cell density, macros by function, M7 bands (cyan) and pin edges"

$(REPORTS)/placed_demand.png: $(PLACED).def flow/image.tcl
	$(call run_image,flow/image.tcl,DEF=$< PNG=$@ LEFS="$(LEFS)" VIEW=demand)

# insertion delay and skew of each clock at the port registers and the SRAMs, with the final parasitics where they exist
CLOCKED ?= $(HANDOFF)
clock-report: $(HANDOFF_REPORTS)/clocks_$(notdir $(CLOCKED)).txt

$(HANDOFF_REPORTS)/clocks_$(notdir $(CLOCKED)).txt: flow/report_clocks.tcl | $(CLOCKED).odb
	$(call run_layout_script,flow/report_clocks.tcl,ODB=$(CLOCKED).odb SDC=$(CLOCKED).sdc LIB_FILES="$(FLOW_SLOW_LIBS) $(SRAM_LIBS)" \
	  SPEF=$(wildcard $(CLOCKED).spef) PLATFORM_DIR=$(PLATFORM_DIR)) > $@.log
	grep -A 6 "^clock " $@.log > $@
	cat $@

# worst hold endpoints at the fast corner and worst setup endpoints at the slow one in func, with the
# parasitics of a sign-off run in SIGNOFF_OUT
SIGNOFF_OUT ?= $(BUILD)/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))
PATHS_DIR = $(OUT_REVISION)/paths
PATHS_RUN ?= the final layout
path-report: flow/report_paths.tcl scripts/path_table.py | $(HANDOFF).odb
	mkdir -p $(PATHS_DIR)
	$(call run_layout_script,flow/report_paths.tcl,ODB=$(HANDOFF).odb SDC="$(HANDOFF_FUNC_SDC)" LIB_FILES="$(FLOW_FAST_LIBS) $(SRAM_LIBS)" \
	  SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef PATH_DELAY=min COUNT=50) > $(PATHS_DIR)/hold_FF.txt
	$(call run_layout_script,flow/report_paths.tcl,ODB=$(HANDOFF).odb SDC="$(HANDOFF_FUNC_SDC)" LIB_FILES="$(FLOW_SLOW_LIBS) $(SRAM_LIBS)" \
	  SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef PATH_DELAY=max COUNT=10) > $(PATHS_DIR)/setup_SS.txt
	python3 scripts/path_table.py $(PATHS_DIR)/hold_FF.txt --check hold --count 50 --run "$(PATHS_RUN)" > $(PATHS_DIR)/hold_FF.rst
	python3 scripts/path_table.py $(PATHS_DIR)/setup_SS.txt --check setup --count 10 --run "$(PATHS_RUN)" > $(PATHS_DIR)/setup_SS.rst
	tail -n 8 $(PATHS_DIR)/hold_FF.rst $(PATHS_DIR)/setup_SS.rst

# the worst hold paths into the SRAMs with both clock paths cell by cell, and the leaf net of every SRAM clock pin,
# in func at SS and FF, on layout CLOCK_PATHS_OF with the parasitics that sign-off extracted from it in CLOCK_PATHS_SPEF
CLOCK_PATHS_OF ?= $(HANDOFF)
CLOCK_PATHS_SPEF ?= $(SIGNOFF_OUT)/parasitics
CLOCK_PATHS_DIR ?= $(OUT_REVISION)/paths/$(notdir $(patsubst %/,%,$(dir $(CLOCK_PATHS_OF))))
sram-clock-paths: flow/report_clock_paths.tcl | $(CLOCK_PATHS_OF).odb
	mkdir -p $(CLOCK_PATHS_DIR)
	$(call run_layout_script,flow/report_clock_paths.tcl,ODB=$(CLOCK_PATHS_OF).odb SDC="$(HANDOFF_FUNC_SDC)" \
	  LIB_FILES="$(FLOW_FAST_LIBS) $(SRAM_LIBS)" SPEF=$(CLOCK_PATHS_SPEF)/FF.spef COUNT=10) > $(CLOCK_PATHS_DIR)/sram_hold_FF.txt
	$(call run_layout_script,flow/report_clock_paths.tcl,ODB=$(CLOCK_PATHS_OF).odb SDC="$(HANDOFF_FUNC_SDC)" \
	  LIB_FILES="$(FLOW_SLOW_LIBS) $(SRAM_LIBS)" SPEF=$(CLOCK_PATHS_SPEF)/SS.spef COUNT=10) > $(CLOCK_PATHS_DIR)/sram_hold_SS.txt
	for corner in FF SS; do python3 scripts/clock_path_table.py $(CLOCK_PATHS_DIR)/sram_hold_$$corner.txt --count 10 \
	  --run "$(PATHS_RUN), $$corner, $(notdir $(patsubst %/,%,$(dir $(CLOCK_PATHS_OF)))) layout" \
	  > $(CLOCK_PATHS_DIR)/sram_hold_$$corner.rst || exit 1; done
	grep "^sram_clock" $(CLOCK_PATHS_DIR)/sram_hold_FF.txt | head -n 3

# hand-off views of the routed layout: copies of the database, GDS and netlist, a LEF abstract, and SPEF,
# Liberty and the mean clock arrival at each corner, then an SDC of each mode with every value resolved
VIEWS = $(OUT_REVISION)/views
VIEW_LOGS = $(OUT_REVISION)/views_work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func scan_shift
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_SCAN_CORNERS = SS FF
VIEW_FILES = $(addprefix $(VIEWS)/$(TOP),.odb .gds .v .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_SCAN_CORNERS:%=_scan_shift_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%_clocks.txt))
VIEW_LIBS_SS = $(FLOW_SLOW_LIBS) $(SRAM_LIBS)
VIEW_LIBS_TT = $(call corner_libs,TT,$(FLOW_VT)) $(SRAM_LIBS)
VIEW_LIBS_FF = $(FLOW_FAST_LIBS) $(SRAM_LIBS)
VIEW_SDC_func = $(HANDOFF_FUNC_SDC)
VIEW_SDC_scan_shift = constraints/scan_shift.sdc

.PHONY: views
views: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS) --top $(TOP)

$(VIEWS) $(VIEW_LOGS):
	mkdir -p $@

$(VIEWS)/$(TOP).odb $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v: $(VIEWS)/$(TOP).%: $(HANDOFF).odb | $(VIEWS)
	cp $(HANDOFF).$* $@

$(VIEWS)/$(TOP).lef: $(HANDOFF).odb flow/write_abstract.tcl | $(VIEWS) $(VIEW_LOGS)
	$(call run_layout_script,flow/write_abstract.tcl,ODB=$< LEF=$@) > $(VIEW_LOGS)/abstract.log

# one extraction with the kit's rules serves every corner
$(VIEW_SPEFS) &: $(HANDOFF).odb flow/write_parasitics.tcl | $(VIEWS) $(VIEW_LOGS)
	$(call run_layout_script,flow/write_parasitics.tcl,ODB=$< PLATFORM_DIR=$(PLATFORM_DIR) SPEF="$(VIEW_SPEFS)") \
	  > $(VIEW_LOGS)/parasitics.log

# each corner in a session of its own, since a session with several gives every view the slow clock-to-output
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef flow/write_timing_view.tcl $(HANDOFF_FUNC_SDC)
	$(call run_layout_script,flow/write_timing_view.tcl,ODB=$(HANDOFF).odb SPEF=$< SDC="$(HANDOFF_FUNC_SDC)" \
	  LIB_FILES="$(VIEW_LIBS_$*)" LIB=$@ LIBRARY=$(TOP)_$* TOP=$(TOP) WORK=$(VIEW_LOGS)) > $(VIEW_LOGS)/timing_$*.log

# scan shift, which the chip times at the block's ports too, at SS and FF
$(VIEWS)/$(TOP)_scan_shift_%.lib: $(VIEWS)/$(TOP)_%.spef flow/write_timing_view.tcl $(VIEW_SDC_scan_shift)
	$(call run_layout_script,flow/write_timing_view.tcl,ODB=$(HANDOFF).odb SPEF=$< SDC="$(VIEW_SDC_scan_shift)" \
	  LIB_FILES="$(VIEW_LIBS_$*)" LIB=$@ LIBRARY=$(TOP)_scan_shift_$* TOP=$(TOP) WORK=$(VIEW_LOGS)) \
	  > $(VIEW_LOGS)/timing_scan_shift_$*.log

# the mean clock arrival at the registers, from which the port budgets count, a corner a session
$(VIEWS)/$(TOP)_%_clocks.txt: $(VIEWS)/$(TOP).odb $(VIEWS)/$(TOP)_%.spef flow/write_clock_arrival.tcl $(HANDOFF_FUNC_SDC) | $(VIEW_LOGS)
	$(call run_layout_script,flow/write_clock_arrival.tcl,ODB=$(VIEWS)/$(TOP).odb SPEF=$(VIEWS)/$(TOP)_$*.spef \
	  SDC="$(HANDOFF_FUNC_SDC)" LIB_FILES="$(VIEW_LIBS_$*)" OUT=$@ TOP=$(TOP) CORNER=$*) > $(VIEW_LOGS)/clocks_arrival_$*.log

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_SS.spef flow/write_constraints.tcl $(HANDOFF_FUNC_SDC) $(VIEW_SDC_scan_shift)
	$(call run_layout_script,flow/write_constraints.tcl,ODB=$(HANDOFF).odb SPEF=$< SDC="$(VIEW_SDC_$*)" \
	  LIB_FILES="$(VIEW_LIBS_SS)" OUT=$@) > $(VIEW_LOGS)/constraints_$*.log

# trial chip-level route from the abstract alone: a top slightly larger than the block, a bus from its north edge
# to its south edge with the pins over the M7 bands, and the check that every net crosses on M7 in its own band.
# It reads the abstract that make views wrote as it stands and never remakes it, so that a release's views are
# tried as handed over
.PHONY: band-route band-route-bad band-tracks
BAND_ROUTE = $(OUT_REVISION)/band_route
BAND_ABSTRACT = $(VIEWS)/$(TOP).lef
BAND_NETS = 128
BAND_BLOCKED = 7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# the detailed router keeps the bus on M7; given M6 as well, it moved three nets at band edges onto M6 over the
# block, following global routing cells that straddle the edges
BUS_MIN_LAYER = M7
BAND_SETTINGS = TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR) INSTANCE=u_block MIN_ROUTING_LAYER=M6 \
  MAX_ROUTING_LAYER=M7 BUS_MIN_LAYER=$(BUS_MIN_LAYER)

# top of abstract $(2) with options $(3) in folder $(1), routed, or only checked if $(4) is 1, then the check
define band_trial
	python3 scripts/band_top.py top --lef $(2) --tech $(TECH_LEF) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  $(3) --def $(1)/top.def --verilog $(1)/top.v
	$(call run_layout_script,flow/band_route.tcl,$(BAND_SETTINGS) BUS_DRAWN=$(4) ABSTRACT=$(2) DEF=$(1)/top.def OUT=$(1)) \
	  > $(1)/route.log 2>&1 || (tail -n 20 $(1)/route.log; exit 1)
endef
band_check = python3 scripts/check_band_route.py --def $(1)/routed.def --abstract $(2) --tech $(TECH_LEF) \
  --drc $(1)/drc.rpt --report $(1)/route.log > $(1)/check.txt
band_abstract = test -s $(BAND_ABSTRACT) || (echo "$(BAND_ABSTRACT) is missing: make views first"; exit 1)

band-route:
	$(band_abstract)
	rm -rf $(BAND_ROUTE)/route && mkdir -p $(BAND_ROUTE)/route
	$(call band_trial,$(BAND_ROUTE)/route,$(BAND_ABSTRACT),--nets $(BAND_NETS),0)
	$(call band_check,$(BAND_ROUTE)/route,$(BAND_ABSTRACT)); status=$$?; cat $(BAND_ROUTE)/route/check.txt; exit $$status

# one band obstructed on M7 in a copy of the abstract: the check must fail on the router's violations there
band-route-bad:
	$(band_abstract)
	rm -rf $(BAND_ROUTE)/bad && mkdir -p $(BAND_ROUTE)/bad
	python3 scripts/band_top.py obstruct --lef $(BAND_ABSTRACT) --band $(BAND_BLOCKED) --out $(BAND_ROUTE)/bad/abstract.lef
	$(call band_trial,$(BAND_ROUTE)/bad,$(BAND_ROUTE)/bad/abstract.lef,--nets $(BAND_NETS),0)
	! $(call band_check,$(BAND_ROUTE)/bad,$(BAND_ROUTE)/bad/abstract.lef)
	grep -v "^band route: net " $(BAND_ROUTE)/bad/check.txt
	grep -q "^band route: the router reports [0-9]* violations" $(BAND_ROUTE)/bad/check.txt

# a straight wire on every track of the bands, held to the router's rules as drawn
band-tracks:
	$(band_abstract)
	rm -rf $(BAND_ROUTE)/tracks && mkdir -p $(BAND_ROUTE)/tracks
	$(call band_trial,$(BAND_ROUTE)/tracks,$(BAND_ABSTRACT),--every-track --drawn,1)
	$(call band_check,$(BAND_ROUTE)/tracks,$(BAND_ABSTRACT)); status=$$?; cat $(BAND_ROUTE)/tracks/check.txt; exit $$status

# clock arrival at the registers at SS and at FF, for the chip's tree, with the parasitics of a sign-off run in
# SIGNOFF_OUT; the flow's own SDC names the slow library, so the constraints are read instead
.PHONY: clock-insertion
clock-insertion: flow/report_clocks.tcl | $(HANDOFF).odb $(VIEW_LOGS)
	$(call run_layout_script,flow/report_clocks.tcl,ODB=$(HANDOFF).odb SDC=constraints/func.sdc LIB_FILES="$(VIEW_LIBS_SS)" \
	  SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef PLATFORM_DIR=$(PLATFORM_DIR)) > $(VIEW_LOGS)/clocks_SS.log
	$(call run_layout_script,flow/report_clocks.tcl,ODB=$(HANDOFF).odb SDC=constraints/func.sdc LIB_FILES="$(VIEW_LIBS_FF)" \
	  SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef PLATFORM_DIR=$(PLATFORM_DIR)) > $(VIEW_LOGS)/clocks_FF.log
	grep -A 6 "^clock " $(VIEW_LOGS)/clocks_SS.log $(VIEW_LOGS)/clocks_FF.log

# chip-level read of the hand-off views: a chip of one instance of the block, written from the abstract's pins and
# timed from the abstract, the Liberty view of each mode at SS and FF and the mean clock arrival of the corner, to
# which the chip's facing registers are clocked, against constraints/chip_MODE.sdc, beside
# the block's own timing of the same ports from its database with the views' parasitics and its own constraints;
# one corner a session. The views are read as they were handed over and are never made here
CHIP_READ_PARASITICS ?= views
CHIP_READ = $(OUT_REVISION)/chip_read$(if $(filter signoff,$(CHIP_READ_PARASITICS)),_signoff)
CHIP_READ_RUN ?= the views in $(VIEWS)
CHIP_SPEF_views = $(VIEWS)/$(TOP)_$(1).spef
CHIP_SPEF_signoff = $(SIGNOFF_OUT)/parasitics/$(1).spef
CHIP_READ_MODES = func scan_shift
CHIP_READ_CORNERS = SS FF
CHIP_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHIP_LIBS_SS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
CHIP_LIBS_FF = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
CHIP_VIEW_func = $(VIEWS)/$(TOP)_
CHIP_VIEW_scan_shift = $(VIEWS)/$(TOP)_scan_shift_

# ports that no logic reads (Integration, Port budgets), and scan_en, which case analysis holds in func
CHIP_UNREAD = s_axil_awaddr[1:0] s_axil_araddr[1:0] s_axil_wdata[31:24] s_axil_wstrb[3]
CHIP_UNTIMED = --untimed func scan_en $(CHIP_UNREAD:%='%') --untimed scan_shift $(CHIP_UNREAD:%='%')

# tolerance in ps either way, and the share of the latest clock tree path that an output may read slower
# (Integration, Chip-level read)
CHIP_READ_TOLERANCE = 25
CHIP_READ_SHARE = 0.10
CHIP_READ_LIMITS = --tolerance $(CHIP_READ_TOLERANCE) --share $(CHIP_READ_SHARE)
CHIP_READ_CHECK = python3 scripts/chip_read.py $(CHIP_UNTIMED) $(CHIP_READ_LIMITS)

# the chip's session of mode $(1) at corner $(2), with the Liberty views named $(3)CORNER.lib, into folder $(4)
define chip_session
	$(call run_layout_script,flow/chip_read.tcl,TECH_LEF=$(CHIP_TECH_LEF) LEF=$(VIEWS)/$(TOP).lef \
	  LIB_FILES="$(3)$(2).lib $(CHIP_LIBS_$(2))" NETLIST=$(CHIP_READ)/chip.v TOP=$(TOP)_chip SDC=constraints/chip_$(1).sdc \
	  CLOCKS=$(VIEWS)/$(TOP)_$(2)_clocks.txt) \
	  > $(4)/chip_$(1)_$(2).txt 2>&1 || (tail -n 5 $(4)/chip_$(1)_$(2).txt; exit 1)

endef

# the block's own session of mode $(1) at corner $(2), with the views' parasitics or (CHIP_READ_PARASITICS=signoff)
# those of the sign-off run
define block_session
	$(call run_layout_script,flow/block_port_timing.tcl,ODB=$(VIEWS)/$(TOP).odb SPEF=$(call CHIP_SPEF_$(CHIP_READ_PARASITICS),$(2)) \
	  SDC="$(VIEW_SDC_$(1))" LIB_FILES="$(VIEW_LIBS_$(2))") > $(CHIP_READ)/block_$(1)_$(2).txt 2>&1 \
	  || (tail -n 5 $(CHIP_READ)/block_$(1)_$(2).txt; exit 1)

endef

CHIP_READ_PAIRS = $(foreach mode,$(CHIP_READ_MODES),$(foreach corner,$(CHIP_READ_CORNERS),$(mode):$(corner)))
chip_mode = $(word 1,$(subst :, ,$(1)))
chip_corner = $(word 2,$(subst :, ,$(1)))

.PHONY: chip-read chip-read-bad
chip-read: scripts/chip_top.py scripts/chip_read.py scripts/strip_arcs.py flow/chip_read.tcl flow/block_port_timing.tcl
	rm -rf $(CHIP_READ) && mkdir -p $(CHIP_READ)
	python3 scripts/chip_top.py --lef $(VIEWS)/$(TOP).lef --macro $(TOP) --module $(TOP)_chip --out $(CHIP_READ)/chip.v
	$(foreach pair,$(CHIP_READ_PAIRS),$(call chip_session,$(call chip_mode,$(pair)),$(call chip_corner,$(pair)),$(CHIP_VIEW_$(call chip_mode,$(pair))),$(CHIP_READ)))
	$(foreach pair,$(CHIP_READ_PAIRS),$(call block_session,$(call chip_mode,$(pair)),$(call chip_corner,$(pair))))
	$(CHIP_READ_CHECK) --run "$(CHIP_READ_RUN)" --table $(CHIP_READ)/differences.rst \
	  $(foreach pair,$(CHIP_READ_PAIRS),--pair $(subst :, ,$(pair)) $(CHIP_READ)/block_$(subst :,_,$(pair)).txt \
	  $(CHIP_READ)/chip_$(subst :,_,$(pair)).txt) > $(CHIP_READ)/differences.txt; \
	  status=$$?; grep -v "^chip read: largest" $(CHIP_READ)/differences.txt; exit $$status
	$(MAKE) --no-print-directory chip-read-bad

# the same read with the arcs of one port taken out of a copy of the func view at SS must fail
CHIP_BAD = $(CHIP_READ)/bad
CHIP_BAD_PORT = s_axis_tvalid
chip-read-bad: scripts/strip_arcs.py
	test -s $(CHIP_READ)/block_func_SS.txt || (echo "chip-read-bad compares with the block's timing of chip-read"; exit 1)
	rm -rf $(CHIP_BAD) && mkdir -p $(CHIP_BAD)
	python3 scripts/strip_arcs.py $(VIEWS)/$(TOP)_SS.lib --pin $(CHIP_BAD_PORT) --out $(CHIP_BAD)/$(TOP)_SS.lib
	$(call chip_session,func,SS,$(CHIP_BAD)/$(TOP)_,$(CHIP_BAD))
	! $(CHIP_READ_CHECK) --run bad --pair func SS $(CHIP_READ)/block_func_SS.txt $(CHIP_BAD)/chip_func_SS.txt \
	  > $(CHIP_BAD)/differences.txt
	grep "$(CHIP_BAD_PORT) has no setup slack at the chip" $(CHIP_BAD)/differences.txt

# the specification's floorplan tables, from the final layout of the run named by FLOORPLAN_RUN
FLOORPLAN_RUN ?= the final layout
floorplan-tables: scripts/floorplan_table.py | $(HANDOFF).gds
	python3 scripts/floorplan_table.py --def $(HANDOFF).def $(LEFS:%=--lef %) --run "$(FLOORPLAN_RUN)" --out doc/floorplan_placed.rst

# floorplan and flow settings against their targets, and against a frozen floorplan's DEF if FROZEN names one
CHECKED ?= $(PLACED)
FROZEN ?=
check-floorplan: $(CHECKED).def $(OUTLINE) scripts/check_floorplan.py scripts/count_vt.py
	python3 scripts/check_floorplan.py --def $(CHECKED).def $(LEFS:%=--lef %) --outline $(OUTLINE) \
	  --config flow/config.mk --chains $(if $(FROZEN),--frozen $(FROZEN))
	python3 scripts/count_vt.py $(CHECKED).def

# spare-cell groups of CHECKED: complete, tied, clocked and within reach of every site outside the flow's row halos
SPARE_GROUP = flow/spare_group.txt
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
SPARE_HALO = --halo-x $(call flow_setting,MACRO_ROWS_HALO_X) --halo-y $(call flow_setting,MACRO_ROWS_HALO_Y)
check-spares: $(CHECKED).def $(SPARE_GROUP) scripts/check_spares.py scripts/check_floorplan.py
	python3 scripts/check_spares.py --def $(CHECKED).def $(LEFS:%=--lef %) --group $(SPARE_GROUP) $(SPARE_HALO) \
	  --picture $(CHECKED)_spares.png $(if $(findstring /meco/,$(CHECKED)),--eco)

# the whole sign-off run of what is handed over, recorded in runs/signoff.csv, then the project's own checks on
# the same layout: each revision built to its routed layout, its hold ECO, and the run of the ECO'd layout with
# the ECO's configuration. signoff-routed runs release 1.0's configurations on the routed layouts, on request
SIGNOFF_JOBS ?= 4
ifeq ($(HANDOFF_VARIANT),meco)
SIGNOFF_CONFIG = signoff/$(TOP)_meco.toml
SIGNOFF_RECORD = --record
SIGNOFF_BEFORE = $(MAKE) meco-report || status=1; $(MAKE) -j 4 REVISION=$(REVISION) meco-mcp-revision || status=1; \
  $(MAKE) REVISION=$(REVISION) meco-mcp-bad || status=1;
else ifeq ($(HANDOFF_VARIANT),eco)
SIGNOFF_CONFIG = signoff/$(TOP)_eco.toml
SIGNOFF_RECORD = --record
SIGNOFF_BEFORE = $(MAKE) sram-clock-paths CLOCK_PATHS_OF=$(FINAL) CLOCK_PATHS_SPEF=$(PRE_ECO)/parasitics || status=1; \
  $(MAKE) eco-endpoints || status=1;
else
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_RECORD =
SIGNOFF_BEFORE =
endif

# both revisions, the base first since the final takes its pins and frozen floorplan from it
signoff:
	status=0; \
	$(MAKE) REVISION=base signoff-revision || status=1; \
	$(MAKE) REVISION=final signoff-revision || status=1; \
	exit $$status

signoff-routed:
	status=0; \
	$(MAKE) REVISION=base HANDOFF_VARIANT=base signoff-revision || status=1; \
	$(MAKE) REVISION=final HANDOFF_VARIANT=base signoff-revision || status=1; \
	exit $$status

signoff-revision: $(HANDOFF).gds $(FROZEN_START)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	status=$$?; $(MAKE) signoff-scripts || status=1; exit $$status

# every script runs even after one fails, and the target fails if any did
signoff-scripts: $(HANDOFF).gds
	status=0; \
	$(MAKE) CHECKED=$(HANDOFF) FROZEN=$(FROZEN_FLOORPLAN) check-floorplan || status=1; \
	$(MAKE) CLOCKED=$(HANDOFF) clock-report || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) -f tools/sim.mk scan-shift-swapped NETLIST=$(HANDOFF).v SCAN_SHIFT_DIR=$(OUT_REVISION)/scan_shift || status=1; \
	$(MAKE) -f tools/sim.mk xreset XRESET_FILES=$(XRESET_FILES) || status=1; \
	$(MAKE) -f tools/sim.mk xreset-netlist NETLIST=$(HANDOFF).v SCAN_SHIFT_DIR=$(OUT_REVISION)/scan_shift \
	  XRESET_TB=$(dir $(XRESET_FILES))dvina_imd_xreset_tb.sv XRESET_DIR=$(OUT_REVISION)/xreset_netlist || status=1; \
	$(MAKE) path-report sram-clock-paths image-final || status=1; \
	$(MAKE) CHECKED=$(HANDOFF) check-spares || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) chip-read || status=1; \
	$(MAKE) band-route band-route-bad || status=1; \
	$(SIGNOFF_BEFORE) \
	exit $$status

# constraints and taps before routing
early: $(CHECKED).def
	signoff run signoff/$(TOP).toml --early $(CHECKED).def

# scan shift through every chain of a layout netlist in the simulator, the final netlist unless NETLIST names another
scan-shift: NETLIST = $(HANDOFF).v
scan-shift:
	$(MAKE) -f tools/sim.mk scan-shift NETLIST=$(NETLIST) SCAN_SHIFT_DIR=$(OUT_REVISION)/scan_shift

# the synthesized netlist against the RTL, and the placed one against the synthesized
EQUIV_DIR = $(BUILD_REVISION)/equivalence
equivalence: equivalence-rtl equivalence-layout
equivalence-rtl: $(EQUIV_DIR)/rtl/passed
equivalence-layout: $(EQUIV_DIR)/layout/passed

$(EQUIV_DIR)/rtl/passed: $(NETLIST) $(EQUIV_RTL_INPUTS)
	$(call run_equivalence_rtl,$(@D))
	touch $@

$(EQUIV_DIR)/layout/passed: $(NETLIST) $(CHECKED).odb $(EQUIV_LAYOUT_INPUTS) flow/write_netlist.tcl
	$(call run_equivalence_layout,$(@D),$(CHECKED).odb)
	touch $@

# what CI runs, each check held to signoff/pending by scripts/ci_step.py; -k runs every check even after a failure
CI_STEP = python3 scripts/ci_step.py --log-dir $(BUILD)/ci
CI_CHECKS = ci-model ci-checks ci-xreset ci-function ci-function-final ci-layout
CI_FUNCTION_JOBS = 8

.PHONY: $(CI_CHECKS) ci-placed ci-equivalence-layout ci-equivalence-rtl ci-floorplan ci-early

ci:
	rm -rf $(BUILD)/ci
	$(MAKE) -k -j 6 $(CI_CHECKS)

ci-model:
	$(CI_STEP) model -- python3 -m pytest -q model/tests

ci-checks:
	$(CI_STEP) checks -- $(MAKE) test-checks

ci-xreset:
	$(CI_STEP) xreset -- $(MAKE) -f tools/sim.mk xreset xreset-short

ci-function:
	$(CI_STEP) function -- signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(BUILD)/signoff/ci

ci-function-final:
	$(CI_STEP) function_final -- sh -c '$(MAKE) REVISION=final final-sources && \
	  signoff run signoff/dvina_imd_final.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_final'

# release 1.3's patches of both revisions: the patched model's tests and a short run of each patched testbench
ci-meco:
	$(CI_STEP) meco -- sh -c '$(MAKE) REVISION=base meco-sources meco-bench && \
	  $(MAKE) REVISION=final final-sources meco-sources meco-bench && \
	  cd $(BUILD)/meco/src && python3 -m pytest -q model/tests'
	$(CI_STEP) meco-mcp -- sh -c '$(MAKE) -j 4 meco-mcp && $(MAKE) REVISION=base meco-mcp-bad'

# the RTL proof needs only the netlist, so it runs beside placement and the checks of the placed design
ci-layout:
	$(CI_STEP) synthesis -- $(MAKE) $(NETLIST)
	$(MAKE) -k -j 2 ci-equivalence-rtl ci-placed

ci-placed:
	$(CI_STEP) global_place -- $(MAKE) CHECKED=$(FIRST_PLACED) $(FIRST_PLACED).def
	$(MAKE) -k -j 3 ci-equivalence-layout ci-floorplan ci-early

ci-equivalence-layout:
	$(CI_STEP) equivalence_layout -- $(MAKE) CHECKED=$(FIRST_PLACED) $(EQUIV_DIR)/layout/passed

ci-equivalence-rtl:
	$(CI_STEP) equivalence_rtl -- $(MAKE) $(EQUIV_DIR)/rtl/passed

ci-floorplan:
	$(CI_STEP) floorplan -- $(MAKE) CHECKED=$(FIRST_PLACED) check-floorplan

ci-early:
	$(CI_STEP) early -- $(MAKE) CHECKED=$(FIRST_PLACED) early

# the checks fail on deliberately bad cases; the band route's stand-in abstract passes first
BAD_FLOORPLAN = tests/cases/floorplan_bad
BAD_SPARES = tests/cases/spares_bad
BAND_STAND_IN = tests/cases/band_stand_in/abstract.lef
MECO_CASE = tests/cases/meco_patch
MECO_NEAR = tests/cases/meco_near
MECO_FAR = tests/cases/meco_far
MECO_CASE_LIBS = $(call corner_libs,SS,L R)
test-checks:
	mkdir -p $(BUILD)/tests
	! python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/layout.def $(LEFS:%=--lef %) \
	  --outline $(BAD_FLOORPLAN)/outline.mk --config $(BAD_FLOORPLAN)/config.mk --chains > $(BUILD)/tests/floorplan_bad.txt
	grep -q "M7 band at x 10.24 holds a supply wire" $(BUILD)/tests/floorplan_bad.txt
	grep -q "is placed FS" $(BUILD)/tests/floorplan_bad.txt
	grep -q "M7 band at x 10.24 holds a wire of net s_axis_tvalid" $(BUILD)/tests/floorplan_bad.txt
	grep -q "1 scan flops are on no chain, such as u_regs.status_q" $(BUILD)/tests/floorplan_bad.txt
	grep -q "chains: 1 spare flops skipped" $(BUILD)/tests/floorplan_bad.txt
	! python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/layout.def $(LEFS:%=--lef %) \
	  --outline $(BAD_FLOORPLAN)/outline.mk --config $(BAD_FLOORPLAN)/config.mk \
	  --frozen tests/cases/floorplan_frozen/reference.def > $(BUILD)/tests/floorplan_frozen.txt
	grep -q "frozen: macro u_in.u_tile_1.u_macro moved" $(BUILD)/tests/floorplan_frozen.txt
	grep -q "frozen: pin clk changed" $(BUILD)/tests/floorplan_frozen.txt
	grep -q "frozen: grid on M8 has 0 shapes more and 1 fewer" $(BUILD)/tests/floorplan_frozen.txt
	! python3 scripts/scan_shift.py --netlist tests/cases/scan_spares/netlist.v --out $(BUILD)/tests/scan_spares --trace-only \
	  > $(BUILD)/tests/scan_spares.txt
	grep -q "1 scan flops are on no chain, such as u_lost" $(BUILD)/tests/scan_spares.txt
	grep -q "spare flop spare_001_flop0 is on chain 3" $(BUILD)/tests/scan_spares.txt
	grep -q "spare flops skipped: 1" $(BUILD)/tests/scan_spares.txt
	python3 scripts/check_spares.py --def tests/cases/spares_good/layout.def $(LEFS:%=--lef %) --group tests/cases/spares_group.txt \
	  $(SPARE_HALO) > $(BUILD)/tests/spares_good.txt
	grep -q "distance: greatest 24.435 um" $(BUILD)/tests/spares_good.txt
	for name in none incomplete untied distance; do ! python3 scripts/check_spares.py --def $(BAD_SPARES)/$$name.def \
	  $(LEFS:%=--lef %) --group tests/cases/spares_group.txt $(SPARE_HALO) > $(BUILD)/tests/spares_$$name.txt || exit 1; done
	grep -q "no spare cells" $(BUILD)/tests/spares_none.txt
	grep -q "group 002 is incomplete, so its 18 spares are outside any complete group: no nand1" $(BUILD)/tests/spares_incomplete.txt
	grep -q "spare_01_inv3 is outside any group" $(BUILD)/tests/spares_incomplete.txt
	grep -q "spare_001_nand1 pin B is on net n_open, not on its group's tie net spare_001_lo" $(BUILD)/tests/spares_untied.txt
	grep -q "spare_002_flop0 CLK is unconnected" $(BUILD)/tests/spares_untied.txt
	grep -q "spare_002_flop1 CLK is on the tie net spare_002_lo" $(BUILD)/tests/spares_untied.txt
	! python3 scripts/check_spares.py --eco --def $(BAD_SPARES)/untied.def $(LEFS:%=--lef %) --group tests/cases/spares_group.txt \
	  $(SPARE_HALO) > $(BUILD)/tests/spares_untied_eco.txt
	grep -q "^  NAND2x1_ASAP7_75t_R  *1  001.nand1$$" $(BUILD)/tests/spares_untied_eco.txt
	grep -q "spare_002_flop0 CLK is unconnected" $(BUILD)/tests/spares_untied_eco.txt
	! grep -q "spare_001_nand1 pin B" $(BUILD)/tests/spares_untied_eco.txt
	grep -q "spare_001_nand1 is taken but its output drives no net" $(BUILD)/tests/spares_untied_eco.txt
	grep -q "is 39.879 um from the nearest complete group, over 30 um" $(BUILD)/tests/spares_distance.txt
	! python3 scripts/path_table.py tests/cases/path_report_cut.txt --check hold --count 1 > $(BUILD)/tests/path_report_cut.txt 2>&1
	grep -q "a path without its slack" $(BUILD)/tests/path_report_cut.txt
	! python3 scripts/clock_path_table.py tests/cases/clock_paths_cut.txt --count 1 > $(BUILD)/tests/clock_paths_cut.txt 2>&1
	grep -q "a path without its slack" $(BUILD)/tests/clock_paths_cut.txt
	! python3 scripts/signoff_table.py tests/cases/signoff_report_cut.json --run test > $(BUILD)/tests/signoff_report_cut.txt 2>&1
	grep -q "has no setup slack in func at TT" $(BUILD)/tests/signoff_report_cut.txt
	! python3 scripts/count_vt.py tests/cases/slvt_heavy.v > $(BUILD)/tests/slvt_heavy.txt
	rm -rf $(BUILD)/tests/views_bad && mkdir -p $(BUILD)/tests/views_bad
	cp tests/cases/views_bad/*.sdc $(BUILD)/tests/views_bad/
	cd $(BUILD)/tests/views_bad && for name in bad.odb bad.v bad_SS.spef bad_TT.spef; do echo stand-in > $$name; done && : > bad_FF.spef
	printf 'MACRO bad\n  SIZE 414.72 BY 208.44 ;\n  OBS\n    LAYER M7 ;\n      RECT 12.0 0 14.0 5.0 ;\n  END\nEND bad\n' \
	  > $(BUILD)/tests/views_bad/bad.lef
	for view in SS:339 TT:250 FF:339; do printf 'pin("clk") {\n timing_type : max_clock_tree_path;\n cell_rise(t) {\n values("%s");\n' \
	  $${view#*:} > $(BUILD)/tests/views_bad/bad_$${view%:*}.lib; done
	printf 'clock clk mean 320.0\nclock axil_clk at 300\n' > $(BUILD)/tests/views_bad/bad_SS_clocks.txt
	printf 'clock clk mean 400.0\nclock axil_clk mean 380.0\n' > $(BUILD)/tests/views_bad/bad_TT_clocks.txt
	! python3 scripts/check_views.py --views $(BUILD)/tests/views_bad --top bad > $(BUILD)/tests/views_bad.txt
	grep -q "bad.gds is missing" $(BUILD)/tests/views_bad.txt
	grep -q "bad_scan_shift_FF.lib is missing" $(BUILD)/tests/views_bad.txt
	grep -q "bad_FF.spef is empty" $(BUILD)/tests/views_bad.txt
	grep -q "bad_func.sdc line 3 reads another file" $(BUILD)/tests/views_bad.txt
	grep -q "bad.lef blocks the M7 band at x 10.24" $(BUILD)/tests/views_bad.txt
	grep -q "do not fall from SS to TT to FF" $(BUILD)/tests/views_bad.txt
	grep -q "bad_FF_clocks.txt is missing" $(BUILD)/tests/views_bad.txt
	grep -q "bad_SS_clocks.txt line 2 is not 'clock CLOCK mean PS'" $(BUILD)/tests/views_bad.txt
	grep -q "bad_SS_clocks.txt gives no mean arrival of axil_clk" $(BUILD)/tests/views_bad.txt
	grep -q "bad_TT_clocks.txt puts clk at 400.0 ps, outside the view's clock tree" $(BUILD)/tests/views_bad.txt
	grep -q "the mean arrivals of clk do not fall from SS to TT" $(BUILD)/tests/views_bad.txt
	rm -rf $(BUILD)/tests/band_stand_in $(BUILD)/tests/band_bad && mkdir -p $(BUILD)/tests/band_stand_in $(BUILD)/tests/band_bad
	$(call band_trial,$(BUILD)/tests/band_stand_in,$(BAND_STAND_IN),--nets 12,0)
	$(call band_check,$(BUILD)/tests/band_stand_in,$(BAND_STAND_IN))
	python3 scripts/band_top.py obstruct --lef $(BAND_STAND_IN) --band 2 --out $(BUILD)/tests/band_bad/abstract.lef
	$(call band_trial,$(BUILD)/tests/band_bad,$(BUILD)/tests/band_bad/abstract.lef,--nets 12,0)
	! $(call band_check,$(BUILD)/tests/band_bad,$(BUILD)/tests/band_bad/abstract.lef)
	grep -q "the router reports 4 violations: Short 4" $(BUILD)/tests/band_bad/check.txt
	! python3 scripts/chip_read.py $(CHIP_READ_LIMITS) --run test --pair func SS tests/cases/chip_read_cut/block.txt tests/cases/chip_read_cut/chip_altered.txt \
	  --pair func FF tests/cases/chip_read_cut/block.txt tests/cases/chip_read_cut/chip_cut.txt > $(BUILD)/tests/chip_read_cut.txt
	grep -q "s_axis_tvalid has no setup slack at the chip" $(BUILD)/tests/chip_read_cut.txt
	grep -q "coef_data\[0\] hold slack 170.5 ps at the chip against 137.5 in the block" $(BUILD)/tests/chip_read_cut.txt
	grep -q "chip_cut.txt ends before its last line" $(BUILD)/tests/chip_read_cut.txt
	! python3 scripts/ci_step.py --pending tests/cases/ci_step_pending --log-dir $(BUILD)/tests unlisted -- false
	python3 scripts/ci_step.py --pending tests/cases/ci_step_pending --log-dir $(BUILD)/tests listed -- false
	! python3 scripts/ci_step.py --pending tests/cases/ci_step_pending --log-dir $(BUILD)/tests listed -- true

# the checks of the metal-only ECO's scripts, which the retired flow of release 1.3 ran; outside CI
test-checks-meco:
	mkdir -p $(BUILD)/tests
	rm -rf $(BUILD)/tests/digest && mkdir -p $(BUILD)/tests/digest
	echo layout > $(BUILD)/tests/digest/6_final.def && sha256sum $(BUILD)/tests/digest/6_final.def > $(BUILD)/tests/digest/good.sha256
	$(call release_digest,$(BUILD)/tests/digest/6_final,$(BUILD)/tests/digest/good.sha256)
	echo moved >> $(BUILD)/tests/digest/6_final.def
	! $(call release_digest,$(BUILD)/tests/digest/6_final,$(BUILD)/tests/digest/good.sha256)
	! $(call release_digest,$(BUILD)/tests/digest/other,$(BUILD)/tests/digest/good.sha256)
	rm -rf $(BUILD)/tests/meco_patch $(BUILD)/tests/meco_uncut && mkdir -p $(BUILD)/tests/meco_patch
	python3 scripts/meco_patch.py derive --old $(MECO_CASE)/old.v --new $(MECO_CASE)/new.v --liberty $(MECO_CASE_LIBS) --hold \
	  --out $(BUILD)/tests/meco_patch > $(BUILD)/tests/meco_patch/derive.log
	grep -q "^group u.r bits \[0, 1, 2\]: remap found" $(BUILD)/tests/meco_patch/derive.log
	$(call run_patch_map,$(BUILD)/tests/meco_patch/function_nearest.v,$(BUILD)/tests/meco_patch/mapped_nearest.v,$(MECO_SPARE_CELLS),$(MECO_MAP_LIBS))
	python3 scripts/meco_patch.py finish --old $(MECO_CASE)/old.v --new $(MECO_CASE)/new.v --liberty $(MECO_CASE_LIBS) --hold \
	  --derived $(BUILD)/tests/meco_patch/derived.json --mapped $(BUILD)/tests/meco_patch/mapped_nearest.v \
	  --out $(BUILD)/tests/meco_patch/patch.json > $(BUILD)/tests/meco_patch/finish.log
	grep -q "^check: the patched netlist equals the new one" $(BUILD)/tests/meco_patch/finish.log
	! python3 scripts/meco_patch.py finish --old $(MECO_CASE)/old.v --new $(MECO_CASE)/new.v --liberty $(MECO_CASE_LIBS) --hold \
	  --derived $(BUILD)/tests/meco_patch/derived.json --mapped $(MECO_CASE)/mapped_wrong.v \
	  --out $(BUILD)/tests/meco_patch/wrong.json > $(BUILD)/tests/meco_patch/wrong.log 2>&1
	grep -q "the patched netlist differs from the new one" $(BUILD)/tests/meco_patch/wrong.log
	rm -rf $(BUILD)/tests/meco_shared && mkdir -p $(BUILD)/tests/meco_shared
	python3 scripts/meco_patch.py derive --old $(MECO_CASE)/old_shared.v --new $(MECO_CASE)/new_shared.v --liberty $(MECO_CASE_LIBS) \
	  --hold --out $(BUILD)/tests/meco_shared > $(BUILD)/tests/meco_shared/derive.log
	grep -q "^clone .*: g7 (AND2x2_ASAP7_75t_R) reaches 1 other endpoints" $(BUILD)/tests/meco_shared/derive.log
	$(call run_patch_map,$(BUILD)/tests/meco_shared/function_nearest.v,$(BUILD)/tests/meco_shared/mapped_nearest.v,$(MECO_SPARE_CELLS),$(MECO_MAP_LIBS))
	python3 scripts/meco_patch.py finish --old $(MECO_CASE)/old_shared.v --new $(MECO_CASE)/new_shared.v --liberty $(MECO_CASE_LIBS) \
	  --hold --derived $(BUILD)/tests/meco_shared/derived.json --mapped $(BUILD)/tests/meco_shared/mapped_nearest.v \
	  --out $(BUILD)/tests/meco_shared/patch.json > $(BUILD)/tests/meco_shared/finish.log
	grep -q "^check: the patched netlist equals the new one" $(BUILD)/tests/meco_shared/finish.log
	! python3 scripts/meco_patch.py derive --old $(MECO_CASE)/old.v --new $(MECO_CASE)/new_uncut.v --liberty $(MECO_CASE_LIBS) \
	  --hold --out $(BUILD)/tests/meco_uncut > $(BUILD)/tests/meco_uncut.txt 2>&1
	grep -q "no register group of the cone's support" $(BUILD)/tests/meco_uncut.txt
	python3 scripts/meco_pick.py --def $(MECO_NEAR)/layout.def $(LEFS:%=--lef %) --group $(MECO_NEAR)/group.txt \
	  --patch $(MECO_NEAR)/patch.json --reach $(MECO_REACH) > $(BUILD)/tests/meco_near.txt
	grep -q "^meco_pick: 2 gates on free spares within reach" $(BUILD)/tests/meco_near.txt
	! python3 scripts/meco_pick.py --def $(MECO_FAR)/layout.def $(LEFS:%=--lef %) --group $(MECO_NEAR)/group.txt \
	  --patch $(MECO_FAR)/patch.json --reach $(MECO_REACH) > $(BUILD)/tests/meco_far.txt
	grep -q "meco_0 (XOR2x1_ASAP7_75t_R, xor0) has no free spare within 51.570 um" $(BUILD)/tests/meco_far.txt
	! python3 scripts/meco_shapes.py --before $(MECO_NEAR)/layout.def --after $(MECO_FAR)/routed.def --lef $(MECO_TECH_LEF) \
	  --allow M1 V1 M2 V2 M3 V3 M4 V4 M5 --nets $(MECO_FAR)/nets.txt > $(BUILD)/tests/meco_shapes_bad.txt
	grep -q "^FAIL 1 nets changed that the patch does not touch, such as _000900_" $(BUILD)/tests/meco_shapes_bad.txt
	grep -q "^FAIL shapes changed on V5, M6, outside the allowed layers" $(BUILD)/tests/meco_shapes_bad.txt
