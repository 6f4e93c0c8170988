# ==============================================================================
# views.mk
# Hand-off views of the macro and their checks
# ==============================================================================

VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/glaze_brx/base
VIEWS_OUT     ?= build/views
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 3600

VIEWS_ODB       = $(VIEWS_RESULTS)/6_final.odb
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES     = func shift
VIEWS_SPEFS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/glaze_brx_$(corner).spef)
VIEWS_LIBS      = $(foreach corner,$(VIEWS_CORNERS),$(foreach side,early late,$(VIEWS_OUT)/glaze_brx_$(corner)_$(side).lib))
VIEWS_SDCS      = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/glaze_brx_$(mode).sdc)
VIEWS_MODEL_SDC = $(VIEWS_WORK)/glaze_brx_func_model.sdc
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
VIEWS_RUN       = FLOW_HOME=$(FLOW_HOME) timeout $(VIEWS_TIMEOUT) openroad -no_init -exit -threads $(VIEWS_THREADS)

.PHONY: views pin-table check-models check-models-bad check-abstract check-abstract-bad check-pins check-pins-bad

views: $(VIEWS_OUT)/glaze_brx.gds $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_OUT)/glaze_brx.v \
       $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) $(VIEWS_OUT)/glaze_brx_insertion.txt

# $(call views_run,LOG,SCRIPT,SETTINGS): one openroad session, its log kept
# in the work folder and its tail shown when it fails
define views_run
	mkdir -p $(VIEWS_WORK)
	$(3) $(VIEWS_RUN) $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1).log; exit 1)
endef

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

$(VIEWS_OUT)/glaze_brx.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/glaze_brx.lef: $(VIEWS_ODB) flow/views/abstract.tcl
	$(call views_run,abstract,flow/views/abstract.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)")
	grep -E '^(obstruction|pins|antenna)' $(VIEWS_WORK)/abstract.log

$(VIEWS_OUT)/glaze_brx.v: $(VIEWS_ODB) flow/views/netlist.tcl
	$(call views_run,netlist,flow/views/netlist.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

$(VIEWS_SPEFS) &: $(VIEWS_ODB) flow/views/extract.tcl
	$(call views_run,extract,flow/views/extract.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT))

