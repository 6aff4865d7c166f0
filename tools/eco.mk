# Synthesis and equivalence of release 1.2's patched top, and of lpa_tile_drops alone for the ECO stage
# The sources are the patched copies in build/eco/src (eco/eco.mk).

ECO_SYNTH := build/lpa_top_eco/synth
ECO_EQUIV := build/eco/equiv
ECO_TOP_RTL := $(filter-out $(addprefix build/eco/src/,$(LANE_ONLY_RTL)),$(call design_files,eco/lpa_top_eco.json))
ECO_DROPS_RTL := $(addprefix build/eco/src/rtl/,lpa_pkg.sv lpa_clock_gate.sv lpa_tile_drops.sv)

.PHONY: synth-top-eco synth-tile-drops equiv-top-eco equiv-tile-drops

# Synthesis
# The patched top is synthesized exactly as release 1.1's top. lpa_tile_drops takes the same script, so the
# same libraries, kept clock gates and kept registers, with constraints of its own on the top's clocks. Its
# reports go to a folder of their own and its netlist is copied beside the top's.
$(eval $(call synthesis_in,lpa_top,$(ECO_TOP_RTL),$(LANE_VIEW_LIB),$(ECO_SYNTH),constraints/lpa_top.func.sdc))
$(eval $(call synthesis_in,lpa_tile_drops,$(ECO_DROPS_RTL),,$(ECO_SYNTH)/lpa_tile_drops,constraints/lpa_tile_drops.sdc))

$(ECO_SYNTH)/lpa_tile_drops.v: $(ECO_SYNTH)/lpa_tile_drops/lpa_tile_drops.v
	cp $< $@
	@grep -h '\[FLOW-040\]' $(ECO_SYNTH)/lpa_tile_drops/synth.log | tail -1

synth-top-eco: $(ECO_SYNTH)/lpa_top.v
synth-tile-drops: $(ECO_SYNTH)/lpa_tile_drops.v

# Equivalence with the patched RTL, scan held off
# lpa_tile_drops runs on clk alone with rst_n and scan_en like the lane, so its job is the lane's with the
# module renamed.
$(ECO_EQUIV)/lpa_tile_drops.yaml: tools/eqcheck/lpa_lane.yaml
	@mkdir -p $(@D)
	sed 's/\blpa_lane\b/lpa_tile_drops/g' $< > $@

$(eval $(call equivalence_in,lpa_top,$(ECO_TOP_RTL),--blackbox lpa_lane,$(ECO_SYNTH),$(ECO_EQUIV)/lpa_top,tools/eqcheck/lpa_top.yaml))
$(eval $(call equivalence_in,lpa_tile_drops,$(ECO_DROPS_RTL),,$(ECO_SYNTH)/lpa_tile_drops,$(ECO_EQUIV)/lpa_tile_drops,$(ECO_EQUIV)/lpa_tile_drops.yaml))

equiv-top-eco: $(ECO_EQUIV)/lpa_top/result.txt
equiv-tile-drops: $(ECO_EQUIV)/lpa_tile_drops/result.txt
