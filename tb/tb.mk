# Testbench of lpa_top: file lists, runs and targets, from the project root

ifndef sim_build
include tools/sim.mk
endif

BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 9.615
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Sources
# SOURCE_ROOT names a folder that holds patched copies of rtl/ and tb/; by default the committed ones are read.
SOURCE_ROOT ?=
bench_root := $(if $(SOURCE_ROOT),$(SOURCE_ROOT)/)
RTL_FILES := $(bench_root)rtl/lpa_pkg.sv $(filter-out $(bench_root)rtl/lpa_pkg.sv,$(sort $(wildcard $(bench_root)rtl/*.sv)))
KIT_FILES := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODEL := $(bench_root)tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
SRAM_FAULTY := $(bench_root)tb/models/sram_faulty.sv
BENCH_FILES := $(addprefix $(bench_root)tb/,lpa_tb_handshake.sv lpa_tb_ahb.sv lpa_tb.sv)
XCHECK_FILES := $(bench_root)tb/xcheck_tb.sv
CASE_FILES := $(wildcard tests/cases/*.hex)

# Runs of lpa_tb, each with its own plusargs
BENCH_RUNS ?= workload merge occlude tileend stalls bist ahb reset_main reset_bus reset_both tile_drops tile_drops_saturate
BENCH_ARGS_reset_both := +verilator+rand+reset+2

# Macros given a stuck cell, and what the four-state run leaves out
FAULT_MACROS := u_stack2.u_mem_slot0 u_stack0.u_mem_surf
XCHECK_BAD := no_reset

.PHONY: bench bist-fault xcheck xcheck-bad init-bad

bench: $(addprefix bench-,$(BENCH_RUNS))

# File lists
$(BENCH_DIR)/lpa_tb.f: $(RTL_FILES) $(SRAM_MODEL) $(BENCH_FILES) | $(BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(KIT_FILES) $(RTL_FILES) $(SRAM_MODEL) $(BENCH_FILES) > $@

$(BENCH_DIR)/bist_fault.f: $(RTL_FILES) $(SRAM_FAULTY) $(BENCH_FILES) | $(BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(KIT_FILES) $(RTL_FILES) $(SRAM_FAULTY) $(BENCH_FILES) > $@

$(BENCH_DIR)/xcheck.f: $(RTL_FILES) $(SRAM_MODEL) $(XCHECK_FILES) | $(BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(KIT_FILES) $(RTL_FILES) $(SRAM_MODEL) $(XCHECK_FILES) > $@

$(BENCH_DIR):
	mkdir -p $@

# Builds
$(BENCH_DIR)/lpa_tb/sim: $(BENCH_DIR)/lpa_tb.f
	$(call sim_build,lpa_tb,$<,$(BENCH_DIR)/lpa_tb)

$(BENCH_DIR)/bist_fault/sim: $(BENCH_DIR)/bist_fault.f
	$(call sim_build,lpa_tb,$<,$(BENCH_DIR)/bist_fault)

# A run passes when the bench's last own line says so; the simulator's report lines start with "- "
bench-%: $(BENCH_DIR)/lpa_tb/sim $(CASE_FILES)
	$(BENCH_DIR)/lpa_tb/sim +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$*.log | grep -v '^$$' | tail -1 | grep -qx 'BENCH PASS' \
	  && echo "$*: pass" || { grep -v '^- ' $(BENCH_DIR)/$*.log | tail -5; echo "$*: FAIL"; exit 1; }

bist-fault: $(BENCH_DIR)/bist_fault/sim
	for macro in $(FAULT_MACROS); do \
	  $(BENCH_DIR)/bist_fault/sim +test=bist_fault +fault_macro=$$macro > $(BENCH_DIR)/bist_fault_$$macro.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/bist_fault_$$macro.log | grep -v '^$$' | tail -1 | grep -qx 'BENCH PASS' \
	    || { tail -5 $(BENCH_DIR)/bist_fault_$$macro.log; exit 1; }; \
	  grep '^bist_fault' $(BENCH_DIR)/bist_fault_$$macro.log; \
	done

# The INIT check against a count one edge too long
init-bad: $(BENCH_DIR)/lpa_tb/sim $(CASE_FILES)
	$(BENCH_DIR)/lpa_tb/sim +test=reset_main +init_edges=271 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/init_bad.log 2>&1 || true
	grep -m 1 'ERROR .*surf_ready rose 270 clk edges after the release of rst_n, expected 271' $(BENCH_DIR)/init_bad.log
	grep -x 'BENCH FAIL .*' $(BENCH_DIR)/init_bad.log

# Four-state: no control output unknown after reset, and the same check failing without a reset
xcheck: $(BENCH_DIR)/xcheck.f
	$(call sim_four_state,xcheck_tb,$<,) > $(BENCH_DIR)/xcheck.log 2>&1
	grep -qx 'BENCH PASS' $(BENCH_DIR)/xcheck.log && echo "xcheck: pass"

xcheck-bad: $(BENCH_DIR)/xcheck.f
	! $(call sim_four_state,xcheck_tb,$<,+bad=$(XCHECK_BAD)) > $(BENCH_DIR)/xcheck_bad.log 2>&1
	grep 'BENCH FAIL' $(BENCH_DIR)/xcheck_bad.log
