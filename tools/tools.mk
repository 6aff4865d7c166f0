# Synthesis and equivalence recipes for both levels
-include tools/pnr.mk tools/sim.mk

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTH ?= gatesyn
EQUIV ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

KIT := $(PDK_ROOT)/sky130A/libs.ref
CELLS_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELLS_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The lane's files come from its design file. The top reads the lane's port
# list only, since the lane is hardened and placed as a block.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
LANE_RTL := $(call design_files,designs/lpa_lane.json)
LANE_ONLY_RTL := $(filter-out rtl/lpa_pkg.sv rtl/lpa_clock_gate.sv rtl/lpa_lane.sv,$(LANE_RTL))
TOP_RTL := $(filter-out $(LANE_ONLY_RTL),$(call design_files,designs/lpa_top.json))

LANE_SYNTH := build/lpa_lane/synth
TOP_SYNTH := build/lpa_top/synth
LANE_VIEW_LIB := build/lpa_lane/pnr/abstract/lpa_lane_ss_100C_1v60.lib

SYNTH_ENV = SYNTH_CELLS_LIB=$(CELLS_LIB) SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELLS_LEF=$(CELLS_LEF) SYNTH_SRAM_LEF=$(SRAM_LEF) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT)

.PHONY: synth-lane synth-top equiv-lane equiv-top

# Synthesis
# Redone when the content of the script, the RTL or the constraints of the level changes (hash_inputs in the
# layout flow's make file), not their dates.
# $(1) level, $(2) its sources
define synthesis
build/$(1)/synth/$(1).inputs: tools/synth.tcl $(2) \
	constraints/$(1).func.sdc $$(shell awk '/^source constraints\//{print $$$$2}' constraints/$(1).func.sdc) FORCE
	$$(hash_inputs)

build/$(1)/synth/$(1).v: build/$(1)/synth/$(1).inputs
	@rm -rf build/$(1)/synth/stages $$@
	@mkdir -p build/$(1)/synth
	set -o pipefail; $$(SYNTH_ENV) SYNTH_LEVEL=$(1) SYNTH_OUT=build/$(1)/synth SYNTH_RTL="$(2)" \
	  SYNTH_SDC=constraints/$(1).func.sdc SYNTH_LANE_LIB=$$(LANE_VIEW_LIB) \
	  $$(SYNTH) tools/synth.tcl 2>&1 | tee build/$(1)/synth/synth.log
endef

$(eval $(call synthesis,lpa_lane,$(LANE_RTL)))
$(eval $(call synthesis,lpa_top,$(TOP_RTL)))

synth-lane: $(LANE_SYNTH)/lpa_lane.v
synth-top: $(TOP_SYNTH)/lpa_top.v

# Equivalence of each synthesized netlist with its RTL, scan held off
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs copied one level below.
# $(1) level, $(2) its sources, $(3) words for the reference
define equivalence
build/$(1)/equiv/result.txt: build/$(1)/synth/$(1).v tools/eqcheck/$(1).yaml
	@rm -rf build/$(1)/equiv
	@mkdir -p build/$(1)/equiv/in
	$$(SYNTH) ref --top $(1) --lib $$(CELLS_LIB) --lib $$(SRAM_LIB) $(3) --remove-port scan_out \
	  --findings build/$(1)/equiv/in/ref.findings -o build/$(1)/equiv/in/ref.v $(2)
	sed -e '/^module $(1)/,/);/s/\bscan_out\b, *//' -e 's/^\( *\)output\(.*\) scan_out;/\1wire\2 scan_out;/' \
	  build/$(1)/synth/$(1).v > build/$(1)/equiv/in/$(1).v
	cp -r build/$(1)/synth/stages build/$(1)/equiv/in/stages
	sed -e 's|@CELLS_LIB@|$$(CELLS_LIB)|' -e 's|@SRAM_LIB@|$$(SRAM_LIB)|' \
	  -e 's|@THREADS@|$$(EQUIV_THREADS)|' -e 's|@WALL_S@|$$(EQUIV_WALL_S)|' \
	  tools/eqcheck/$(1).yaml > build/$(1)/equiv/job.yaml
	set -o pipefail; cd $$$$(readlink -f build/$(1)/equiv) && \
	  $$(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@grep -h -i "equivalent" build/$(1)/equiv/equiv.log | tail -1 > $$@
endef

$(eval $(call equivalence,lpa_lane,$(LANE_RTL),))
$(eval $(call equivalence,lpa_top,$(TOP_RTL),--blackbox lpa_lane))

equiv-lane: build/lpa_lane/equiv/result.txt
equiv-top: build/lpa_top/equiv/result.txt