$(VIEWS_OUT)/glaze_brx_%.sdc: flow/constraints/%.sdc $(VIEWS_ODB) $(VIEWS_OUT)/glaze_brx_slow_1p08V_125C.spef \
                              flow/views/sdc.tcl $(wildcard flow/constraints/*.sdc)
	$(call views_run,sdc_$*,flow/views/sdc.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$* VIEWS_SDC=$@ VIEWS_SPEF=$(VIEWS_OUT)/glaze_brx_slow_1p08V_125C.spef)

# A model's arcs must not include the clock port's driving cell, so the
# models are written from the functional SDC without set_driving_cell.
$(VIEWS_MODEL_SDC): $(VIEWS_OUT)/glaze_brx_func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# ------------------------------------------------------------------------------
# Timing models and insertion delay
# ------------------------------------------------------------------------------

# write_timing_model gives the latest clock-to-output only, so each corner
# has a late model for setup and an early one for hold.
$(VIEWS_OUT)/glaze_brx_%_early.lib $(VIEWS_OUT)/glaze_brx_%_late.lib $(VIEWS_WORK)/insertion_%.txt: \
    $(VIEWS_OUT)/glaze_brx_%.spef $(VIEWS_MODEL_SDC) $(VIEWS_ODB) flow/views/model.tcl
	$(call views_run,model_$*,flow/views/model.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_EARLY_LIB=$(VIEWS_OUT)/glaze_brx_$*_early.lib VIEWS_LATE_LIB=$(VIEWS_OUT)/glaze_brx_$*_late.lib VIEWS_INSERTION=$(VIEWS_WORK)/insertion_$*.txt)
	grep '^early model' $(VIEWS_WORK)/model_$*.log

$(VIEWS_OUT)/glaze_brx_insertion.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/insertion_$(corner).txt)
	( echo "# glaze_brx_insertion.txt, written by flow/views/model.tcl and flow/views.mk"; \
	  echo "# Clock arrival in ns at register and memory clock pins, clock gates left out,"; \
	  echo "# propagated clocks with the corner's SPEF and no derate, as in the Liberty models."; \
	  printf "%-18s %-8s %-9s %6s %7s %7s %7s\n" corner clock sinks count mean min max; \
	  cat $^ ) > $@
	cat $@

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------

pin-table: $(VIEWS_ODB) flow/views/pin_table.tcl
	$(call views_run,pin_table,flow/views/pin_table.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_PIN_TABLE=$(VIEWS_WORK)/pin_table.txt)
	cat $(VIEWS_WORK)/pin_table.txt

# ------------------------------------------------------------------------------
# Model check
# ------------------------------------------------------------------------------

# $(call views_check_model,CORNER,EARLY,LATE,LOG): both models of one corner
# in one session
views_check_model = VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$(1) VIEWS_SPEF=$(VIEWS_OUT)/glaze_brx_$(1).spef VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_EARLY_LIB=$(2) VIEWS_LATE_LIB=$(3) VIEWS_WORK=$(VIEWS_WORK) $(VIEWS_RUN) flow/views/check_models.tcl > $(VIEWS_WORK)/$(4).log 2>&1

check-models: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_MODEL_SDC)
	status=0; for corner in $(VIEWS_CORNERS); do \
	  $(call views_check_model,$$corner,$(VIEWS_OUT)/glaze_brx_$${corner}_early.lib,$(VIEWS_OUT)/glaze_brx_$${corner}_late.lib,check_models_$$corner) || status=1; \
	  grep -E '^(ARC .* MISS|MODELS )' $(VIEWS_WORK)/check_models_$$corner.log \
	    || tail -20 $(VIEWS_WORK)/check_models_$$corner.log; \
	done; exit $$status

# Two bad models at the slow corner, each checked beside the good model of
# the other side: the late model with the clock-to-output of byte0_data[0]
# 200 ps late, and the early model with that of e_ts[0] 200 ps early. Each
# check must miss exactly that pin's rise and fall arcs on its own side and
# end in MODELS FAIL.
VIEWS_SLOW_MODEL = $(VIEWS_OUT)/glaze_brx_slow_1p08V_125C

check-models-bad: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_MODEL_SDC)
	python3 tests/cases/model_late_output.py $(VIEWS_SLOW_MODEL)_late.lib $(VIEWS_WORK)/glaze_brx_slow_late_output.lib 'byte0_data[0]'
	! $(call views_check_model,slow_1p08V_125C,$(VIEWS_SLOW_MODEL)_early.lib,$(VIEWS_WORK)/glaze_brx_slow_late_output.lib,check_models_bad_late)
	grep -E '^(ARC .* MISS|MODELS )' $(VIEWS_WORK)/check_models_bad_late.log
	test "$$(grep -c ' MISS$$' $(VIEWS_WORK)/check_models_bad_late.log)" -eq 2
	grep -qE '^ARC late +output +byte0_data\[0\] .* rise .* MISS$$' $(VIEWS_WORK)/check_models_bad_late.log
	grep -qE '^ARC late +output +byte0_data\[0\] .* fall .* MISS$$' $(VIEWS_WORK)/check_models_bad_late.log
	tail -1 $(VIEWS_WORK)/check_models_bad_late.log | grep -q '^MODELS FAIL'
	python3 tests/cases/model_early_output.py $(VIEWS_SLOW_MODEL)_early.lib $(VIEWS_WORK)/glaze_brx_slow_early_output.lib 'e_ts[0]'
	! $(call views_check_model,slow_1p08V_125C,$(VIEWS_WORK)/glaze_brx_slow_early_output.lib,$(VIEWS_SLOW_MODEL)_late.lib,check_models_bad_early)
	grep -E '^(ARC .* MISS|MODELS )' $(VIEWS_WORK)/check_models_bad_early.log
	test "$$(grep -c ' MISS$$' $(VIEWS_WORK)/check_models_bad_early.log)" -eq 2
	grep -qE '^ARC early +output +e_ts\[0\] .* rise .* MISS$$' $(VIEWS_WORK)/check_models_bad_early.log
	grep -qE '^ARC early +output +e_ts\[0\] .* fall .* MISS$$' $(VIEWS_WORK)/check_models_bad_early.log
	tail -1 $(VIEWS_WORK)/check_models_bad_early.log | grep -q '^MODELS FAIL'

# ------------------------------------------------------------------------------
# Abstract check
# ------------------------------------------------------------------------------

# $(call views_check_abstract,LEF,LOG)
views_check_abstract = VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(1) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" $(VIEWS_RUN) flow/views/check_abstract.tcl > $(VIEWS_WORK)/$(2).log 2>&1

check-abstract: $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	$(call views_check_abstract,$<,check_abstract) || (tail -20 $(VIEWS_WORK)/check_abstract.log; exit 1)
	grep -E '^(overlap|notch|obstructed|ports|antenna|FAIL|ABSTRACT)' $(VIEWS_WORK)/check_abstract.log
	tail -1 $(VIEWS_WORK)/check_abstract.log | grep -q '^ABSTRACT PASS'

# Two bad abstracts: one with a Metal3 obstruction reaching into the notch,
# and one with the gate area of w_req_valid and the diffusion area of
# e_req_valid dropped. The check must name each fault and end in ABSTRACT FAIL.
check-abstract-bad: $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	python3 tests/cases/abstract_notch_obstruction.py $< $(VIEWS_WORK)/glaze_brx_notch.lef
	! $(call views_check_abstract,$(VIEWS_WORK)/glaze_brx_notch.lef,check_abstract_bad_notch)
	grep -E '^(FAIL|ABSTRACT)' $(VIEWS_WORK)/check_abstract_bad_notch.log
	grep -q '^FAIL OBS Metal3 .* reaches into the notch$$' $(VIEWS_WORK)/check_abstract_bad_notch.log
	tail -1 $(VIEWS_WORK)/check_abstract_bad_notch.log | grep -q '^ABSTRACT FAIL'
	python3 tests/cases/abstract_missing_antenna.py $< $(VIEWS_WORK)/glaze_brx_no_antenna.lef w_req_valid e_req_valid
	! $(call views_check_abstract,$(VIEWS_WORK)/glaze_brx_no_antenna.lef,check_abstract_bad_antenna)
	grep -E '^(FAIL|ABSTRACT)' $(VIEWS_WORK)/check_abstract_bad_antenna.log
	grep -q '^FAIL pin w_req_valid has no ANTENNAGATEAREA$$' $(VIEWS_WORK)/check_abstract_bad_antenna.log
	grep -q '^FAIL pin e_req_valid has no ANTENNADIFFAREA$$' $(VIEWS_WORK)/check_abstract_bad_antenna.log
	test "$$(grep -c '^FAIL' $(VIEWS_WORK)/check_abstract_bad_antenna.log)" -eq 2
	tail -1 $(VIEWS_WORK)/check_abstract_bad_antenna.log | grep -q '^ABSTRACT FAIL'

# ------------------------------------------------------------------------------
# Pin match
# ------------------------------------------------------------------------------

# $(call views_check_pins,DATABASE,LEF,LOG)
views_check_pins = VIEWS_ODB=$(1) VIEWS_LEF=$(2) $(VIEWS_RUN) flow/views/check_pins.tcl > $(VIEWS_WORK)/$(3).log 2>&1

check-pins: $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	$(call views_check_pins,$(VIEWS_ODB),$<,check_pins) || (tail -20 $(VIEWS_WORK)/check_pins.log; exit 1)
	grep -E '^(pins|FAIL|PINS)' $(VIEWS_WORK)/check_pins.log
	tail -1 $(VIEWS_WORK)/check_pins.log | grep -q '^PINS PASS'

# e_ts[5] moved up by one Metal3 track, once in the LEF and once in a copy
# of the database. Each check must name that pair in the changed view, and
# nothing else, and end in PINS FAIL.
check-pins-bad: $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	python3 tests/cases/pins_moved_output.py $< $(VIEWS_WORK)/glaze_brx_moved_pin.lef 'e_ts[5]'
	! $(call views_check_pins,$(VIEWS_ODB),$(VIEWS_WORK)/glaze_brx_moved_pin.lef,check_pins_bad_lef)
	grep -E '^(pins|FAIL|PINS)' $(VIEWS_WORK)/check_pins_bad_lef.log
	test "$$(grep -c '^FAIL' $(VIEWS_WORK)/check_pins_bad_lef.log)" -eq 1
	grep -q '^FAIL lef w_ts\[5\] and e_ts\[5\] differ in offset ' $(VIEWS_WORK)/check_pins_bad_lef.log
	tail -1 $(VIEWS_WORK)/check_pins_bad_lef.log | grep -q '^PINS FAIL'
	PINS_GOOD_ODB=$(VIEWS_ODB) PINS_BAD_ODB=$(VIEWS_WORK)/glaze_brx_moved_pin.odb PINS_MOVED='e_ts[5]' \
	  $(VIEWS_RUN) tests/cases/pins_moved_output.tcl > $(VIEWS_WORK)/pins_moved_output.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/pins_moved_output.log; exit 1)
	! $(call views_check_pins,$(VIEWS_WORK)/glaze_brx_moved_pin.odb,$<,check_pins_bad_database)
	grep -E '^(pins|FAIL|PINS)' $(VIEWS_WORK)/check_pins_bad_database.log
	test "$$(grep -c '^FAIL' $(VIEWS_WORK)/check_pins_bad_database.log)" -eq 1
	grep -q '^FAIL database w_ts\[5\] and e_ts\[5\] differ in offset ' $(VIEWS_WORK)/check_pins_bad_database.log
	tail -1 $(VIEWS_WORK)/check_pins_bad_database.log | grep -q '^PINS FAIL'
	rm -f $(VIEWS_WORK)/glaze_brx_moved_pin.odb
