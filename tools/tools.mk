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

.PHONY: synth-lane synth-top equiv-lane equiv-top equiv-route-lane equiv-route-top equiv-route-selftest

# Synthesis
# Redone when the content of the script, the RTL or the constraints of the level changes (hash_inputs in the
# layout flow's make file), not their dates.
# $(1) module, $(2) its sources, $(3) views of other levels that it reads, $(4) output folder, $(5) constraints
define synthesis_in
$(4)/$(1).inputs: tools/synth.tcl $(2) $(3) \
	$(5) $$(shell awk '/^source constraints\//{print $$$$2}' $(5)) FORCE
	$$(hash_inputs)

$(4)/$(1).v: $(4)/$(1).inputs
	@rm -rf $(4)/stages $$@
	@mkdir -p $(4)
	set -o pipefail; $$(SYNTH_ENV) SYNTH_LEVEL=$(1) SYNTH_OUT=$(4) SYNTH_RTL="$(2)" \
	  SYNTH_SDC=$(5) SYNTH_LANE_LIB=$$(LANE_VIEW_LIB) \
	  $$(SYNTH) tools/synth.tcl 2>&1 | tee $(4)/synth.log
endef

# $(1) level, $(2) its sources, $(3) views of other levels that it reads
synthesis = $(call synthesis_in,$(1),$(2),$(3),build/$(1)/synth,constraints/$(1).func.sdc)

$(eval $(call synthesis,lpa_lane,$(LANE_RTL)))
$(eval $(call synthesis,lpa_top,$(TOP_RTL),$(LANE_VIEW_LIB)))

synth-lane: $(LANE_SYNTH)/lpa_lane.v
synth-top: $(TOP_SYNTH)/lpa_top.v

# Equivalence of each synthesized netlist with its RTL, scan held off
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs copied one level below.
# $(1) level, $(2) its sources, $(3) words for the reference, $(4) folder
equiv_reference = $(SYNTH) ref --top $(1) --lib $(CELLS_LIB) --lib $(SRAM_LIB) $(3) --remove-port scan_out \
	--findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2)
equiv_without_scan_out = sed -e '/^module $(1)/,/);/s/\bscan_out\b, *//' -e 's/^\( *\)output\(.*\) scan_out;/\1wire\2 scan_out;/'
equiv_job = sed -e 's|@CELLS_LIB@|$(CELLS_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(2)|' $(1)

