# Scan chains: what the place stages stitch with, the chain check and the shift simulation

include tools/scan_sim.mk

SCAN_STAGE ?= place
SCAN_DIR ?= build/scan/$(SCAN_STAGE)
SCAN_KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_LANE_CHAINS := build/lpa_lane/pnr/scan_chains.tsv
SCAN_TOP_CHAINS := build/lpa_top/pnr/scan_chains.tsv

# Stitching
# The place stages stitch the chains, and the top sizes its share of each chain by the lane's chain lengths.
build/lpa_lane/pnr/place.inputs: flow/lpa_lane/stitch.tcl
build/lpa_top/pnr/place.inputs: flow/lpa_top/stitch.tcl $(SCAN_LANE_CHAINS)
$(SCAN_LANE_CHAINS): build/lpa_lane/pnr/place.odb ;
$(SCAN_TOP_CHAINS): build/lpa_top/pnr/place.odb ;

.PHONY: scan-check scan-check-selftest scan-shift scan-shift-selftest

# Chain check on the placed or routed levels, or on the databases, DEFs and chain list that these variables name
SCAN_TOP_DB ?= build/lpa_top/pnr/$(SCAN_STAGE).odb
SCAN_LANE_DB ?= build/lpa_lane/pnr/$(SCAN_STAGE).odb
SCAN_TOP_DEF ?= build/lpa_top/pnr/$(SCAN_STAGE).def
SCAN_LANE_DEF ?= build/lpa_lane/pnr/$(SCAN_STAGE).def
SCAN_SHIFT_CHAINS ?= $(SCAN_TOP_CHAINS)

scan-check: $(SCAN_LANE_DB) $(SCAN_TOP_DB)
	$(PYTHON) flow/check_scan.py $(SCAN_TOP_DEF) $(SCAN_LANE_DEF)

# The check must fail on two altered copies of the top: one with lane 2's pins of chains 3 and 4 swapped, and
# one in which lane 0 takes chain 0 from the top's flop without the lockup between them
scan-check-selftest: $(SCAN_LANE_DB) $(SCAN_TOP_DB)
	@mkdir -p $(SCAN_DIR)/check
	sed -e 's/( u_lane2 scan_in\[3\] )/( u_lane2 scan_in[swap] )/' -e 's/( u_lane2 scan_in\[4\] )/( u_lane2 scan_in[3] )/' \
	  -e 's/( u_lane2 scan_in\[swap\] )/( u_lane2 scan_in[4] )/' $(SCAN_TOP_DEF) > $(SCAN_DIR)/check/swapped.def
	@if $(PYTHON) flow/check_scan.py $(SCAN_DIR)/check/swapped.def $(SCAN_LANE_DEF) > $(SCAN_DIR)/check/swapped.log; then \
	  echo "scan check passed a top with two chains crossed"; exit 1; fi
	grep '^FAIL chain 3: starts at scan_in\[4\]' $(SCAN_DIR)/check/swapped.log
	sed -e 's/ ( u_lane0 scan_in\[0\] )//' -e 's/( scan_lockup_lane_0 D )/& ( u_lane0 scan_in[0] )/' \
	  $(SCAN_TOP_DEF) > $(SCAN_DIR)/check/bypassed.def
	@if $(PYTHON) flow/check_scan.py $(SCAN_DIR)/check/bypassed.def $(SCAN_LANE_DEF) > $(SCAN_DIR)/check/bypassed.log; then \
	  echo "scan check passed a top without a lockup in front of lane 0"; exit 1; fi
	grep '^FAIL chain 0: .* without a lockup' $(SCAN_DIR)/check/bypassed.log

# Shift simulation on the netlists of the stitched databases
# Sequential cells get a unit delay from clock to output, so that data launched at an edge never races the
# zero-delay clock buffers to the flops that capture at the same edge.
$(SCAN_DIR)/lpa_lane.v: $(SCAN_LANE_DB)
$(SCAN_DIR)/lpa_top.v: $(SCAN_TOP_DB)
$(SCAN_DIR)/lpa_lane.v $(SCAN_DIR)/lpa_top.v: $(SCAN_DIR)/%.v: tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(filter %.odb,$^) SCAN_NETLIST=$@ $(PNR) tests/scan/netlist.tcl > $(SCAN_DIR)/$*.log 2>&1 || { tail -5 $(SCAN_DIR)/$*.log; exit 1; }

# $(1) file list, $(2) top netlist
define scan_files
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(SCAN_KIT_VERILOG)/primitives.v $(SCAN_KIT_VERILOG)/sky130_fd_sc_hd.v \
	  tests/scan/sram_stub.sv $(SCAN_DIR)/lpa_lane.v $(2) tests/scan/scan_tb.sv > $(1)
endef

$(SCAN_DIR)/shift.f: $(SCAN_DIR)/lpa_lane.v $(SCAN_DIR)/lpa_top.v tests/scan/sram_stub.sv tests/scan/scan_tb.sv
	$(call scan_files,$@,$(SCAN_DIR)/lpa_top.v)

scan-shift: $(SCAN_DIR)/shift.f $(SCAN_SHIFT_CHAINS)
	@start=$$(date +%s); \
	$(call scan_sim,$<,+chains=$(SCAN_SHIFT_CHAINS)) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -v 'warning' $(SCAN_DIR)/shift.log | tail -20; echo "shift simulation: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# The same simulation must fail on a copy of the top whose lockup in front of lane 0 has its input cut on chain 5,
# and on that chain alone
scan-shift-selftest: $(SCAN_DIR)/shift.f $(SCAN_SHIFT_CHAINS)
	@mkdir -p $(SCAN_DIR)/cut
	sed "/ scan_lockup_lane_5 (/,/);/s/\.D([^)]*)/.D(1'b0)/" $(SCAN_DIR)/lpa_top.v > $(SCAN_DIR)/cut/lpa_top.v
	grep -q "scan_lockup_lane_5 (.D(1'b0)" $(SCAN_DIR)/cut/lpa_top.v
	$(call scan_files,$(SCAN_DIR)/cut/shift.f,$(SCAN_DIR)/cut/lpa_top.v)
	@if $(call scan_sim,$(SCAN_DIR)/cut/shift.f,+chains=$(SCAN_SHIFT_CHAINS)) > $(SCAN_DIR)/cut/shift.log 2>&1; then \
	  echo "shift simulation passed a cut chain"; exit 1; fi
	grep '^chain  5: FAIL' $(SCAN_DIR)/cut/shift.log
	grep -qx '15 passed, 1 failed' $(SCAN_DIR)/cut/shift.log
