# Release 1.2: the patched sources, their tests and the checks of the ECO'd top

include tools/eco.mk

ECO_SRC := build/eco/src
ECO_APPLIED := build/eco/src.applied
ECO_FOLDERS := rtl tb model
ECO_TOP_PNR := build/lpa_top_eco/pnr

# Patched sources
# build/eco/src holds copies of rtl/, tb/ and model/ with the patch of each folder applied, and the committed
# case files, which the model's tests read beside it. The copy is redone when the content of a source or patch
# changes, not its date. A missing patch fails.
ECO_COPIES := $(sort $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*' -not -name '*.pyc') \
	$(wildcard tests/cases/*.hex))

build/eco/src.inputs: $(ECO_COPIES) $(wildcard $(foreach folder,$(ECO_FOLDERS),eco/$(folder).patch)) FORCE
	$(hash_inputs)

# Make reads the committed tb.mk and model.mk, so a patch may not change a make file.
$(ECO_APPLIED): build/eco/src.inputs
	@rm -rf $(ECO_SRC) $(ECO_SRC).new $@ $@.part
	@mkdir -p $(ECO_SRC).new
	@echo "eco: copying $(ECO_FOLDERS) and the case files to $(ECO_SRC)"
	@cp --parents $(ECO_COPIES) $(ECO_SRC).new/
	@for folder in $(ECO_FOLDERS); do \
	  patch=eco/$$folder.patch; \
	  if [ ! -f $$patch ]; then echo "eco: $$patch is missing"; exit 1; fi; \
	  outside=$$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $$patch | grep -v "^b/$$folder/"); \
	  if [ -n "$$outside" ]; then echo "eco: $$patch changes files outside $$folder/: $$outside"; exit 1; fi; \
	  if sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $$patch | grep -q '\.mk$$'; then \
	    echo "eco: $$patch changes a make file, which make reads from the committed tree"; exit 1; \
	  fi; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.part; \
	  patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch >> $@.part \
	    || { tail -5 $@.part; echo "eco: $$patch does not apply"; rm -f $@.part; exit 1; }; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@mv $@.part $@
	@cat $@

$(ECO_SRC)/%: $(ECO_APPLIED) ;

.PHONY: eco-src
eco-src: $(ECO_APPLIED)

# Testbench and model on the patched copy
# The bench runs are those of the ECO's design file, each named by its +test argument.
ECO_BENCH_RUNS := $(shell $(PYTHON) -c 'import json, sys; \
	print(*(entry.split()[0].replace("+test=", "") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	eco/lpa_top_eco.json)
ECO_SOURCE_VARS := SOURCE_ROOT=$(ECO_SRC) BENCH_DIR=build/eco/bench MODEL_BUILD=build/eco/model BENCH_RUNS="$(ECO_BENCH_RUNS)"
ECO_SOURCE_TARGETS := bench $(addprefix bench-,$(ECO_BENCH_RUNS)) bist-fault xcheck xcheck-bad init-bad model-test cases-check

.PHONY: $(addsuffix -eco,$(ECO_SOURCE_TARGETS))
$(addsuffix -eco,$(ECO_SOURCE_TARGETS)): %-eco: $(ECO_APPLIED)
	$(MAKE) --no-print-directory $* $(ECO_SOURCE_VARS)

# Testbench on the patched RTL with the sign-off command
.PHONY: bench-signoff-eco
bench-signoff-eco: $(ECO_APPLIED)
	signoff run signoff/lpa_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_bench

# Project checks on the ECO'd top's sign-off run, with the lane's own
ECO_CHECK_VARS := CHECK_STAGE=signoff CHECK_VIEWS=build/checks/eco_signoff CHECK_RUN_lpa_top=build/signoff/lpa_top_eco
ECO_CHECK_TARGETS := check-views flat-timing clock-tree sram-paths checks checks-selftest

.PHONY: $(addsuffix -eco,$(ECO_CHECK_TARGETS))
$(addsuffix -eco,$(ECO_CHECK_TARGETS)): %-eco:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Floorplan of the ECO'd top and of the lane that it places
.PHONY: floorplan-check-eco
floorplan-check-eco: $(ECO_TOP_PNR)/final.def build/lpa_lane/pnr/final.def
	$(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/final.def
	$(PYTHON) flow/check_floorplan.py $(ECO_TOP_PNR)/final.def $(TOP_CHECK_VIEWS)

# Scan chains of the ECO'd top, through the routed lane
ECO_SCAN_VARS := SCAN_DIR=build/scan/eco SCAN_TOP_DB=$(ECO_TOP_PNR)/tiles.odb SCAN_TOP_DEF=$(ECO_TOP_PNR)/final.def \
	SCAN_LANE_DB=build/lpa_lane/pnr/$(FINAL_STAGE).odb SCAN_LANE_DEF=build/lpa_lane/pnr/$(FINAL_STAGE).def \
	SCAN_SHIFT_CHAINS=$(ECO_TOP_PNR)/scan_chains.tsv
ECO_SCAN_TARGETS := scan-check scan-check-selftest scan-shift scan-shift-selftest

.PHONY: $(addsuffix -eco,$(ECO_SCAN_TARGETS))
$(addsuffix -eco,$(ECO_SCAN_TARGETS)): %-eco: $(ECO_TOP_PNR)/final.def $(ECO_TOP_PNR)/scan_chains.tsv
	$(MAKE) --no-print-directory $* $(ECO_SCAN_VARS)