# $(1) module, $(2) its sources, $(3) words for the reference, $(4) synthesis folder, $(5) folder of the proof,
# $(6) job file
define equivalence_in
$(5)/result.txt: $(4)/$(1).v $(6)
	@rm -rf $(5)
	@mkdir -p $(5)/in
	$$(call equiv_reference,$(1),$(2),$(3),$(5))
	$$(call equiv_without_scan_out,$(1)) $(4)/$(1).v > $(5)/in/$(1).v
	cp -r $(4)/stages $(5)/in/stages
	$$(call equiv_job,$(6),$$(EQUIV_WALL_S)) > $(5)/job.yaml
	set -o pipefail; cd $$$$(readlink -f $(5)) && \
	  $$(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@grep -h -i "equivalent" $(5)/equiv.log | tail -1 > $$@
endef

# $(1) level, $(2) its sources, $(3) words for the reference
equivalence = $(call equivalence_in,$(1),$(2),$(3),build/$(1)/synth,build/$(1)/equiv,tools/eqcheck/$(1).yaml)

$(eval $(call equivalence,lpa_lane,$(LANE_RTL),))
$(eval $(call equivalence,lpa_top,$(TOP_RTL),--blackbox lpa_lane))

equiv-lane: build/lpa_lane/equiv/result.txt
equiv-top: build/lpa_top/equiv/result.txt

# Equivalence of each routed netlist with its RTL, scan held off
# The netlist is written from the final DEF without fill, tap, decap and diode
# cells. The proof needs no hints from synthesis and takes well under a minute
# at either level, so its budget is kept short.
EQUIV_ROUTE_WALL_S ?= 600
ROUTED_NETLIST = openroad -threads 1 -no_splash -exit checks/route_netlist.tcl
lpa_lane_route_lefs :=
lpa_top_route_lefs := build/lpa_lane/pnr/abstract/lpa_lane.lef

# The top's chains run through the lanes' scan_in pins, which the RTL ties to
# 0. Those pins only matter with scan_en at 1, which the proof holds at 0, so
# the copy of the netlist ties them to 0 too. Without this the lanes' pins
# differ as boxes.
EQUIV_TIE_LANE_SCAN_IN := /^ *lpa_lane / { lane = 1; lanes++ } \
	lane && /^ *\.scan_in\(/ { tie = 1 } \
	tie { \
	  if (index($$0, ")")) { \
	    match($$0, /^ */); print substr($$0, 1, RLENGTH) ".scan_in(16'"'"'b0)" substr($$0, index($$0, ")") + 1); tie = 0; ties++ \
	  } \
	  next \
	} \
	lane && /\);$$/ { lane = 0 } \
	{ print } \
	END { if (lanes == 0 || ties != lanes) { print "tied " ties " of " lanes " lanes" > "/dev/stderr"; exit 1 } }
lpa_lane_route_edit :=
lpa_top_route_edit = | awk '$(EQUIV_TIE_LANE_SCAN_IN)'

# $(1) level, $(2) its sources, $(3) words for the reference
define routed_equivalence
build/$(1)/equiv_route/$(1).v: build/$(1)/pnr/final.def checks/route_netlist.tcl $$($(1)_route_lefs)
	@mkdir -p build/$(1)/equiv_route
	@rm -f $$@
	EQUIV_DEF=$$< EQUIV_BLOCK_LEFS="$$($(1)_route_lefs)" EQUIV_NETLIST=$$@ $$(ROUTED_NETLIST) \
	  > build/$(1)/equiv_route/netlist.log 2>&1 || { tail -5 build/$(1)/equiv_route/netlist.log; rm -f $$@; exit 1; }

build/$(1)/equiv_route/result.txt: build/$(1)/equiv_route/$(1).v tools/eqcheck/$(1).route.yaml $(2)
	@rm -rf build/$(1)/equiv_route/proof $$@
	@mkdir -p build/$(1)/equiv_route/proof/in
	$$(call equiv_reference,$(1),$(2),$(3),build/$(1)/equiv_route/proof)
	set -o pipefail; $$(call equiv_without_scan_out,$(1)) $$< $$($(1)_route_edit) > build/$(1)/equiv_route/proof/in/$(1).v
	$$(call equiv_job,tools/eqcheck/$(1).route.yaml,$$(EQUIV_ROUTE_WALL_S)) > build/$(1)/equiv_route/proof/job.yaml
	set -o pipefail; cd $$$$(readlink -f build/$(1)/equiv_route/proof) && \
	  $$(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@grep -h "Verdict" build/$(1)/equiv_route/proof/equiv.log | tail -1 > $$@.part
	@grep -o '"wall_s":[0-9.]*' build/$(1)/equiv_route/proof/report.json | head -1 | sed 's/"wall_s":/wall seconds /' >> $$@.part
	@mv $$@.part $$@
	@cat $$@
endef

$(eval $(call routed_equivalence,lpa_lane,$(LANE_RTL),))
$(eval $(call routed_equivalence,lpa_top,$(TOP_RTL),--blackbox lpa_lane))

equiv-route-lane: build/lpa_lane/equiv_route/result.txt
equiv-route-top: build/lpa_top/equiv_route/result.txt

# The proof must fail on a copy of the lane's routed netlist with its first
# nand2_1 made a nor2_1. Only exit 1 counts: a refused or undecided run would
# pass here for the wrong reason.
EQUIV_SELFTEST := build/lpa_lane/equiv_route/selftest
equiv-route-selftest: build/lpa_lane/equiv_route/result.txt
	@rm -rf $(EQUIV_SELFTEST)
	@mkdir -p $(EQUIV_SELFTEST)/in
	cp build/lpa_lane/equiv_route/proof/in/ref.v build/lpa_lane/equiv_route/proof/in/ref.v.boxes $(EQUIV_SELFTEST)/in/
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' build/lpa_lane/equiv_route/proof/in/lpa_lane.v \
	  > $(EQUIV_SELFTEST)/in/lpa_lane.v
	! diff build/lpa_lane/equiv_route/proof/in/lpa_lane.v $(EQUIV_SELFTEST)/in/lpa_lane.v
	cp build/lpa_lane/equiv_route/proof/job.yaml $(EQUIV_SELFTEST)/
	cd $$(readlink -f $(EQUIV_SELFTEST)) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; }; \
	  if [ $$status -ne 1 ]; then echo "equivalence: exit $$status on a netlist with one gate changed"; tail -3 equiv.log; exit 1; fi
	grep -h "Verdict\|Found difference" $(EQUIV_SELFTEST)/equiv.log
