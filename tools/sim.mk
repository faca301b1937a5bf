# simulator commands
export FLOW_HOME ?= /opt/orfs/flow
SIM := poppy sim
SIM_FLAGS := --timescale 1ns/1ps --threads 4
VERILATE := poppy verilate

# unit tests: tests/unit/NAME/files.f lists the sources, relative to that file, and the top is NAME_tb
# vectors come from the reference model first, where the unit has a generator
unit-%:
	if [ -f tests/unit/$*/gen_vectors.py ]; then python3 tests/unit/$*/gen_vectors.py; fi
	$(SIM) $(SIM_FLAGS) -F tests/unit/$*/files.f --top $*_tb --seed 1

# four-state reset check: no control output unknown after reset, from unknown register states
# xreset-short must fail, since one reset cycle does not reach the end of the reset pipeline
XRESET_FILES ?= tests/xreset/files.f

xreset:
	$(SIM) $(SIM_FLAGS) -F $(XRESET_FILES) --top dvina_imd_xreset_tb

xreset-short:
	! $(SIM) $(SIM_FLAGS) -F $(XRESET_FILES) --top dvina_imd_xreset_tb +reset_cycles=1

# the same check on a layout netlist, with the cell models that the scan shift run of that netlist wrote; the
# one-cycle reset must fail there too
XRESET_TB ?= tests/xreset/dvina_imd_xreset_tb.sv
XRESET_DIR ?= build/xreset_netlist

xreset-netlist:
	mkdir -p $(XRESET_DIR)
	realpath $(SCAN_SHIFT_DIR)/cells.v $(wildcard sram/*.sv) $(NETLIST) $(XRESET_TB) > $(XRESET_DIR)/files.f
	$(SIM) $(SIM_FLAGS) -nospecify -f $(XRESET_DIR)/files.f --top dvina_imd_xreset_tb
	! $(SIM) $(SIM_FLAGS) -nospecify -f $(XRESET_DIR)/files.f --top dvina_imd_xreset_tb +reset_cycles=1 \
	  > $(XRESET_DIR)/short.log
	grep -q "XRESET FAIL" $(XRESET_DIR)/short.log

# scan shift through every chain of a layout netlist, from unknown flop states with the kit's cell models
# scan-shift-swapped must fail, since two chains trade the scan inputs of one flop each in a copy of the netlist
NETLIST ?= build/flow/results/asap7/dvina_imd/base/6_final.v
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(NETLIST) --cells $(CELL_MODELS) --sources $(wildcard sram/*.sv) \
  --simulate "$(SIM) $(SIM_FLAGS) -nospecify -f {files} --top {top} --seed 1"

scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_SHIFT_DIR)

scan-shift-swapped:
	mkdir -p $(SCAN_SHIFT_DIR)_swapped
	! $(SCAN_SHIFT) --out $(SCAN_SHIFT_DIR)_swapped --swap tests/cases/scan_swap/flops.txt > $(SCAN_SHIFT_DIR)_swapped/report.txt
	cat $(SCAN_SHIFT_DIR)_swapped/report.txt
	grep -q "^chain 3: scan_out\[3\] is" $(SCAN_SHIFT_DIR)_swapped/report.txt
	grep -q "^chain 7: scan_out\[7\] is" $(SCAN_SHIFT_DIR)_swapped/report.txt

# one run of a testbench from a file list, with its plusargs
BENCH_FILES ?=
BENCH_ARGS ?=
bench-run:
	$(SIM) $(SIM_FLAGS) -f $(BENCH_FILES) --top dvina_imd_tb $(BENCH_ARGS)
