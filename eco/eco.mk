# Release 1.3.1: the patched sources and their tests

ECO_SRC := build/eco/src
ECO_APPLIED := build/eco/src.applied
ECO_FOLDERS := rtl tb model
ECO_PATCHES := $(foreach folder,$(ECO_FOLDERS),eco/$(folder).patch)
ECO_DESIGN := eco/lpa_top_eco.json

include tools/eco.mk

# Patched sources
# build/eco/src holds copies of rtl/, tb/ and model/ with the patch of each folder applied, and the committed
# case files, which the model's tests read beside it. The copy is redone when the content of a source or patch
# changes, not its date. A missing patch fails.
ECO_COPIES := $(sort $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*' -not -name '*.pyc') \
	$(wildcard tests/cases/*.hex))

build/eco/src.inputs: $(ECO_COPIES) $(wildcard eco/*.patch) FORCE
	$(hash_inputs)

# Make reads the committed tb.mk and model.mk, so a patch may not change a make file. A patch under eco/ that
# names no folder would be left out without a word, so it fails too.
$(ECO_APPLIED): build/eco/src.inputs
	@rm -rf $(ECO_SRC) $(ECO_SRC).new $@ $@.part
	@for patch in $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch)); do \
	  echo "eco: $$patch is not one of $(ECO_PATCHES)"; exit 1; \
	done
	@mkdir -p $(ECO_SRC).new
	@echo "eco: copying $(ECO_FOLDERS) and the case files to $(ECO_SRC)"
	@cp --parents $(ECO_COPIES) $(ECO_SRC).new/
	@for folder in $(ECO_FOLDERS); do \
	  patch=eco/$$folder.patch; \
	  if [ ! -s $$patch ]; then echo "eco: $$patch is missing or empty"; exit 1; fi; \
	  names=$$(awk '/^--- / { old = $$2; next } /^\+\+\+ / && old { print old; print $$2 } { old = "" }' $$patch \
	    | grep -vx /dev/null); \
	  outside=$$(grep -v -e "^a/$$folder/" -e "^b/$$folder/" <<< "$$names"); \
	  if [ -n "$$outside" ]; then echo "eco: $$patch changes files outside $$folder/:" $$outside; exit 1; fi; \
	  if grep -q '\.mk$$' <<< "$$names"; then \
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
# The bench runs are those of the ECO's design file, each named by its +test argument and given the rest of
# its entry as BENCH_ARGS_<run>. Until that file exists the bench targets fail on it rather than run no test.
ECO_BENCH_ENTRIES := $(if $(wildcard $(ECO_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; \
	print(*("~".join(entry.replace("+test=", "", 1).split()) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(ECO_DESIGN)))
eco_run_words = $(subst ~, ,$(1))
ECO_BENCH_RUNS := $(foreach entry,$(ECO_BENCH_ENTRIES),$(firstword $(call eco_run_words,$(entry))))
ECO_BENCH_ARGS := $(strip $(foreach entry,$(ECO_BENCH_ENTRIES),$(if $(word 2,$(call eco_run_words,$(entry))), \
	BENCH_ARGS_$(firstword $(call eco_run_words,$(entry)))="$(wordlist 2,$(words $(call eco_run_words,$(entry))),$(call eco_run_words,$(entry)))")))
ECO_SOURCE_VARS := SOURCE_ROOT=$(ECO_SRC) BENCH_DIR=build/eco/bench MODEL_BUILD=build/eco/model BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	$(ECO_BENCH_ARGS)
ECO_BENCH_TARGETS := bench $(addprefix bench-,$(ECO_BENCH_RUNS)) bist-fault xcheck xcheck-bad init-bad
ECO_MODEL_TARGETS := model-test cases-check

.PHONY: $(addsuffix -eco,$(ECO_BENCH_TARGETS) $(ECO_MODEL_TARGETS))
$(addsuffix -eco,$(ECO_BENCH_TARGETS)): %-eco: $(ECO_APPLIED) $(ECO_DESIGN)
	$(MAKE) --no-print-directory $* $(ECO_SOURCE_VARS)

$(addsuffix -eco,$(ECO_MODEL_TARGETS)): %-eco: $(ECO_APPLIED)
	$(MAKE) --no-print-directory $* $(ECO_SOURCE_VARS)

# Testbench on the patched RTL with the sign-off command
.PHONY: bench-signoff-eco
bench-signoff-eco: $(ECO_APPLIED)
	signoff run signoff/lpa_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_bench
