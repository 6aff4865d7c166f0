# Estoril-LPA: RTL to GDS, tests and sign-off
SHELL := /bin/bash
PYTHON ?= python3
export PYTHON

LEVELS := lpa_lane lpa_top

.PHONY: handoff flow-gate flow-gate-selftest help test ci signoff signoff-lane signoff-top early lock bench-signoff mutants-signoff

help:
	@echo "make test      the CI checks (same as .ci/run)"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's checks"

# Tool recipes, testbench, model and layout flow
-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

# CI: each check runs even if an earlier one failed, and the summary line counts them
# bench-signoff runs beside the rest, since it shares nothing with the layout flow
CI_SIDE ?= bench-signoff
CI_CHECKS ?= model-test cases-check synth-lane synth-top equiv-lane equiv-top \
	place-lane place-top final-lane final-top equiv-route-lane equiv-route-top equiv-route-selftest flow-gate early floorplan-check floorplan-check-selftest bist-fault xcheck xcheck-bad init-bad \
	scan-check scan-check-selftest scan-shift scan-shift-selftest flow-gate-selftest

test ci:
	$(PYTHON) scripts/run_checks.py $(addprefix --side ,$(CI_SIDE)) $(CI_CHECKS)

lock:
	signoff lock

# Testbench on the RTL with the sign-off command: lock, design, bench, coverage and mutants
bench-signoff:
	signoff run signoff/lpa_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

mutants-signoff:
	signoff run signoff/lpa_top.toml --only mutants --out build/signoff/mutants

# Early constraint and tap checks on each placed level
early:
	signoff run signoff/lpa_lane.toml --early build/lpa_lane/pnr/place.def --out build/signoff/lpa_lane.early
	signoff run signoff/lpa_top.toml --early build/lpa_top/pnr/place.def --out build/signoff/lpa_top.early

# Whole sign-off, lane first, then the project's own checks on the sign-off
# run's netlists and parasitics, the floorplan and scan checks on the final
# layouts, the four-state reset check, and the BIST run and its fault test. The
# top's run reads the lane's, so the two never run side by side, even under -j.
signoff:
	$(MAKE) signoff-lane
	$(MAKE) signoff-top
	$(MAKE) checks CHECK_STAGE=signoff
	$(MAKE) floorplan-check
	$(MAKE) scan-check scan-shift SCAN_STAGE=$(FINAL_STAGE)
	$(MAKE) xcheck bench-bist bist-fault

# SIGNOFF_FLAGS=--release applies the release bars, under which no pending item may be open
SIGNOFF_FLAGS ?=

signoff-lane: final-lane
	signoff run signoff/lpa_lane.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/lpa_lane

signoff-top: final-top signoff/lpa_top.sources.toml
	signoff run signoff/lpa_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/lpa_top

# Supply feed points of the top for the IR analysis, at the strap ends on the die edges
signoff/lpa_top.sources.toml: build/lpa_top/pnr/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

# Pin order of each level for the integration notes, from the committed pin plans
.PHONY: pin-order
pin-order: flow/lpa_lane/pin_plan.txt flow/lpa_top/pin_plan.txt scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py flow/lpa_lane/pin_plan.txt doc/lane_pins.rst
	$(PYTHON) scripts/pin_order.py flow/lpa_top/pin_plan.txt doc/top_pins.rst

# Layout flow against CI's bar: slack, router DRC and antennas, unless pending
flow-gate:
	$(PYTHON) scripts/flow_gate.py lpa_lane lpa_top

# The gate must fail on a report with negative slack and a DRC marker
flow-gate-selftest:
	! $(PYTHON) scripts/flow_gate.py lpa_lane --build tests/cases/flow_gate/bad --pending /dev/null

