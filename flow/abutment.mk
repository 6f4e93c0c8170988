# ==============================================================================
# abutment.mk
# Row abutment check of the final layout
# ==============================================================================

VIEWS_OUT        ?= build/views
ABUTMENT_GDS     ?= $(VIEWS_OUT)/glaze_brx.gds
ABUTMENT_WORK     = $(VIEWS_OUT)/work/abutment
ABUTMENT_THREADS ?= 4
ABUTMENT_TIMEOUT ?= 1800

# The row pitch is the outline's width, from the flow's outline settings
OUTLINE_SETTINGS := $(shell sed -n 's/^export OUTLINE_\(CELL_AREA\|UTILIZATION\|MARGIN\) *= *//p' flow/config.mk)
ABUTMENT_PITCH   ?= $(shell tclsh flow/scripts/outline.tcl $(OUTLINE_SETTINGS) summary | awk '$$1 == "width" {print $$2}')

.PHONY: check-abutment check-abutment-bad

# $(call abutment_check,GDS,NAME): one check with its own folder and log
abutment_check = ABUTMENT_GDS=$(1) ABUTMENT_WORK=$(ABUTMENT_WORK)/$(2) ABUTMENT_PITCH=$(ABUTMENT_PITCH) ABUTMENT_THREADS=$(ABUTMENT_THREADS) \
                 ABUTMENT_TIMEOUT=$(ABUTMENT_TIMEOUT) $(PYTHON_EXE) flow/views/check_abutment.py > $(ABUTMENT_WORK)/$(2).log 2>&1

# ------------------------------------------------------------------------------
# Two instances in the row
# ------------------------------------------------------------------------------

check-abutment: $(ABUTMENT_GDS)
	mkdir -p $(ABUTMENT_WORK)
	$(call abutment_check,$<,check_abutment) || (grep -E '^(drc|pins|touch|FAIL|ABUTMENT)' $(ABUTMENT_WORK)/check_abutment.log || tail -20 $(ABUTMENT_WORK)/check_abutment.log; exit 1)
	grep -E '^(drc|pins|touch|FAIL|ABUTMENT)' $(ABUTMENT_WORK)/check_abutment.log
	tail -1 $(ABUTMENT_WORK)/check_abutment.log | grep -q '^ABUTMENT PASS'

# e_ts[5] moved up by one Metal3 track. The check must name that pair as not
# touching, and nothing else but Metal3 spacing (M3.b) at the moved pin, and
# end in ABUTMENT FAIL. The spacing markers are expected, because the moved
# stub ends up 0.18 um from the east instance's w_ts[5] stub and 0.20 um
# from the end of its own wire, against 0.21 um.
check-abutment-bad: $(ABUTMENT_GDS)
	mkdir -p $(ABUTMENT_WORK)
	$(PYTHON_EXE) tests/cases/abutment_moved_pin.py $< $(ABUTMENT_WORK)/glaze_brx_moved_pin.gds 'e_ts[5]'
	! $(call abutment_check,$(ABUTMENT_WORK)/glaze_brx_moved_pin.gds,check_abutment_bad)
	grep -E '^(drc|pins|touch|FAIL|ABUTMENT)' $(ABUTMENT_WORK)/check_abutment_bad.log
	test "$$(grep -c '^FAIL pair ' $(ABUTMENT_WORK)/check_abutment_bad.log)" -eq 1
	grep -q '^FAIL pair e_ts\[5\] w_ts\[5\] do not touch' $(ABUTMENT_WORK)/check_abutment_bad.log
	test "$$(grep '^FAIL' $(ABUTMENT_WORK)/check_abutment_bad.log | grep -v '^FAIL pair ' \
	  | grep -cvE '^FAIL drc M3\.b .* near (.* )?e_ts\[5\]( |$$)')" -eq 0
	tail -1 $(ABUTMENT_WORK)/check_abutment_bad.log | grep -q '^ABUTMENT FAIL'
	rm -f $(ABUTMENT_WORK)/glaze_brx_moved_pin.gds
