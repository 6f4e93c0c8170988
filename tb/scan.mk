# ============================================================================
# scan.mk
# Scan shift simulation and insertion delay check
# ============================================================================

SCAN_BUILD   ?= build/scan
SCAN_ODB     ?= build/flow/results/ihp-sg13g2/glaze_brx/base/4_cts.odb
SCAN_JOBS    ?= 4
SCAN_TIMEOUT ?= 3600
KIT_CELLS    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  ?= $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim scan-sim-bad scan-capture scan-capture-bad check-insertion check-insertion-bad

# ----------------------------------------------------------------------------
# Scan shift on the stage netlist
# ----------------------------------------------------------------------------

SCAN_SOURCES   := scripts/scan_shift/scan_shift_tb.sv scripts/scan_shift/reset_nets.sv
SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                  --timescale 1ns/1ps -j $(SCAN_JOBS) --top-module scan_shift_tb

# $(call scan_shift,FOLDER,EDIT): netlist and chain table, build, one run
define scan_shift
	mkdir -p $(1)
	SCAN_ODB=$(SCAN_ODB) SCAN_OUT=$(1) SCAN_EDIT=$(2) timeout $(SCAN_TIMEOUT) \
	    openroad -no_init -exit scripts/scan_shift/netlist.tcl > $(1)/netlist.log 2>&1 \
	    || (tail -20 $(1)/netlist.log; exit 1)
	grep '^chain' $(1)/netlist.log
	timeout $(SCAN_TIMEOUT) $(SCAN_VERILATOR) --Mdir $(1)/obj -o Vscan_shift_tb \
	    $(SCAN_SOURCES) $(1)/glaze_brx.v $(KIT_CELLS) $(SRAM_MODELS) > $(1)/build.log 2>&1 \
	    || (tail -30 $(1)/build.log; exit 1)
	timeout $(SCAN_TIMEOUT) $(1)/obj/Vscan_shift_tb +chains=$(1)/chains.txt > $(1)/shift.log 2>&1 \
	    || (tail -30 $(1)/shift.log; exit 1)
	grep -v '^- ' $(1)/shift.log
endef

scan-sim:
	$(call scan_shift,$(SCAN_BUILD)/shift,)
	@test "$$(grep -v '^- ' $(SCAN_BUILD)/shift/shift.log | tail -1)" = "SCAN PASS"

# Chain 3 with one flop bypassed in the netlist, against the length traced
# before the edit. The run must end in SCAN FAIL with chain 3 one short.
scan-sim-bad:
	$(call scan_shift,$(SCAN_BUILD)/bypass,$(CURDIR)/tests/cases/scan_shift_bypass.tcl)
	@grep -q '^chain 3 .*FAIL.*pattern seen after' $(SCAN_BUILD)/bypass/shift.log
	@grep -v '^- ' $(SCAN_BUILD)/bypass/shift.log | tail -1 | grep -q '^SCAN FAIL'

# ----------------------------------------------------------------------------
# Test-mode capture through clock gates
# ----------------------------------------------------------------------------

SCAN_LIBERTY        ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CAPTURE_GATES  ?= 4
SCAN_CAPTURE_EDIT   ?=
CAPTURE_SOURCES     := scripts/scan_shift/scan_capture_tb.sv scripts/scan_shift/reset_nets.sv
CAPTURE_VERILATOR   := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                       --timescale 1ns/1ps -j $(SCAN_JOBS) --top-module scan_capture_tb

# Flop outputs get 0.1 ns in the kit models used here. Without it a flop
# behind a clock gate, whose clock settles a step later in zero-delay
# simulation, samples the new state of an ungated flop on the same edge.