# Mode constraints for the hand-off, with the project's own pieces written in line and each top mode's
# second files, as the sign-off configuration lists them, after it
INLINE_SDC := function put(file, line, words) { \
	  while ((getline line < file) > 0) { \
	    if (line ~ /^source constraints\//) { split(line, words, " "); put(words[2]) } else print line \
	  } \
	  close(file) \
	} \
	BEGIN { put(ARGV[1]); exit }

# Hand-off views of both levels, from the last signed-off layout: GDS, abstracts, timing models, netlists,
# parasitics, constraints and the sign-off reports, each read back once, with a manifest. Nothing here
# rebuilds a stage. The manifest fails the target where the stages' recorded inputs differ from the
# present sources, unless HANDOFF_ALLOW_STALE=1.
include tools/handoff.mk

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff.work
HANDOFF_CHECKS := build/checks/signoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_PAIRS := fast:ff_n40C_1v95 typical:tt_025C_1v80 slow:ss_100C_1v60
HANDOFF_ALLOW_STALE ?=
# HANDOFF_SIGNOFF holds a link for each level to the sign-off run of its final layout, under the level's name
HANDOFF_SIGNOFF := build/handoff.runs
HANDOFF_TOP_RUN := build/signoff/lpa_top
HANDOFF_LANE_RUN := build/signoff/lpa_lane
HANDOFF_TOP_GDS := build/lpa_top/final.gds
TOP_STAGE := $(FINAL_STAGE)
TOP_STAGE_DB := build/lpa_top/pnr/$(TOP_STAGE).odb
TOP_STAGE_INPUTS := build/lpa_top/pnr/$(TOP_STAGE).inputs
HANDOFF_TOP_MODES := func shift capture mbist
HANDOFF_MODE_FILES := lpa_lane.func lpa_lane.shift $(addprefix lpa_top.,$(HANDOFF_TOP_MODES))

# $(1) constraints in line, $(2) level, $(3) mode, $(4) corner, $(5) output, $(6) options. The reference pins come
# from sign-off's own record of the constraints as it read them for that mode and corner.
handoff_plain = $(PYTHON) flow/handoff/plain_sdc.py $(1) --corner $(4) \
	--effective $(HANDOFF_SIGNOFF)/$(2)/timing/$(3)/$(4)/effective.sdc --title "$(2), $(3) mode at $(4)" $(6) -o $(5)
# $(1) level, $(2) mode, $(3) corner
handoff_references = clock references of $(call handoff_run,$(1)) for $(2) at $(3)

# Second files of the mode that $$file names, for the origins
handoff_extras = case $$file in (lpa_top.func|lpa_top.mbist) echo " with scan_hops.sdc and macro_pins.sdc";; \
	(lpa_top.shift|lpa_top.capture) echo " with macro_pins.sdc";; esac

# $(1) source, $(2) name in the hand-off, $(3) what made it
handoff_copy = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' "$(2)" "$(3)" "$(1)" >> $(HANDOFF_WORK)/origins.txt
handoff_run = sign-off run $(HANDOFF_SIGNOFF)/$(1) of $$(date -r $(HANDOFF_SIGNOFF)/$(1)/report.json '+%Y-%m-%d %H:%M')

.PHONY: handoff-runs
handoff-runs:
	rm -rf $(HANDOFF_SIGNOFF) && mkdir -p $(HANDOFF_SIGNOFF)
	ln -s $$(readlink -f $(HANDOFF_TOP_RUN)) $(HANDOFF_SIGNOFF)/lpa_top
	ln -s $$(readlink -f $(HANDOFF_LANE_RUN)) $(HANDOFF_SIGNOFF)/lpa_lane

handoff: handoff-runs
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	touch $(HANDOFF_WORK)/origins.txt $(HANDOFF_WORK)/readback.txt

# Layout
	$(call handoff_copy,$(HANDOFF_TOP_GDS),lpa_top.gds,flow: streamed from final.def with the lanes and SRAMs merged)
	$(call handoff_copy,build/lpa_lane/final.gds,lpa_lane.gds,flow: streamed from final.def)
	$(call handoff_copy,$(LANE_ABSTRACT)/lpa_lane.lef,lpa_lane.lef,flow: lane abstract from $(LANE_ABSTRACT_STAGE).odb)

# Mode constraints with the project's own files in line, and each top mode's second files after it
	for mode in func shift; do \
	  awk '$(INLINE_SDC)' constraints/lpa_lane.$$mode.sdc > $(HANDOFF_WORK)/lpa_lane.$$mode.sdc || exit 1; \
	done
	for mode in func mbist; do \
	  cat <(awk '$(INLINE_SDC)' constraints/lpa_top.$$mode.sdc) constraints/lpa_top/scan_hops.sdc \
	    constraints/lpa_top/macro_pins.sdc > $(HANDOFF_WORK)/lpa_top.$$mode.sdc || exit 1; \
	done
	for mode in shift capture; do \
	  cat <(awk '$(INLINE_SDC)' constraints/lpa_top.$$mode.sdc) constraints/lpa_top/macro_pins.sdc \
	    > $(HANDOFF_WORK)/lpa_top.$$mode.sdc || exit 1; \
	done

# Plain constraints, one file a mode and corner, with the reference pins that sign-off took for the port budgets
	for file in $(HANDOFF_MODE_FILES); do \
	  level=$${file%%.*}; mode=$${file#*.}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_plain,$(HANDOFF_WORK)/$$file.sdc,$$level,$$mode,$$corner,$(HANDOFF)/$$file.$$corner.sdc) && \
	    printf '%s\t%s\t%s\n' $$file.$$corner.sdc "handoff: in line$$($(handoff_extras)), $(call handoff_references,$$level,$$mode,$$corner)" \
	      constraints/$$file.sdc >> $(HANDOFF_WORK)/origins.txt || exit 1; \
	  done; \
	done

# Timing models, the lane's from its abstract and the top's written here for every mode, each beside its
# constraints without set_driving_cell
	for pair in $(HANDOFF_PAIRS); do \
	  corner=$${pair%:*}; lib=$${pair#*:}; \
	  $(call handoff_copy,$(LANE_ABSTRACT)/lpa_lane_$$lib.lib,lpa_lane_$$lib.lib,flow: lane abstract from $(LANE_ABSTRACT_STAGE).odb) && \
	  $(call handoff_plain,$(LANE_ABSTRACT)/lpa_lane.$$corner.sdc,lpa_lane,func,$$lib,$(HANDOFF)/lpa_lane_$$lib.sdc) && \
	  printf '%s\t%s\t%s\n' lpa_lane_$$lib.sdc "flow: lane abstract constraints, $(call handoff_references,lpa_lane,func,$$lib)" \
	    $(LANE_ABSTRACT)/lpa_lane.$$corner.sdc >> $(HANDOFF_WORK)/origins.txt || exit 1; \
	done
	for mode in $(HANDOFF_TOP_MODES); do \
	  for pair in $(HANDOFF_PAIRS); do \
	    corner=$${pair%:*}; lib=$${pair#*:}; file=lpa_top.$$mode; name=lpa_top_$${mode}_$$lib; \
	    $(call handoff_plain,$(HANDOFF_WORK)/lpa_top.$$mode.sdc,lpa_top,$$mode,$$lib,$(HANDOFF)/$$name.sdc,--no-driving-cell) || exit 1; \
	    printf '%s\t%s\t%s\n' $$name.sdc "handoff: in line$$($(handoff_extras)) without set_driving_cell, $(call handoff_references,lpa_top,$$mode,$$lib)" \
	      constraints/lpa_top.$$mode.sdc >> $(HANDOFF_WORK)/origins.txt; \
	    lef=; if [ $$mode.$$corner = func.slow ]; then lef=$(HANDOFF)/lpa_top.lef; fi; \
	    FLOW_CORNERS=$$corner HANDOFF_LEVEL=lpa_top HANDOFF_MODE=$$mode HANDOFF_STAGE=$(TOP_STAGE) HANDOFF_DB=$(TOP_STAGE_DB) HANDOFF_OUT=$(HANDOFF) \
	      HANDOFF_SDC=$(HANDOFF)/$$name.sdc HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/lpa_top/parasitics/$$lib.spef HANDOFF_LEF=$$lef \
	      $(HANDOFF_MODEL) > $(HANDOFF_WORK)/model.$$name.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model.$$name.log; exit 1; }; \
	    printf '%s\t%s\t%s\n' $$name.lib "handoff: $$mode mode from $(TOP_STAGE).odb with $(call handoff_run,lpa_top) parasitics" \
	      $(TOP_STAGE_DB) >> $(HANDOFF_WORK)/origins.txt; \
	  done; \
	done
	printf '%s\t%s\t%s\n' lpa_top.lef "handoff: from $(TOP_STAGE).odb" $(TOP_STAGE_DB) >> $(HANDOFF_WORK)/origins.txt

# Netlists and parasitics as sign-off exported and extracted them
	for level in $(LEVELS); do \
	  $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/layout/final.v,$$level.v,$(call handoff_run,$$level)) && \
	  $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/layout/final.pg.v,$$level.pg.v,$(call handoff_run,$$level)) || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef,$$level.$$corner.spef,$(call handoff_run,$$level)) || exit 1; \
	  done; \
	done

