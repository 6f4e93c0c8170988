# ==============================================================================
# row_timing.mk
# Chained paths through the row of six instances
# ==============================================================================

VIEWS_OUT   ?= build/views
ROW_WORK     = $(VIEWS_OUT)/work/row_timing
ROW_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ROW_TIMEOUT ?= 300
ROW_RUN      = timeout $(ROW_TIMEOUT) sta -no_init -no_splash -exit
ROW_LINES    = '^(model|clock|CLASS|WORST|FAIL|ROW TIMING)'

.PHONY: check-row-timing check-row-timing-bad

# $(call row_netlist,EARLY,LATE,NAME) and $(call row_check,CORNER,EARLY,LATE,NAME):
# the row netlist from a pair of models, then one sta session on it
row_netlist = python3 flow/views/row_netlist.py $(1) $(2) $(ROW_WORK)/$(3).v
row_check   = ROW_CORNER=$(1) ROW_EARLY_LIB=$(2) ROW_LATE_LIB=$(3) ROW_NETLIST=$(ROW_WORK)/$(4).v \
              $(ROW_RUN) flow/views/check_row_timing.tcl > $(ROW_WORK)/$(4).log 2>&1

# The models are not prerequisites, so the check never starts a rebuild of
# the views. A missing model fails the check.
check-row-timing:
	mkdir -p $(ROW_WORK)
	status=0; for corner in $(ROW_CORNERS); do \
	  early=$(VIEWS_OUT)/glaze_brx_$${corner}_early.lib; \
	  late=$(VIEWS_OUT)/glaze_brx_$${corner}_late.lib; \
	  $(call row_netlist,$$early,$$late,row_timing_$$corner) || { status=1; continue; }; \
	  $(call row_check,$$corner,$$early,$$late,row_timing_$$corner) || status=1; \
	  grep -E $(ROW_LINES) $(ROW_WORK)/row_timing_$$corner.log || tail -20 $(ROW_WORK)/row_timing_$$corner.log; \
	  tail -1 $(ROW_WORK)/row_timing_$$corner.log | grep -q '^ROW TIMING PASS' || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "ROW TIMING PASS"; else echo "ROW TIMING FAIL"; fi; exit $$status

# The slow late model with the clock-to-output of e_ts[7] 7 ns late, past
# the rx_clk period. The check must fail the slow timestamp setup class on
# that bit alone, from u0 to u4, pass the other five classes and end in
# ROW TIMING FAIL.
ROW_SLOW_MODEL = $(VIEWS_OUT)/glaze_brx_slow_1p08V_125C
ROW_BAD_LOG    = $(ROW_WORK)/row_timing_bad.log

check-row-timing-bad:
	mkdir -p $(ROW_WORK)
	python3 tests/cases/model_slow_timestamp.py $(ROW_SLOW_MODEL)_late.lib $(ROW_WORK)/glaze_brx_slow_timestamp.lib 'e_ts[7]'
	$(call row_netlist,$(ROW_SLOW_MODEL)_early.lib,$(ROW_WORK)/glaze_brx_slow_timestamp.lib,row_timing_bad)
	! $(call row_check,slow_1p08V_125C,$(ROW_SLOW_MODEL)_early.lib,$(ROW_WORK)/glaze_brx_slow_timestamp.lib,row_timing_bad)
	grep -E $(ROW_LINES) $(ROW_BAD_LOG)
	test "$$(grep -c '^CLASS .* PASS$$' $(ROW_BAD_LOG))" -eq 5
	test "$$(grep -c '^CLASS .* FAIL$$' $(ROW_BAD_LOG))" -eq 1
	test "$$(grep -c '^FAIL' $(ROW_BAD_LOG))" -eq 0
	grep -qE '^CLASS slow +setup +timestamp +u[0-4]->u[1-5] +e_ts\[7\] +-> +w_ts\[7\] +slack +-[0-9.]+ +paths +120 +failing +5 +FAIL$$' $(ROW_BAD_LOG)
	grep -qE '^WORST slow +setup +timestamp +u[0-4]->u[1-5] +e_ts\[7\] +-> +w_ts\[7\] ' $(ROW_BAD_LOG)
	tail -1 $(ROW_BAD_LOG) | grep -q '^ROW TIMING FAIL'
