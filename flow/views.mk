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
VIEWS_LIBS      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/glaze_brx_$(corner).lib)
VIEWS_SDCS      = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/glaze_brx_$(mode).sdc)
VIEWS_MODEL_SDC = $(VIEWS_WORK)/glaze_brx_func_model.sdc
VIEWS_RUN       = FLOW_HOME=$(FLOW_HOME) timeout $(VIEWS_TIMEOUT) openroad -no_init -exit -threads $(VIEWS_THREADS)

.PHONY: views check-models check-models-bad check-abstract check-abstract-bad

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
	$(call views_run,abstract,flow/views/abstract.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@)
	grep -E '^(obstruction|pins)' $(VIEWS_WORK)/abstract.log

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

$(VIEWS_OUT)/glaze_brx_%.lib $(VIEWS_WORK)/insertion_%.txt: $(VIEWS_OUT)/glaze_brx_%.spef $(VIEWS_MODEL_SDC) \
                                                           $(VIEWS_ODB) flow/views/model.tcl
	$(call views_run,model_$*,flow/views/model.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIB=$(VIEWS_OUT)/glaze_brx_$*.lib VIEWS_INSERTION=$(VIEWS_WORK)/insertion_$*.txt)

$(VIEWS_OUT)/glaze_brx_insertion.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/insertion_$(corner).txt)
	( echo "# glaze_brx_insertion.txt, written by flow/views/model.tcl and flow/views.mk"; \
	  echo "# Clock arrival in ns at register and memory clock pins, clock gates left out,"; \
	  echo "# propagated clocks with the corner's SPEF and no derate, as in the Liberty models."; \
	  printf "%-18s %-8s %-9s %6s %7s %7s %7s\n" corner clock sinks count mean min max; \
	  cat $^ ) > $@
	cat $@

# ------------------------------------------------------------------------------
# Model check
# ------------------------------------------------------------------------------

# $(call views_check_model,CORNER,LIB,LOG): the check at one corner, its
# misses and verdict shown
views_check_model = VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$(1) VIEWS_SPEF=$(VIEWS_OUT)/glaze_brx_$(1).spef VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIB=$(2) VIEWS_WORK=$(VIEWS_WORK) $(VIEWS_RUN) flow/views/check_models.tcl > $(VIEWS_WORK)/$(3).log 2>&1

check-models: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_MODEL_SDC)
	status=0; for corner in $(VIEWS_CORNERS); do \
	  $(call views_check_model,$$corner,$(VIEWS_OUT)/glaze_brx_$$corner.lib,check_models_$$corner) || status=1; \
	  grep -E '^(ARC .* MISS|MODELS )' $(VIEWS_WORK)/check_models_$$corner.log \
	    || tail -20 $(VIEWS_WORK)/check_models_$$corner.log; \
	done; exit $$status

# The slow model with the clock-to-output of byte0_data[0] 200 ps late. The
# check must miss exactly that pin's rise and fall arcs and end in MODELS FAIL.
check-models-bad: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_MODEL_SDC)
	python3 tests/cases/model_late_output.py $(VIEWS_OUT)/glaze_brx_slow_1p08V_125C.lib \
	  $(VIEWS_WORK)/glaze_brx_slow_late_output.lib 'byte0_data[0]'
	! $(call views_check_model,slow_1p08V_125C,$(VIEWS_WORK)/glaze_brx_slow_late_output.lib,check_models_bad)
	grep -E '^(ARC .* MISS|MODELS )' $(VIEWS_WORK)/check_models_bad.log
	test "$$(grep -c ' MISS$$' $(VIEWS_WORK)/check_models_bad.log)" -eq 2
	grep -q '^ARC output *byte0_data\[0\] .* rise .* MISS$$' $(VIEWS_WORK)/check_models_bad.log
	grep -q '^ARC output *byte0_data\[0\] .* fall .* MISS$$' $(VIEWS_WORK)/check_models_bad.log
	tail -1 $(VIEWS_WORK)/check_models_bad.log | grep -q '^MODELS FAIL'

# ------------------------------------------------------------------------------
# Abstract check
# ------------------------------------------------------------------------------

check-abstract: $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$< $(VIEWS_RUN) flow/views/check_abstract.tcl \
	  > $(VIEWS_WORK)/check_abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/check_abstract.log; exit 1)
	grep -E '^(overlap|notch|ports|FAIL|ABSTRACT)' $(VIEWS_WORK)/check_abstract.log
	tail -1 $(VIEWS_WORK)/check_abstract.log | grep -q '^ABSTRACT PASS'

# The abstract with a Metal3 obstruction reaching into the notch. The check
# must name it and end in ABSTRACT FAIL.
check-abstract-bad: $(VIEWS_OUT)/glaze_brx.lef $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	python3 tests/cases/abstract_notch_obstruction.py $< $(VIEWS_WORK)/glaze_brx_notch.lef
	! VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_WORK)/glaze_brx_notch.lef $(VIEWS_RUN) flow/views/check_abstract.tcl \
	  > $(VIEWS_WORK)/check_abstract_bad.log 2>&1
	grep -E '^(FAIL|ABSTRACT)' $(VIEWS_WORK)/check_abstract_bad.log
	grep -q '^FAIL OBS Metal3 .* reaches into the notch$$' $(VIEWS_WORK)/check_abstract_bad.log
	tail -1 $(VIEWS_WORK)/check_abstract_bad.log | grep -q '^ABSTRACT FAIL'