# Reports: flat timing of each mode, static IR of each rail, power of the workload and the verdict
	for report in $(foreach mode,func shift mbist capture,$(foreach corner,$(CHECK_CORNERS),flat_timing.$(mode).$(corner).rpt)); do \
	  $(call handoff_copy,$(HANDOFF_CHECKS)/$$report,$$report,own checks on the sign-off run's views of $$(date -r $(HANDOFF_CHECKS)/$$report '+%Y-%m-%d %H:%M')) || exit 1; \
	done
	for level in $(LEVELS); do \
	  for rail in VPWR VGND; do \
	    $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/ir/$$rail.log,$$level.ir.$$rail.rpt,$(call handoff_run,$$level)) && \
	    $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/ir/$$rail.voltage.csv,$$level.ir.$$rail.voltage.csv,$(call handoff_run,$$level)) || exit 1; \
	  done; \
	  $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/power/instances.tsv,$$level.power.tsv,$(call handoff_run,$$level)) && \
	  $(call handoff_copy,$(HANDOFF_SIGNOFF)/$$level/report.json,$$level.signoff.json,$(call handoff_run,$$level)) || exit 1; \
	done

# Read-back
	$(PYTHON) flow/handoff/read_gds.py $(HANDOFF)/lpa_top.gds --top lpa_top --block lpa_lane --block $(SRAM) \
	  >> $(HANDOFF_WORK)/readback.txt || echo "FAIL $(HANDOFF)/lpa_top.gds: exit $$?" >> $(HANDOFF_WORK)/readback.txt
	$(PYTHON) flow/handoff/read_gds.py $(HANDOFF)/lpa_lane.gds --top lpa_lane \
	  >> $(HANDOFF_WORK)/readback.txt || echo "FAIL $(HANDOFF)/lpa_lane.gds: exit $$?" >> $(HANDOFF_WORK)/readback.txt
	$(call handoff_session,$(HANDOFF_WORK)/lef.lpa_top.log,HANDOFF_LEVEL=lpa_top HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_SUPPLY_LAYERS="met4 met5",$(HANDOFF_READ_LEF))
	$(call handoff_session,$(HANDOFF_WORK)/lef.lpa_lane.log,HANDOFF_LEVEL=lpa_lane HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_SUPPLY_LAYERS=met4,$(HANDOFF_READ_LEF))
	for level in $(LEVELS); do \
	  $(call handoff_session,$(HANDOFF_WORK)/netlist.$$level.log,HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_NETLIST=$(HANDOFF)/$$level.v HANDOFF_SPEFS="$$(ls $(HANDOFF)/$$level.*.spef)" \
	    HANDOFF_SDCS="$$(ls $(HANDOFF)/$$level.*.sdc $(HANDOFF)/$${level}_*.sdc)",$(HANDOFF_READ_NETLIST)); \
	  $(call handoff_session,$(HANDOFF_WORK)/netlist.$$level.pg.log,HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_NETLIST=$(HANDOFF)/$$level.pg.v HANDOFF_SPEFS= HANDOFF_SDCS=,$(HANDOFF_READ_NETLIST)); \
	  for lib in $$(ls $(HANDOFF)/$${level}_*.lib); do \
	    name=$$(basename $$lib .lib); \
	    $(call handoff_session,$(HANDOFF_WORK)/liberty.$$name.log,HANDOFF_LEVEL=$$level HANDOFF_LIB=$$lib \
	      HANDOFF_NETLIST=$(HANDOFF)/$$level.v HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper.$$name.v,$(HANDOFF_READ_LIBERTY)); \
	  done; \
	done
	$(call handoff_copy,$(HANDOFF_WORK)/readback.txt,readback.txt,handoff: read-back of every view)

