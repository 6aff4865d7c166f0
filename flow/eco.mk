# Release 1.3.1: STATUS.DROPPED made from spare cells of release 1.3's final top, in met1 to met3 alone
# Each step is redone when the content of its inputs changes, as every layout stage is. The stage starts only
# once the rebuilt base matches release 1.3's released layouts.

ECO_PNR := build/lpa_top_eco/pnr
ECO_BASE_DIGESTS := eco/release_1.3.sha256
ECO_START_DEF := build/lpa_top/pnr/final.def
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_BASE_LAYOUTS := $(shell sed -n 's/^[0-9a-f]\{64\}  //p' $(ECO_BASE_DIGESTS))
ECO_SESSION_INPUTS := flow/lpa_top/setup.tcl $(FLOW_COMMON) $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/$(SRAM).lib \
	$(LANE_ABSTRACT)/lpa_lane.lef $(wildcard $(LANE_ABSTRACT)/lpa_lane_*.lib) $(TOP_SDC)

# Base check
$(ECO_PNR)/base.txt: $(ECO_BASE_DIGESTS) $(ECO_BASE_LAYOUTS) flow/eco/check_base.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/check_base.py $(ECO_BASE_DIGESTS) > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# The check must stop the stage on a start DEF with one coordinate changed
.PHONY: eco-base-selftest
eco-base-selftest: $(ECO_BASE_LAYOUTS)
	@rm -rf $(ECO_PNR)/base_selftest && mkdir -p $(ECO_PNR)/base_selftest/build/lpa_top/pnr $(ECO_PNR)/base_selftest/build/lpa_lane/pnr
	cp build/lpa_top/final.gds $(ECO_PNR)/base_selftest/build/lpa_top/
	cp build/lpa_lane/final.gds $(ECO_PNR)/base_selftest/build/lpa_lane/
	cp build/lpa_lane/pnr/final.def $(ECO_PNR)/base_selftest/build/lpa_lane/pnr/
	sed '0,/^    - spare11_flop_reset sky130_fd_sc_hd__sdfrtp_1 + PLACED ( \([0-9]*\) /s//    - spare11_flop_reset sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1\1 /' \
	  $(ECO_START_DEF) > $(ECO_PNR)/base_selftest/build/lpa_top/pnr/final.def
	! cmp -s $(ECO_START_DEF) $(ECO_PNR)/base_selftest/build/lpa_top/pnr/final.def
	! $(PYTHON) flow/eco/check_base.py $(ECO_BASE_DIGESTS) --root $(ECO_PNR)/base_selftest > $(ECO_PNR)/base_selftest/check.log 2>&1
	grep -x 'base: build/lpa_top/pnr/final.def is [0-9a-f]*, release 1.3 has 95adeba6d54b' $(ECO_PNR)/base_selftest/check.log

# Netlist of the start, and the edit list
$(ECO_PNR)/start.inputs: $(ECO_PNR)/base.txt flow/eco/dump.tcl $(ECO_SESSION_INPUTS) FORCE
	$(hash_inputs)

$(ECO_PNR)/start.dump: $(ECO_PNR)/start.inputs
	set -o pipefail; ECO_START_DEF=$(ECO_START_DEF) ECO_DUMP=$@.part $(PNR) flow/eco/dump.tcl > $(ECO_PNR)/dump.log 2>&1 \
	  || { tail -5 $(ECO_PNR)/dump.log; rm -f $@.part; exit 1; }
	@mv $@.part $@

$(ECO_PNR)/plan.inputs: $(ECO_PNR)/start.dump flow/eco/plan.py FORCE
	$(hash_inputs)

$(ECO_PNR)/edits.tsv: $(ECO_PNR)/plan.inputs
	set -o pipefail; $(PYTHON) flow/eco/plan.py $(ECO_PNR)/start.dump --liberty $(ECO_LIBERTY) \
	  --edits $@.part --nets $(ECO_PNR)/nets.tsv 2>&1 | tee $(ECO_PNR)/plan.log
	@mv $@.part $@

$(ECO_PNR)/nets.tsv: $(ECO_PNR)/edits.tsv ;

# Edits on the database, with the patched netlist and the new paths' estimate
$(ECO_PNR)/edit.inputs: $(ECO_PNR)/edits.tsv $(ECO_PNR)/nets.tsv flow/eco/edit.tcl $(ECO_SESSION_INPUTS) FORCE
	$(hash_inputs)

$(ECO_PNR)/patched.def: $(ECO_PNR)/edit.inputs
	@rm -f $@
	set -o pipefail; ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(ECO_PNR)/edits.tsv ECO_NETS=$(ECO_PNR)/nets.tsv \
	  ECO_PATCHED_DEF=$@ ECO_PATCHED_NETLIST=$(ECO_PNR)/patched.v ECO_ESTIMATE=$(ECO_PNR)/estimate.tsv \
	  $(PNR) flow/eco/edit.tcl > $(ECO_PNR)/edit.log 2>&1 || { tail -5 $(ECO_PNR)/edit.log; rm -f $@; exit 1; }
	@grep '^edit:' $(ECO_PNR)/edit.log

