# ============================================================================
# antenna.mk
# Strict antenna deck on the final GDS
# ============================================================================

# The kit's antenna deck counts a net as protected when any diode joins it,
# even one that only a higher metal reaches. The strict copy, made here from
# the kit's deck at run time, counts a diode only where it protects the gate
# on the layer being checked. It takes about half an hour on this die.
ANTENNA_VARIANT ?= eco
ANTENNA_GDS     ?= build/flow/results/ihp-sg13g2/glaze_brx/$(ANTENNA_VARIANT)/6_final.gds
ANTENNA_WORK    ?= build/antenna
ANTENNA_DECKS    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

antenna-strict:
	mkdir -p $(ANTENNA_WORK)
	test -f $(ANTENNA_GDS) || { echo "antenna-strict: no $(ANTENNA_GDS)"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	timeout 7200 klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=glaze_brx \
	    -rd report=$(abspath $(ANTENNA_WORK))/strict.lyrdb > $(ANTENNA_WORK)/strict.log 2>&1 \
	    || { tail -20 $(ANTENNA_WORK)/strict.log; exit 1; }
	python3 flow/scripts/lyrdb_summary.py $(ANTENNA_WORK)/strict.lyrdb | tee $(ANTENNA_WORK)/summary.txt