# $(call scan_capture,FOLDER,EDITS): netlist, chain and capture tables,
# build, one run
define scan_capture
	mkdir -p $(1)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $(KIT_CELLS) > $(1)/cells.v
	@test $$(grep -c 'buf #0.1 (Q' $(1)/cells.v) -gt 0 || (echo "no flop output in $(KIT_CELLS)"; exit 1)
	SCAN_ODB=$(SCAN_ODB) SCAN_OUT=$(1) SCAN_EDIT=$(CURDIR)/scripts/scan_shift/capture_table.tcl \
	    SCAN_LIBERTY=$(SCAN_LIBERTY) SCAN_CAPTURE_GATES=$(SCAN_CAPTURE_GATES) SCAN_CAPTURE_EDIT="$(strip $(2))" \
	    timeout $(SCAN_TIMEOUT) openroad -no_init -exit -threads $(SCAN_JOBS) scripts/scan_shift/netlist.tcl \
	    > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; exit 1)
	grep '^capture: gate\|^bad case\|usable clock gates' $(1)/netlist.log
	timeout $(SCAN_TIMEOUT) $(CAPTURE_VERILATOR) --Mdir $(1)/obj -o Vscan_capture_tb \
	    $(CAPTURE_SOURCES) $(1)/glaze_brx.v $(1)/cells.v $(SRAM_MODELS) > $(1)/build.log 2>&1 \
	    || (tail -30 $(1)/build.log; exit 1)
	timeout $(SCAN_TIMEOUT) $(1)/obj/Vscan_capture_tb +chains=$(1)/chains.txt +capture=$(1)/capture.txt \
	    > $(1)/capture.log 2>&1 || (tail -30 $(1)/capture.log; exit 1)
	grep -v '^- ' $(1)/capture.log
endef

scan-capture:
	$(call scan_capture,$(SCAN_BUILD)/capture,$(SCAN_CAPTURE_EDIT))
	@grep -v '^- ' $(SCAN_BUILD)/capture/capture.log | tail -1 | grep -q '^CAPTURE PASS'

# The chosen gates with their scan enable tied high, so they pass the
# capture edge. Every enable-low capture must fail and the run end in
# CAPTURE FAIL.
scan-capture-bad:
	$(call scan_capture,$(SCAN_BUILD)/gate_open,$(SCAN_CAPTURE_EDIT) $(CURDIR)/tests/cases/scan_capture_gate_open.tcl)
	@! grep -q '^  enable low .*pass$$' $(SCAN_BUILD)/gate_open/capture.log
	@grep -v '^- ' $(SCAN_BUILD)/gate_open/capture.log | tail -1 | grep -q '^CAPTURE FAIL'

# ----------------------------------------------------------------------------
# rx_clk insertion delay
# ----------------------------------------------------------------------------

INSERTION_ODB ?= $(SCAN_ODB)
INSERTION_RUN  = INSERTION_ODB=$(INSERTION_ODB) FLOW_HOME=$(FLOW_HOME) timeout $(SCAN_TIMEOUT) \
                 openroad -no_init -exit -threads $(SCAN_JOBS) scripts/check_insertion.tcl

check-insertion:
	mkdir -p $(SCAN_BUILD)/insertion
	$(INSERTION_RUN) > $(SCAN_BUILD)/insertion/check.log 2>&1 || (tail -20 $(SCAN_BUILD)/insertion/check.log; exit 1)
	grep -A 20 '^Clock arrival' $(SCAN_BUILD)/insertion/check.log
	@grep -q '^INSERTION PASS' $(SCAN_BUILD)/insertion/check.log

# The same database against a cap of 1.0 ns, below every flop's arrival. The
# run must end in INSERTION FAIL after a full report.
check-insertion-bad:
	mkdir -p $(SCAN_BUILD)/insertion
	! INSERTION_LIMIT=1.0 $(INSERTION_RUN) > $(SCAN_BUILD)/insertion/low_limit.log 2>&1
	grep -A 20 '^Clock arrival' $(SCAN_BUILD)/insertion/low_limit.log
	@grep -q '^INSERTION FAIL' $(SCAN_BUILD)/insertion/low_limit.log
