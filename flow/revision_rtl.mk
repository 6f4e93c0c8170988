# ============================================================================
# revision_rtl.mk
# Patched RTL copy and synthesis of release 1.4
# ============================================================================

REVISION_COPY    ?= build/revision
REVISION_PATCHES ?= eco/id_revision_rtl.patch eco/id_revision_model.patch eco/id_revision_bench.patch
REVISION_CORES   ?= 4

.PHONY: revision-copy revision-synth revision-cases-bad

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The flow's design_files.py reads the RTL paths of a design.json relative
# to that file's folder, and signoff reads them relative to the project
# root. The copy names its RTL by absolute path, so that one design.json
# serves synthesis and sign-off alike. Every bench run reads its cases from
# the copy, because sign-off runs the bench from the project root.
define REVISION_DESIGN_JSON
import json, os, sys
copy = sys.argv[1]
path = os.path.join(copy, "design.json")
with open(path) as handle:
    design = json.load(handle)
design["files"] = [os.path.abspath(os.path.join(copy, name)) for name in design["files"]]
design["model"] = os.path.join(copy, design["model"])
bench = design["bench"]
bench["files"] = [os.path.join(copy, name) for name in bench["files"]]
bench["data"] = [os.path.join(copy, name) for name in bench["data"]]
bench["plusargs"] = [f"{words} +cases={copy}/tests/cases" for words in bench["plusargs"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export REVISION_DESIGN_JSON

revision-copy:
	rm -rf $(REVISION_COPY)
	mkdir -p $(REVISION_COPY)/tests
	cp -r rtl model tb design.json $(REVISION_COPY)/
	cp -r tests/cases $(REVISION_COPY)/tests/
	set -e; for file in $(REVISION_PATCHES); do \
	  patch -d $(REVISION_COPY) -p1 --batch --forward --no-backup-if-mismatch < $$file; \
	done
	cd $(REVISION_COPY) && python3 model/gen_cases.py --out tests/cases
	python3 -c "$$REVISION_DESIGN_JSON" $(REVISION_COPY)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The flow's own synthesis settings on the copy, in a variant of its own
revision-synth: revision-copy
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(CURDIR)/$(REVISION_COPY)/design.json \
	  FLOW_VARIANT=revision_synth NUM_CORES=$(REVISION_CORES)

# ----------------------------------------------------------------------------
# Cases against the other release
# ----------------------------------------------------------------------------

# Release 1.3's cases on the revision and the revision's cases on release
# 1.3 must both fail, at the ID read and nowhere else. RELEASE_DESIGN and
# REVISION_DESIGN hold the Verilog of each side.
REVISION_BENCH  ?= build/revision-bench
REVISION_TEST   ?= coef
RELEASE_DESIGN  ?= $(DESIGN_FILES)
REVISION_DESIGN ?= $(addprefix $(REVISION_COPY)/,$(DESIGN_FILES))

# $(call revision_cases,NAME,DESIGN,CASES,GOT,EXPECTED): build, run, judge
define revision_cases
	mkdir -p $(REVISION_BENCH)/$(1)
	verilator $(VERILATOR_FLAGS) --top-module glaze_brx_tb --Mdir $(REVISION_BENCH)/$(1) \
	    -o Vglaze_brx_tb $(REVISION_COPY)/tb/glaze_brx_tb.sv $(2) $(KIT_CELLS) $(SRAM_MODELS) \
	    > $(REVISION_BENCH)/$(1)/build.log 2>&1 || (tail -30 $(REVISION_BENCH)/$(1)/build.log; exit 1)
	$(REVISION_BENCH)/$(1)/Vglaze_brx_tb +test=$(REVISION_TEST) +cases=$(3) +period_ns=$(RX_PERIOD) \
	    > $(REVISION_BENCH)/$(1)/run.log 2>&1 || true
	grep -E '^ERROR|^BENCH' $(REVISION_BENCH)/$(1)/run.log
	grep -q -E 'read 00 got 0 $(4).., expected 0 $(5)..$$' $(REVISION_BENCH)/$(1)/run.log
	! grep '^ERROR' $(REVISION_BENCH)/$(1)/run.log | grep -v -E 'read 00 got 0 $(4).., expected 0 $(5)..$$'
	grep -v -e '^- ' -e '^$$' $(REVISION_BENCH)/$(1)/run.log | tail -1 | grep -q '^BENCH FAIL'
endef

revision-cases-bad: revision-copy
	$(call revision_cases,revision,$(REVISION_DESIGN),tests/cases,425202,425201)
	$(call revision_cases,release,$(RELEASE_DESIGN),$(REVISION_COPY)/tests/cases,425201,425202)
