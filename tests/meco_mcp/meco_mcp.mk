# release 1.3's two-cycle path from the shadow QP': the patched testbench on the patched RTL with the monitor bound
# into it, once for each run of the design description's bench; without REVISION on the command line both revisions run
MECO_MCP_BUILD ?= $(BUILD)/meco_mcp
MECO_MCP_DIR = $(MECO_MCP_BUILD)/$(REVISION)
MECO_MCP_MONITOR = tests/meco_mcp/meco_mcp_monitor.sv tests/meco_mcp/meco_mcp_bind.sv
MECO_MCP_RUNS = $(shell python3 -c 'import json; print(*range(len(json.load(open("$(MECO_DESIGN)"))["bench"]["plusargs"])))' 2>/dev/null)
MECO_MCP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# file list of the bench with the monitor, the RTL taken from folder $(1)
define meco_mcp_files
	python3 -c 'import json; d = json.load(open("$(MECO_DESIGN)")); \
	  print("\n".join(d["files"] + ["sram/%s.sv" % m for m in d["macros"]] + d["bench"]["files"]))' \
	  | sed -e 's|^$(MECO_SRC)/rtl/|$(1)/|' > $(2)
	printf '%s\n' $(MECO_MCP_MONITOR) "-v $(MECO_CELL_MODELS)" >> $(2)
endef

.PHONY: meco-mcp meco-mcp-revision meco-mcp-bad

ifeq ($(origin REVISION),file)
meco-mcp:
	$(MAKE) --no-print-directory -f $(MECO_MCP_MAKEFILE) REVISION=base meco-mcp-revision
	$(MAKE) --no-print-directory -f $(MECO_MCP_MAKEFILE) REVISION=final meco-mcp-revision
else
meco-mcp: meco-mcp-revision
endif

$(MECO_MCP_DIR)/files.f: $(MECO_DESIGN) $(MECO_MCP_MONITOR) | $(MECO_SRC)/applied
	mkdir -p $(@D)
	$(call meco_mcp_files,$(MECO_SRC)/rtl,$@)

# one run of the bench, its plusargs by index; the run passes only with both closing lines
meco-mcp-run-%: $(MECO_MCP_DIR)/files.f
	args=$$(python3 -c 'import json; print(json.load(open("$(MECO_DESIGN)"))["bench"]["plusargs"][$*])') && \
	  start=$$(date +%s.%N) && \
	  { $(MAKE) --no-print-directory -f tools/sim.mk bench-run BENCH_FILES=$< BENCH_ARGS="$$args" \
	    > $(MECO_MCP_DIR)/run_$*.log 2>&1; status=$$?; } && \
	  seconds=$$(python3 -c "import time; print('%.1f' % (time.time() - $$start))") && \
	  echo "$(REVISION) run $* ($${args%% *}): $$(grep -h '^QP TWO-CYCLE\|^BENCH' $(MECO_MCP_DIR)/run_$*.log \
	    | tr '\n' ' ')in $$seconds s" | tee $(MECO_MCP_DIR)/run_$*.txt && \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(MECO_MCP_DIR)/run_$*.log && \
	  grep -q "^QP TWO-CYCLE PASS" $(MECO_MCP_DIR)/run_$*.log

meco-mcp-revision: $(MECO_MCP_RUNS:%=meco-mcp-run-%)
	test -n "$(MECO_MCP_RUNS)"
	cat $(MECO_MCP_RUNS:%=$(MECO_MCP_DIR)/run_%.log) | awk -v revision=$(REVISION) \
	  '/^QP TWO-CYCLE PASS/ {runs++; for (i = 1; i < NF; i++) {if ($$(i + 1) == "changes") changes += $$i; \
	  if ($$(i + 2) == "checked,") cycles += $$i}} \
	  END {printf "QP TWO-CYCLE PASS %s: %d runs, %d changes, %d cycles checked\n", revision, runs, changes, cycles}'

# the failing case: a copy of the patched RTL whose shadows also load with macroblocks in flight, which the
# monitor must report with its FAIL line while the bench changes QP' between two pictures
MECO_MCP_BAD = tests/cases/meco_mcp_bad/imd_ctrl.patch
MECO_MCP_BAD_TEST = boundary

meco-mcp-bad: $(MECO_MCP_BAD) $(MECO_MCP_MONITOR) | $(MECO_SRC)/applied
	rm -rf $(MECO_MCP_DIR)/bad && mkdir -p $(MECO_MCP_DIR)/bad
	cp -r $(MECO_SRC)/rtl $(MECO_MCP_DIR)/bad/
	patch -p1 -s -d $(MECO_MCP_DIR)/bad < $(MECO_MCP_BAD)
	$(call meco_mcp_files,$(MECO_MCP_DIR)/bad/rtl,$(MECO_MCP_DIR)/bad/files.f)
	! $(MAKE) --no-print-directory -f tools/sim.mk bench-run BENCH_FILES=$(MECO_MCP_DIR)/bad/files.f \
	  BENCH_ARGS="+test=$(MECO_MCP_BAD_TEST) +cases=$(MECO_SRC)/tests/cases/" > $(MECO_MCP_DIR)/bad/run.log 2>&1
	grep -m 1 "^QP TWO-CYCLE FAIL cycle" $(MECO_MCP_DIR)/bad/run.log
	grep "^QP TWO-CYCLE FAIL: [1-9]" $(MECO_MCP_DIR)/bad/run.log