# Manifest, which fails on a view that did not read back
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --origins $(HANDOFF_WORK)/origins.txt \
	  --readback $(HANDOFF)/readback.txt \
	  --signoff $(HANDOFF_SIGNOFF)/lpa_top/report.json --signoff $(HANDOFF_SIGNOFF)/lpa_lane/report.json \
	  --level lpa_top=$(TOP_STAGE_INPUTS) --level lpa_lane=$(LANE_ABSTRACT)/lpa_lane.inputs \
	  $(if $(HANDOFF_ALLOW_STALE),--allow-stale) -o $(HANDOFF)/manifest.csv

# The read-back must refuse a constraint file that still sources the sign-off command's SDC library, as the
# lane's functional constraints did in line at release 1.0, and read the plain file of the same mode
HANDOFF_SELFTEST := build/handoff.selftest
HANDOFF_SOURCED := ^FAIL $(HANDOFF_SELFTEST)/lpa_lane.func.sdc: another file is sourced or named, first at line [0-9]*: source /

.PHONY: handoff-selftest
handoff-selftest: handoff-runs
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	awk '$(INLINE_SDC)' constraints/lpa_lane.func.sdc > $(HANDOFF_SELFTEST)/lpa_lane.func.sdc
	$(call handoff_plain,$(HANDOFF_SELFTEST)/lpa_lane.func.sdc,lpa_lane,func,ss_100C_1v60,$(HANDOFF_SELFTEST)/lpa_lane.func.ss_100C_1v60.sdc)
	HANDOFF_LEVEL=lpa_lane HANDOFF_DIR=$(HANDOFF_SELFTEST) HANDOFF_NETLIST=$(HANDOFF_SIGNOFF)/lpa_lane/layout/final.v \
	  HANDOFF_SPEFS= HANDOFF_SDCS=$(HANDOFF_SELFTEST)/lpa_lane.func.ss_100C_1v60.sdc $(HANDOFF_READ_NETLIST) \
	  > $(HANDOFF_SELFTEST)/plain.log 2>&1 || { tail -20 $(HANDOFF_SELFTEST)/plain.log; echo "handoff-selftest: the plain file did not read"; exit 1; }
	@grep '^READ ' $(HANDOFF_SELFTEST)/plain.log
	@if HANDOFF_LEVEL=lpa_lane HANDOFF_DIR=$(HANDOFF_SELFTEST) HANDOFF_NETLIST=$(HANDOFF_SIGNOFF)/lpa_lane/layout/final.v \
	  HANDOFF_SPEFS= HANDOFF_SDCS=$(HANDOFF_SELFTEST)/lpa_lane.func.sdc $(HANDOFF_READ_NETLIST) \
	  > $(HANDOFF_SELFTEST)/sourced.log 2>&1; then echo "handoff-selftest: the read-back passed a file that sources another"; exit 1; fi
	@grep -e '$(HANDOFF_SOURCED)' $(HANDOFF_SELFTEST)/sourced.log \
	  || { echo "handoff-selftest: no line '$(HANDOFF_SOURCED)'"; exit 1; }
	@echo "handoff-selftest: the read-back failed on the file that sources the library, as it must"