# Held route of the changed nets
$(ECO_PNR)/route.inputs: $(ECO_PNR)/patched.def flow/eco/held_route.tcl $(ECO_SESSION_INPUTS) $(call flow_hooks,held_route) FORCE
	$(hash_inputs)

$(ECO_PNR)/routed.def: $(ECO_PNR)/route.inputs
	@rm -f $@
	set -o pipefail; HELD_DEF=$(ECO_PNR)/patched.def HELD_NETS=$(ECO_PNR)/nets.tsv HELD_EDITS=$(ECO_PNR)/edits.tsv \
	  HELD_CONGESTION=$(ECO_PNR)/held_congestion.rpt HELD_DRC=$(ECO_PNR)/held_drc.rpt HELD_OUT=$@ \
	  HELD_BRANCHES=$(ECO_PNR)/branches.tsv $(PNR) flow/eco/held_route.tcl > $(ECO_PNR)/held.log 2>&1 \
	  || { grep '^held route\|ERROR' $(ECO_PNR)/held.log | tail -5; rm -f $@; exit 1; }
	@grep '^held route' $(ECO_PNR)/held.log

# Final views of the ECO'd top
$(ECO_PNR)/final.def: $(ECO_PNR)/routed.def $(ECO_PNR)/patched.def flow/eco/splice.py
	$(PYTHON) flow/eco/splice.py $(ECO_PNR)/patched.def $(ECO_PNR)/routed.def $(ECO_PNR)/nets.tsv \
	  $(ECO_PNR)/branches.tsv $@.part
	@mv $@.part $@

$(ECO_PNR)/final.odb: $(ECO_PNR)/final.def flow/eco/database.tcl
	@rm -f $@
	set -o pipefail; ECO_FINAL_DEF=$< ECO_FINAL_DB=$@ $(PNR) flow/eco/database.tcl > $(ECO_PNR)/database.log 2>&1 \
	  || { tail -5 $(ECO_PNR)/database.log; rm -f $@; exit 1; }

build/lpa_top_eco/final.gds: $(ECO_PNR)/final.def flow/gds.py build/lpa_lane/final.gds
	$(PYTHON) flow/gds.py $< $@ --map $(GDS_MAP) $(GDS_CELLS) \
	  --lef $(TOP_VIEWS)/$(SRAM).lef --lef $(LANE_ABSTRACT)/lpa_lane.lef \
	  --gds $(SRAM_KIT)/gds/$(SRAM).gds --gds build/lpa_lane/final.gds --block $(SRAM) --block lpa_lane

# Which nets and layers the ECO changed, against release 1.3's final top
$(ECO_PNR)/reports/changes.rpt: $(ECO_PNR)/final.def $(ECO_START_DEF) flow/eco/changes.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/changes.py $(ECO_START_DEF) $(ECO_PNR)/final.def -o $@
	@cat $@

# The wires that the change added (by layer) and removed (grey), with the spares that it took up
$(ECO_PNR)/changes.png: $(ECO_PNR)/final.def $(ECO_START_DEF) flow/eco/picture_changes.py flow/eco/changes.py
	cd flow/eco && $(PYTHON) picture_changes.py $(abspath $(ECO_START_DEF)) $(abspath $(ECO_PNR)/final.def) -o $(abspath $@)

