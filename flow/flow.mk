# Layout flow: one target for each stage and level, each stage starting from the database of the one before.
# A stage is redone when the content of its inputs changes. Its .inputs file holds their hashes and is
# rewritten only when they differ, so make's dates follow content.

include tools/pnr.mk
-include flow/scan.mk

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PYTHON ?= python3

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_COMMON := $(wildcard flow/common/*.tcl)

LANE_NETLIST ?= build/lpa_lane/synth/lpa_lane.v
LANE_SDC ?= constraints/lpa_lane.func.sdc
TOP_NETLIST ?= build/lpa_top/synth/lpa_top.v
TOP_SDC ?= constraints/lpa_top.flow.sdc

# Last stage of each level, whose database gives the final views
FINAL_STAGE ?= antenna

# The top places the lane's abstract, taken from the routed lane, so that the top's tree balances against the
# lane's own clock latency as routed
LANE_ABSTRACT_STAGE ?= antenna
LANE_ABSTRACT := build/lpa_lane/pnr/abstract
LANE_LIBS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(LANE_ABSTRACT)/lpa_lane_$(corner).lib)
TOP_VIEWS := build/lpa_top/pnr/views

lpa_lane_short := lane
lpa_lane_env := FLOW_NETLIST=$(LANE_NETLIST) FLOW_SDC=$(LANE_SDC)
lpa_lane_inputs := $(LANE_NETLIST) $(LANE_SDC) $(wildcard constraints/lpa_lane.*.sdc constraints/lpa_lane/*.sdc constraints/derates.sdc constraints/drive.sdc)
lpa_top_short := top
lpa_top_env := FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC)
lpa_top_inputs := $(TOP_NETLIST) $(TOP_SDC) $(wildcard constraints/lpa_top.*.sdc constraints/lpa_top/*.sdc constraints/derates.sdc constraints/drive.sdc) $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/$(SRAM).lib \
	$(LANE_ABSTRACT)/lpa_lane.lef $(LANE_LIBS)

.PHONY: FORCE

define hash_inputs
	@mkdir -p $(@D)
	@scratch=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$scratch || { rm -f $$scratch; exit 1; }; \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi
endef

# $(1) level, $(2) stage, $(3) the stage before it
define flow_stage
build/$(1)/pnr/$(2).inputs: flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $($(1)_inputs) \
	$(call flow_hooks,$(2)) $(if $(3),build/$(1)/pnr/$(3).odb) FORCE
	$$(hash_inputs)

build/$(1)/pnr/$(2).odb: build/$(1)/pnr/$(2).inputs
	@rm -f $$@
	set -o pipefail; $($(1)_env) $$(PNR) flow/$(1)/$(2).tcl 2>&1 | tee build/$(1)/pnr/$(2).log || { rm -f $$@; exit 1; }

.PHONY: $(2)-$($(1)_short)
$(2)-$($(1)_short): build/$(1)/pnr/$(2).odb
endef

$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),floorplan,)))
$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),scan,floorplan)))
$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),pdn,scan)))
$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),place,pdn)))
$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),cts,place)))
$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),route,cts)))
$(foreach level,lpa_lane lpa_top,$(eval $(call flow_stage,$(level),eco,route)))

# The lane takes its diodes on the routed database. The top repairs on extracted wires first, and its diodes go
# in last, since every rerouted net can break an antenna rule again.
$(eval $(call flow_stage,lpa_lane,antenna,route))
$(eval $(call flow_stage,lpa_top,antenna,eco))

# Antenna check with the views that sign-off reads; the antenna stage adds diodes at the gates it lists
ANTENNA_CHECK = openroad -no_splash -exit flow/antenna_check.tcl
lpa_lane_antenna_lefs :=
# The kit's SRAM view, as sign-off reads it: the run-time copy's gate areas would count in the ratios
lpa_top_antenna_lefs := $(SRAM_KIT)/lef/$(SRAM).lef $(LANE_ABSTRACT)/lpa_lane.lef

build/lpa_lane/pnr/reports/antenna_gates.txt: build/lpa_lane/pnr/route.odb flow/antenna_check.tcl
	ANTENNA_LEFS="$(lpa_lane_antenna_lefs)" ANTENNA_DEF=build/lpa_lane/pnr/route.def ANTENNA_OUT=$@ $(ANTENNA_CHECK)

build/lpa_top/pnr/reports/antenna_gates.txt: build/lpa_top/pnr/eco.odb flow/antenna_check.tcl
	ANTENNA_LEFS="$(lpa_top_antenna_lefs)" ANTENNA_DEF=build/lpa_top/pnr/eco.def ANTENNA_OUT=$@ $(ANTENNA_CHECK)

build/lpa_lane/pnr/antenna.inputs: build/lpa_lane/pnr/reports/antenna_gates.txt
build/lpa_top/pnr/antenna.inputs: build/lpa_top/pnr/reports/antenna_gates.txt

# Nothing may be left over once the diodes are in
.PHONY: antenna-check
antenna-check: build/lpa_lane/pnr/reports/final_antenna.txt build/lpa_top/pnr/reports/final_antenna.txt

build/lpa_lane/pnr/reports/final_antenna.txt build/lpa_top/pnr/reports/final_antenna.txt: \
	build/%/pnr/reports/final_antenna.txt: build/%/pnr/final.def flow/antenna_check.tcl
	ANTENNA_LEFS="$($*_antenna_lefs)" ANTENNA_DEF=$< ANTENNA_OUT=$@ $(ANTENNA_CHECK)
	@if [ -s $@ ]; then echo "antenna: gates over a limit in $<"; cat $@; exit 1; fi

# Lane abstract, one session a corner, slow last because it also writes the LEF
$(LANE_ABSTRACT)/lpa_lane.inputs: flow/lpa_lane/abstract.tcl flow/lpa_lane/setup.tcl $(FLOW_COMMON) $(lpa_lane_inputs) \
	build/lpa_lane/pnr/$(LANE_ABSTRACT_STAGE).odb FORCE
	$(hash_inputs)

$(LANE_ABSTRACT)/lpa_lane.lef: $(LANE_ABSTRACT)/lpa_lane.inputs
	@rm -f $@
	set -o pipefail; for corner in fast typical slow; do \
	  FLOW_CORNERS=$$corner FLOW_ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) $(lpa_lane_env) \
	    $(PNR) flow/lpa_lane/abstract.tcl 2>&1 | tee $(LANE_ABSTRACT)/$$corner.log || exit 1; \
	done

$(LANE_LIBS): $(LANE_ABSTRACT)/lpa_lane.lef ;

.PHONY: abstract-lane
abstract-lane: $(LANE_ABSTRACT)/lpa_lane.lef

# Clock targets of the top, timed flat across the levels, after the tree and on the last stage
build/lpa_top/pnr/reports/%_clock_targets.rpt: build/lpa_top/pnr/%.odb flow/lpa_top/clock_report.tcl flow/lpa_top/clock_targets.tcl
	set -o pipefail; FLOW_REPORT_STAGE=$* $(lpa_top_env) $(PNR) flow/lpa_top/clock_report.tcl 2>&1 | tail -40

.PHONY: clock-check
clock-check: build/lpa_top/pnr/reports/cts_clock_targets.rpt build/lpa_top/pnr/reports/$(FINAL_STAGE)_clock_targets.rpt

# Final views of each level: the DEF of the last stage and the GDS streamed from it
KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
GDS_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS_CELLS := --lef $(KIT_VIEWS)/techlef/sky130_fd_sc_hd__nom.tlef --lef $(KIT_VIEWS)/lef/sky130_fd_sc_hd.lef \
	--lef $(KIT_VIEWS)/lef/sky130_ef_sc_hd.lef --gds $(KIT_VIEWS)/gds/sky130_fd_sc_hd.gds

build/lpa_lane/pnr/final.def build/lpa_top/pnr/final.def: build/%/pnr/final.def: build/%/pnr/$(FINAL_STAGE).odb
	cp build/$*/pnr/$(FINAL_STAGE).def $@

# The top's wires end on the lane's pins, so the lane's GDS draws them as metal too
build/lpa_lane/final.gds: build/lpa_lane/pnr/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@ --map $(GDS_MAP) $(GDS_CELLS) --pin-copy

build/lpa_top/final.gds: build/lpa_top/pnr/final.def flow/gds.py build/lpa_lane/final.gds
	$(PYTHON) flow/gds.py $< $@ --map $(GDS_MAP) $(GDS_CELLS) \
	  --lef $(TOP_VIEWS)/$(SRAM).lef --lef $(LANE_ABSTRACT)/lpa_lane.lef \
	  --gds $(SRAM_KIT)/gds/$(SRAM).gds --gds build/lpa_lane/final.gds --block $(SRAM) --block lpa_lane

.PHONY: final-lane final-top
final-lane: build/lpa_lane/pnr/final.def build/lpa_lane/final.gds abstract-lane
final-top: build/lpa_top/pnr/final.def build/lpa_top/final.gds

# Run-time copies of the SRAM views
# Repair stops on the SRAM's 0.04 ns slew limit at its address and mask pins, which no cell meets, so the copy
# drops it; the SDC sets a limit of its own. The LEF states no antenna values, so the copy gives every input a
# gate area and the router protects the nets into it.
$(TOP_VIEWS)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TOP_VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { sub(/DIRECTION INPUT ;.*/, "ANTENNAGATEAREA 0.06 ;"); print }' $< > $@

# Pictures
build/lpa_lane/pnr/%.png: build/lpa_lane/pnr/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/lpa_lane/pnr/$*.def PICTURE_LEFS= PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/picture.tcl

build/lpa_top/pnr/%.png: build/lpa_top/pnr/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/lpa_top/pnr/$*.def \
	  PICTURE_LEFS="$(TOP_VIEWS)/$(SRAM).lef $(LANE_ABSTRACT)/lpa_lane.lef" PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/picture.tcl

.PHONY: picture-lane picture-top
picture-lane: build/lpa_lane/pnr/place.png build/lpa_lane/pnr/route.png
picture-top: build/lpa_top/pnr/place.png build/lpa_top/pnr/route.png

# Floorplan and scan targets on the placed levels
TOP_CHECK_VIEWS := --sram-lef $(TOP_VIEWS)/$(SRAM).lef --lane-lef $(LANE_ABSTRACT)/lpa_lane.lef

# Each level's pins are placed at the floorplan from its pin plan, which the check reads too
build/lpa_lane/pnr/floorplan.inputs: flow/lpa_lane/pin_plan.txt
build/lpa_top/pnr/floorplan.inputs: flow/lpa_top/pin_plan.txt

.PHONY: floorplan-check floorplan-check-selftest floorplan-pins-selftest floorplan-spares-selftest
floorplan-check: build/lpa_lane/pnr/place.odb build/lpa_top/pnr/place.odb build/lpa_lane/pnr/final.def \
	build/lpa_top/pnr/final.def
	$(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/place.def
	$(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/final.def
	$(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/place.def $(TOP_CHECK_VIEWS)
	$(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/final.def $(TOP_CHECK_VIEWS)

# The check must fail on a copy of the top in which one macro of stack 0 is mirrored. The pin and spare
# self-tests run with it.
floorplan-check-selftest: build/lpa_top/pnr/place.odb floorplan-pins-selftest floorplan-spares-selftest
	@mkdir -p build/lpa_top/pnr/selftest
	sed '/^ *- u_stack0\.u_mem_surf\.u_sram\.u_macro $(SRAM) /s/) N ;/) FN ;/' build/lpa_top/pnr/place.def \
	  > build/lpa_top/pnr/selftest/place.def
	@if $(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/selftest/place.def $(TOP_CHECK_VIEWS) \
	  > build/lpa_top/pnr/selftest/check.log; then \
	  echo "floorplan check passed an altered DEF"; exit 1; fi
	grep '^FAIL u_stack0.u_mem_surf.u_sram.u_macro orientation' build/lpa_top/pnr/selftest/check.log

# The check must pass each level's floorplan and fail a copy in which one pin is moved along its edge: the
# lane's clock by ten tracks and one bit of the top's surface slice above lane 1 by two
MOVE_PIN = awk -v pin="$(1)" -v step=$(2) '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	pins && $$1 == "-" && $$2 == pin { moving = 1 } moving && $$2 ~ /^(PLACED|FIXED)$$/ { $$4 += step; moving = 0 } \
	{ print }'

floorplan-pins-selftest: build/lpa_lane/pnr/floorplan.odb build/lpa_top/pnr/floorplan.odb
	@mkdir -p build/lpa_lane/pnr/selftest build/lpa_top/pnr/selftest
	$(call MOVE_PIN,clk,4600) build/lpa_lane/pnr/floorplan.def > build/lpa_lane/pnr/selftest/floorplan.def
	$(call MOVE_PIN,surf_data[40],-920) build/lpa_top/pnr/floorplan.def > build/lpa_top/pnr/selftest/floorplan.def
	$(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/floorplan.def > build/lpa_lane/pnr/selftest/plan.log || true
	$(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/floorplan.def $(TOP_CHECK_VIEWS) \
	  > build/lpa_top/pnr/selftest/plan.log || true
	grep '^PASS pin plan' build/lpa_lane/pnr/selftest/plan.log
	grep '^PASS pin plan' build/lpa_top/pnr/selftest/plan.log
	@if $(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/selftest/floorplan.def \
	  > build/lpa_lane/pnr/selftest/moved.log; then \
	  echo "floorplan check passed a lane DEF with a moved pin"; exit 1; fi
	@if $(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/selftest/floorplan.def $(TOP_CHECK_VIEWS) \
	  > build/lpa_top/pnr/selftest/moved.log; then \
	  echo "floorplan check passed a top DEF with a moved pin"; exit 1; fi
	grep '^FAIL pin clk: north met2 at' build/lpa_lane/pnr/selftest/moved.log
	grep '^FAIL pin surf_data\[40\]: north met2 at' build/lpa_top/pnr/selftest/moved.log

# The check must fail a copy of the routed lane in which one spare gate input is taken off its tie net, and a
# copy of the placed top in which cluster 00 is moved into the channel between u_lane0 and u_lane1 (15 um west
# of u_lane1, 600 um above its foot). It must pass the same checks on the unaltered DEFs.
MOVE_CLUSTER = awk -v cluster=$(1) 'FNR == NR { if ($$1 == "UNITS") scale = $$4; \
	if ($$1 == "-" && $$2 == "u_lane1") { x = $$7 - 15 * scale; y = $$8 + 600 * scale } next } \
	$$1 == "-" && index($$2, cluster "_") == 1 && $$5 ~ /^(PLACED|FIXED)$$/ { $$7 = x; $$8 = y } { print }' $(2) $(2)

floorplan-spares-selftest: build/lpa_lane/pnr/final.def build/lpa_top/pnr/place.odb
	@mkdir -p build/lpa_lane/pnr/selftest build/lpa_top/pnr/selftest
	sed 's/ *( spare00_inv_0 A )//' build/lpa_lane/pnr/final.def > build/lpa_lane/pnr/selftest/untied.def
	$(call MOVE_CLUSTER,spare00,build/lpa_top/pnr/place.def) > build/lpa_top/pnr/selftest/channel.def
	@if $(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/selftest/untied.def \
	  > build/lpa_lane/pnr/selftest/untied.log; then \
	  echo "floorplan check passed a lane DEF with an untied spare input"; exit 1; fi
	@if $(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/selftest/channel.def $(TOP_CHECK_VIEWS) \
	  > build/lpa_top/pnr/selftest/channel.log; then \
	  echo "floorplan check passed a top DEF with a spare cluster in a channel"; exit 1; fi
	grep '^FAIL spare gate inputs: spare00_inv_0 A on no net' build/lpa_lane/pnr/selftest/untied.log
	grep '^FAIL spare channels: spare00 has [0-9]* cells in u_lane0-u_lane1' build/lpa_top/pnr/selftest/channel.log
	$(PYTHON) flow/check_floorplan.py build/lpa_lane/pnr/final.def > build/lpa_lane/pnr/selftest/spares.log || true
	$(PYTHON) flow/check_floorplan.py build/lpa_top/pnr/place.def $(TOP_CHECK_VIEWS) \
	  > build/lpa_top/pnr/selftest/spares.log || true
	grep '^PASS spare gate inputs' build/lpa_lane/pnr/selftest/spares.log
	grep '^PASS spare channels' build/lpa_top/pnr/selftest/spares.log
