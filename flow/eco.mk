# Release 1.2: the tile drop counts, added to release 1.1's final top as an ECO stage of its own
# The stage starts from the last stage of release 1.1's top and adds lpa_tile_drops as synthesized alone. It is
# redone when the content of its inputs changes, as every layout stage is.

ECO_PNR := build/lpa_top_eco/pnr
ECO_START_DB := build/lpa_top/pnr/$(FINAL_STAGE).odb
ECO_MODULE_NETLIST := build/lpa_top_eco/synth/lpa_tile_drops.v

# Cells of the module as a list for the stage's script
$(ECO_PNR)/tile_drops.tcl: $(ECO_MODULE_NETLIST) flow/eco/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/netlist.py $< --module lpa_tile_drops -o $@

$(ECO_PNR)/tiles.inputs: flow/eco/tiles.tcl flow/eco/wiring.tcl flow/eco/pin_access.tcl flow/eco/held_route.tcl flow/eco/splice.py flow/lpa_top/setup.tcl flow/lpa_top/clock_targets.tcl flow/antenna_check.tcl \
	$(FLOW_COMMON) $(lpa_top_inputs) $(call flow_hooks,eco) $(ECO_START_DB) $(SCAN_TOP_CHAINS) $(ECO_PNR)/tile_drops.tcl FORCE
	$(hash_inputs)

$(ECO_PNR)/tiles.odb: $(ECO_PNR)/tiles.inputs
	@rm -f $@
	set -o pipefail; ECO_START=$(ECO_START_DB) ECO_CELLS=$(ECO_PNR)/tile_drops.tcl ECO_ROUTE_SESSION="$(PNR)" $(lpa_top_env) \
	  $(PNR) flow/eco/tiles.tcl 2>&1 | tee $(ECO_PNR)/tiles.log || { rm -f $@; exit 1; }

$(ECO_PNR)/scan_chains.tsv: $(ECO_PNR)/tiles.odb ;

# Final views of the ECO'd top
$(ECO_PNR)/final.def: $(ECO_PNR)/tiles.odb
	cp $(ECO_PNR)/tiles.def $@

build/lpa_top_eco/final.gds: $(ECO_PNR)/final.def flow/gds.py build/lpa_lane/final.gds
	$(PYTHON) flow/gds.py $< $@ --map $(GDS_MAP) $(GDS_CELLS) \
	  --lef $(TOP_VIEWS)/$(SRAM).lef --lef $(LANE_ABSTRACT)/lpa_lane.lef \
	  --gds $(SRAM_KIT)/gds/$(SRAM).gds --gds build/lpa_lane/final.gds --block $(SRAM) --block lpa_lane

# Nets whose wiring differs from release 1.1's final top, by class, for the ECO's record (sign-off counts the
# nets rerouted for its goal on its own)
$(ECO_PNR)/reports/tiles_rerouted.rpt: $(ECO_PNR)/final.def build/lpa_top/pnr/final.def flow/eco/rerouted.py
	$(PYTHON) flow/eco/rerouted.py build/lpa_top/pnr/final.def $(ECO_PNR)/final.def \
	  --access $(ECO_PNR)/reports/tiles_access.rpt -o $@

$(ECO_PNR)/tiles.png: $(ECO_PNR)/tiles.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/tiles.def \
	  PICTURE_LEFS="$(TOP_VIEWS)/$(SRAM).lef $(LANE_ABSTRACT)/lpa_lane.lef" PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/picture.tcl

.PHONY: eco-top picture-eco
eco-top: $(ECO_PNR)/final.def build/lpa_top_eco/final.gds $(ECO_PNR)/reports/tiles_rerouted.rpt
picture-eco: $(ECO_PNR)/tiles.png
