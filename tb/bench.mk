# ============================================================================
# bench.mk
# Testbench, row testbench and four-state check targets
# ============================================================================

BENCH_BUILD  ?= build/tb
BENCH_JOBS   ?= 2
KIT_CELLS    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  ?= tb/brx_memory_model.sv tb/brx_memory_check.sv \
                $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS   := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"] or {}; print(" ".join(p.replace(" ", ",") for p in b.get("plusargs", ["+test=workload"])))')
RX_PERIOD    := 6.975

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                   --timescale 1ns/1ps -j $(BENCH_JOBS) -O2

.PHONY: bench bench-build row-bench fourstate

# ----------------------------------------------------------------------------
# Top-level testbench, one run per plusargs entry
# ----------------------------------------------------------------------------

bench-build: $(BENCH_BUILD)/top/Vglaze_brx_tb

$(BENCH_BUILD)/top/Vglaze_brx_tb: $(DESIGN_FILES) tb/glaze_brx_tb.sv $(SRAM_MODELS) | $(BENCH_BUILD)
	verilator $(VERILATOR_FLAGS) --top-module glaze_brx_tb --Mdir $(BENCH_BUILD)/top \
	    -o Vglaze_brx_tb tb/glaze_brx_tb.sv $(DESIGN_FILES) $(KIT_CELLS) $(SRAM_MODELS) \
	    > $(BENCH_BUILD)/top.build.log 2>&1 || (tail -30 $(BENCH_BUILD)/top.build.log; exit 1)

bench: bench-build
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	    start=$$(date +%s.%N); \
	    $(BENCH_BUILD)/top/Vglaze_brx_tb $$args +period_ns=$(RX_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- \|^$$' $(BENCH_BUILD)/$$name.log | tail -1); \
	    figure=$$(grep '^FIGURE' $(BENCH_BUILD)/$$name.log); \
	    printf '%-28s %6.2f s  %s %s\n' "$$args" $$seconds "$$last" "$$figure"; \
	    case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

$(BENCH_BUILD):
	mkdir -p $@

# Byte ready low for one cycle, in runs and alternating, on both channels.
# Sign-off's bench takes at most twelve runs, so this case runs here.
BENCH_EXTRA := +test=readyflow

.PHONY: bench-extra

bench-extra: bench-build
	@status=0; for run in $(BENCH_EXTRA); do \
	    name=$$(echo $$run | tr -d '+' | tr '=' '-'); \
	    $(BENCH_BUILD)/top/Vglaze_brx_tb $$run +period_ns=$(RX_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1; \
	    last=$$(grep -v '^- \|^$$' $(BENCH_BUILD)/$$name.log | tail -1); \
	    printf '%-28s %s\n' "$$run" "$$last"; \
	    case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Memory check bad case
# ----------------------------------------------------------------------------

# The memory wrapper with A_REN held high, so every write also reads. The
# bound memory check must stop the midwrite run with its error.
MEMORY_BAD     = $(BENCH_BUILD)/memory_bad
MEMORY_BAD_RTL = $(patsubst rtl/brx_sram.sv,$(MEMORY_BAD)/brx_sram.sv,$(DESIGN_FILES))

.PHONY: memory-check-bad

memory-check-bad: | $(BENCH_BUILD)
	mkdir -p $(MEMORY_BAD)
	python3 tests/cases/sram_read_held.py rtl/brx_sram.sv $(MEMORY_BAD)/brx_sram.sv
	verilator $(VERILATOR_FLAGS) --top-module glaze_brx_tb --Mdir $(MEMORY_BAD)/top \
	    -o Vglaze_brx_tb tb/glaze_brx_tb.sv $(MEMORY_BAD_RTL) $(KIT_CELLS) $(SRAM_MODELS) \
	    > $(MEMORY_BAD)/build.log 2>&1 || (tail -30 $(MEMORY_BAD)/build.log; exit 1)
	! $(MEMORY_BAD)/top/Vglaze_brx_tb +test=midwrite +period_ns=$(RX_PERIOD) > $(MEMORY_BAD)/midwrite.log 2>&1
	grep -m 3 'memory check' $(MEMORY_BAD)/midwrite.log
	! grep -q '^BENCH PASS' $(MEMORY_BAD)/midwrite.log

# ----------------------------------------------------------------------------
# Row of three instances
# ----------------------------------------------------------------------------

row-bench: | $(BENCH_BUILD)
	verilator $(VERILATOR_FLAGS) --top-module glaze_brx_row_tb --Mdir $(BENCH_BUILD)/row \
	    -o Vglaze_brx_row_tb tb/glaze_brx_row_tb.sv $(DESIGN_FILES) $(KIT_CELLS) $(SRAM_MODELS) \
	    > $(BENCH_BUILD)/row.build.log 2>&1 || (tail -30 $(BENCH_BUILD)/row.build.log; exit 1)
	$(BENCH_BUILD)/row/Vglaze_brx_row_tb | tee $(BENCH_BUILD)/row.log | grep -v '^- '
	@grep -q '^ROW PASS' $(BENCH_BUILD)/row.log

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------

# The clean case must pass. The second case leaves w_req_valid unknown after
# its first request, and the check must catch it.
fourstate: | $(BENCH_BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $(BENCH_BUILD)/fourstate.vvp -s fourstate_tb \
	    scripts/fourstate/fourstate_tb.sv $(DESIGN_FILES) $(KIT_CELLS) $(SRAM_MODELS)
	vvp -n $(BENCH_BUILD)/fourstate.vvp +case=fourstate_clean > $(BENCH_BUILD)/fourstate_clean.log
	vvp -n $(BENCH_BUILD)/fourstate.vvp +case=fourstate_unknown_request > $(BENCH_BUILD)/fourstate_unknown_request.log
	@grep '^FOURSTATE' $(BENCH_BUILD)/fourstate_clean.log
	@grep '^FOURSTATE' $(BENCH_BUILD)/fourstate_unknown_request.log
	@grep -q '^FOURSTATE PASS' $(BENCH_BUILD)/fourstate_clean.log
	@grep -q '^FOURSTATE FAIL' $(BENCH_BUILD)/fourstate_unknown_request.log
