# ==============================================================================
# spares.mk
# Spare cell report of each stage's database
# ==============================================================================

SPARE_ODBS ?= build/flow/results/ihp-sg13g2/glaze_brx/base/3_place.odb
SPARE_WORK ?= build/spares

.PHONY: check-spares check-spares-bad

check-spares:
	mkdir -p $(SPARE_WORK)
	status=0; for odb in $(SPARE_ODBS); do \
	  log=$(SPARE_WORK)/$$(basename $$(dirname $$odb))_$$(basename $$odb .odb).log; \
	  SPARE_ODB=$$odb openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^== /,$$p' $$log; \
	  grep -q '^SPARES PASS' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# One cluster removed and one gate input cut loose on the first database:
# the check must name both and fail.
check-spares-bad:
	mkdir -p $(SPARE_WORK)
	! SPARE_ODB=$(firstword $(SPARE_ODBS)) SPARE_PREPARE=tests/cases/spare_missing_cluster.tcl \
	  openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $(SPARE_WORK)/bad.log 2>&1
	grep '^FAIL' $(SPARE_WORK)/bad.log | head -5
	grep -q '^FAIL spare_g17_flop0 is missing' $(SPARE_WORK)/bad.log
	grep -q '^FAIL spare_g05_nand1/B is floating' $(SPARE_WORK)/bad.log
	grep -q '^SPARES FAIL' $(SPARE_WORK)/bad.log
