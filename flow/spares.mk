# ==============================================================================
# spares.mk
# Spare cell report of each stage's database
# ==============================================================================

SPARE_ODBS    ?= build/flow/results/ihp-sg13g2/glaze_brx/base/3_place.odb
SPARE_WORK    ?= build/spares
SPARE_USED    ?=
SPARE_PREPARE ?=

.PHONY: check-spares check-spares-bad check-spares-used-bad

check-spares:
	mkdir -p $(SPARE_WORK)
	status=0; for odb in $(SPARE_ODBS); do \
	  log=$(SPARE_WORK)/$$(basename $$(dirname $$odb))_$$(basename $$odb .odb).log; \
	  SPARE_ODB=$$odb SPARE_USED=$(SPARE_USED) SPARE_PREPARE=$(SPARE_PREPARE) \
	    openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^== /,$$p' $$log; \
	  grep -q '^SPARES PASS' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# One cluster removed and one gate input cut loose on the first database:
# the check must name both and fail.
check-spares-bad:
	mkdir -p $(SPARE_WORK)
	! SPARE_ODB=$(firstword $(SPARE_ODBS)) SPARE_USED= SPARE_PREPARE=tests/cases/spare_missing_cluster.tcl \
	  openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $(SPARE_WORK)/bad.log 2>&1
	grep '^FAIL' $(SPARE_WORK)/bad.log | head -5
	grep -q '^FAIL spare_g17_flop0 is missing' $(SPARE_WORK)/bad.log
	grep -q '^FAIL spare_g05_nand1/B is floating' $(SPARE_WORK)/bad.log
	grep -q '^SPARES FAIL' $(SPARE_WORK)/bad.log

# Used list with its first spare left out, and with a spare of the same kind
# added from the first grid cluster that the list leaves whole. The check
# must call the first wired but not listed, and the second still tied.
check-spares-used-bad:
	test -n "$(SPARE_USED)" || { echo "FAIL check-spares-used-bad needs SPARE_USED"; exit 1; }
	mkdir -p $(SPARE_WORK)
	awk 'NF && $$1 !~ /^#/ && !dropped { dropped = 1; next } { print }' \
	  $(SPARE_USED) > $(SPARE_WORK)/used_dropped.txt
	awk 'NF && $$1 !~ /^#/ { \
	       cluster = $$1; sub(/^spare_/, "", cluster); sub(/_[^_]*$$/, "", cluster); touched[cluster] = 1; \
	       if (cell == "") { cell = $$1; sub(/^.*_/, "", cell) } } \
	     { print } \
	     END { for (number = 0; number < 100; number++) { cluster = sprintf("g%02d", number); if (!(cluster in touched)) break } \
	           printf "spare_%s_%s  unused spare of the same kind\n", cluster, cell }' \
	  $(SPARE_USED) > $(SPARE_WORK)/used_added.txt
	! SPARE_ODB=$(firstword $(SPARE_ODBS)) SPARE_USED=$(SPARE_WORK)/used_dropped.txt SPARE_PREPARE=$(SPARE_PREPARE) \
	  openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $(SPARE_WORK)/used_dropped.log 2>&1
	! SPARE_ODB=$(firstword $(SPARE_ODBS)) SPARE_USED=$(SPARE_WORK)/used_added.txt SPARE_PREPARE=$(SPARE_PREPARE) \
	  openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $(SPARE_WORK)/used_added.log 2>&1
	grep -H '^FAIL' $(SPARE_WORK)/used_dropped.log $(SPARE_WORK)/used_added.log | head -10
	dropped=$$(awk 'NF && $$1 !~ /^#/ { print $$1; exit }' $(SPARE_USED)); \
	  grep -qxF "FAIL $$dropped is wired but not listed" $(SPARE_WORK)/used_dropped.log
	added=$$(awk '{ last = $$1 } END { print last }' $(SPARE_WORK)/used_added.txt); \
	  grep -qxF "FAIL $$added is listed but still tied" $(SPARE_WORK)/used_added.log
	grep -q '^SPARES FAIL' $(SPARE_WORK)/used_dropped.log
	grep -q '^SPARES FAIL' $(SPARE_WORK)/used_added.log