$(ECO_PNR)/final.png: $(ECO_PNR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< \
	  PICTURE_LEFS="$(TOP_VIEWS)/$(SRAM).lef $(LANE_ABSTRACT)/lpa_lane.lef" PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/picture.tcl

.PHONY: eco-top eco-changes picture-eco
eco-top: $(ECO_PNR)/final.def $(ECO_PNR)/final.odb build/lpa_top_eco/final.gds
eco-changes: $(ECO_PNR)/reports/changes.rpt
picture-eco: $(ECO_PNR)/final.png $(ECO_PNR)/changes.png

# Checks on the ECO'd top
# The project's checks read the ECO'd top's sign-off run, with the lane's own; the floorplan check reads its
# final DEF and reports the spares that the change took up; the scan check and the shift simulation run
# through every chain of the ECO'd netlist, whose chain order is release 1.3's.
ECO_CHECK_VARS := CHECK_STAGE=signoff CHECK_VIEWS=build/checks/eco_signoff CHECK_RUN_lpa_top=build/signoff/lpa_top_eco
ECO_CHECK_TARGETS := check-views flat-timing clock-tree sram-paths checks checks-selftest

.PHONY: $(addsuffix -eco,$(ECO_CHECK_TARGETS)) floorplan-check-eco floorplan-spares-eco-selftest
$(addsuffix -eco,$(ECO_CHECK_TARGETS)): %-eco:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

floorplan-check-eco: $(ECO_PNR)/final.def build/lpa_lane/pnr/final.def
	$(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/final.def
	$(PYTHON) flow/check_floorplan.py $(ECO_PNR)/final.def $(TOP_CHECK_VIEWS)

# The check must fail on a copy of the ECO'd top in which one input of a used spare, the first that the edit
# list names, is back on its cluster's tie net
ECO_RETIED = $(shell awk -F'\t' '$$1 ~ /^spare[0-9]+_(nor2|nand2|inv)_[0-9]$$/ { print $$1, $$2, $$3; exit }' $(ECO_PNR)/edits.tsv)

floorplan-spares-eco-selftest: $(ECO_PNR)/final.def $(ECO_PNR)/edits.tsv
	@mkdir -p $(ECO_PNR)/selftest
	@test -n "$(word 3,$(ECO_RETIED))" || { echo "no spare gate input in the edit list"; exit 1; }
	awk -v cell=$(word 1,$(ECO_RETIED)) -v pin=$(word 2,$(ECO_RETIED)) -v tie=$(word 3,$(ECO_RETIED)) \
	  '$$1 == "-" { net = $$2 } \
	  { line = $$0; pair = "( " cell " " pin " )"; \
	    if (net != tie) { at = index(line, " " pair); if (at) line = substr(line, 1, at - 1) substr(line, at + length(pair) + 1) } \
	    else if ($$1 == "-") sub(/ LO \)/, " LO ) " pair, line); \
	    print line }' \
	  $(ECO_PNR)/final.def > $(ECO_PNR)/selftest/retied.def
	grep -q '^ *- $(word 3,$(ECO_RETIED)) .*( $(word 1,$(ECO_RETIED)) $(word 2,$(ECO_RETIED)) )' $(ECO_PNR)/selftest/retied.def
	@if $(PYTHON) flow/check_floorplan.py $(ECO_PNR)/selftest/retied.def $(TOP_CHECK_VIEWS) \
	  > $(ECO_PNR)/selftest/retied.log; then echo "floorplan check passed a used spare on its tie net"; exit 1; fi
	grep '^FAIL spare gate inputs' $(ECO_PNR)/selftest/retied.log

ECO_SCAN_VARS := SCAN_DIR=build/scan/eco SCAN_TOP_DB=$(ECO_PNR)/final.odb SCAN_TOP_DEF=$(ECO_PNR)/final.def \
	SCAN_LANE_DB=build/lpa_lane/pnr/$(FINAL_STAGE).odb SCAN_LANE_DEF=build/lpa_lane/pnr/$(FINAL_STAGE).def \
	SCAN_SHIFT_CHAINS=build/lpa_top/pnr/scan_chains.tsv
ECO_SCAN_TARGETS := scan-check scan-check-selftest scan-shift scan-shift-selftest

.PHONY: $(addsuffix -eco,$(ECO_SCAN_TARGETS))
$(addsuffix -eco,$(ECO_SCAN_TARGETS)): %-eco: $(ECO_PNR)/final.def $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory $* $(ECO_SCAN_VARS)

# Masks: the change may redraw mcon, met1, via, met2, via2 and met3 alone; every other layer of the top's GDS,
# the base layers and li1 included, must merge to the same shapes as release 1.3's
ECO_MASK_LAYERS := 67/44 68/20 68/44 69/20 69/44 70/20

$(ECO_PNR)/reports/masks.txt: build/lpa_top/final.gds build/lpa_top_eco/final.gds flow/eco/mask_diff.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/mask_diff.py build/lpa_top/final.gds build/lpa_top_eco/final.gds \
	  $(addprefix --allow ,$(ECO_MASK_LAYERS)) -o $@.part
	@mv $@.part $@

# The comparison must fail on a copy of release 1.3's GDS with one met4 box added at the top
.PHONY: eco-masks eco-masks-selftest
eco-masks: $(ECO_PNR)/reports/masks.txt

eco-masks-selftest: build/lpa_top/final.gds flow/eco/mask_diff.py
	@mkdir -p $(ECO_PNR)/selftest
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(71, 20)).insert(db.Box(100000, 100000, 102000, 102000)); layout.write(sys.argv[2])' \
	  build/lpa_top/final.gds $(ECO_PNR)/selftest/met4_box.gds
	! $(PYTHON) flow/eco/mask_diff.py build/lpa_top/final.gds $(ECO_PNR)/selftest/met4_box.gds --layers 71/20 \
	  $(addprefix --allow ,$(ECO_MASK_LAYERS)) -o $(ECO_PNR)/selftest/met4_box.txt
	grep -P '^71/20\tCHANGED\t1 pieces\t4.000 um2$$' $(ECO_PNR)/selftest/met4_box.txt

# New paths of the change on the sign-off run's netlists and parasitics, setup and hold at each corner
.PHONY: eco-paths
eco-paths:
	$(MAKE) --no-print-directory check-views $(ECO_CHECK_VARS)
	@status=0; for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  ECO_EDITS=$(ECO_PNR)/edits.tsv CHECK_VIEWS=build/checks/eco_signoff CHECK_STAGE=signoff CHECK_CORNER=$$corner \
	    $(PNR) checks/eco_paths.tcl 2>&1 | tee build/checks/eco_signoff/eco_paths.$$corner.log | grep '^PASS\|^FAIL'; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status
