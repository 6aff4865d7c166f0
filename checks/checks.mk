# Checks beyond sign-off on the layouts of both levels

include tools/pnr.mk

# CHECK_STAGE is a layout stage of both levels, or signoff for the sign-off run's netlists and parasitics
CHECK_STAGE ?= route
CHECK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
CHECK_VIEWS ?= build/checks/$(CHECK_STAGE)
SIGNOFF_OUT ?= build/signoff
CHECK_LEVELS := lpa_top lpa_lane
CHECK_NETLISTS := $(foreach level,$(CHECK_LEVELS),$(CHECK_VIEWS)/$(level).v)

# Sign-off run of each level that CHECK_STAGE=signoff reads
CHECK_RUN_lpa_top ?= $(SIGNOFF_OUT)/lpa_top
CHECK_RUN_lpa_lane ?= $(SIGNOFF_OUT)/lpa_lane

# $(1) check, $(2) views folder, $(3) corner
check_session = CHECK_VIEWS=$(2) CHECK_STAGE=$(CHECK_STAGE) CHECK_CORNER=$(3) $(PNR) checks/$(1).tcl

# Each corner runs even when the one before failed
define check_corners
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(call check_session,$(1),$(CHECK_VIEWS),$$corner) 2>&1 | tee $(CHECK_VIEWS)/$(1).$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status
endef

# Netlist and parasitics of each level
ifeq ($(CHECK_STAGE),signoff)
define signoff_views
$(CHECK_VIEWS)/$(1).v: $(CHECK_RUN_$(1))/layout/final.v
	@mkdir -p $$(@D)
	for corner in $$(CHECK_CORNERS); do cp $(CHECK_RUN_$(1))/parasitics/$$$$corner.spef $$(@D)/$(1).$$$$corner.spef || exit 1; done
	echo "$(1) final.v of $$$$(date -r $$< '+%Y-%m-%d %H:%M'), parasitics of the sign-off run" > $$(@D)/$(1).source
	cp $$< $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call signoff_views,$(level))))
else
$(CHECK_NETLISTS): $(CHECK_VIEWS)/%.v: build/%/pnr/$(CHECK_STAGE).odb checks/extract.tcl
	@mkdir -p $(@D)
	set -o pipefail; CHECK_LEVEL=$* CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(@D) $(PNR) checks/extract.tcl 2>&1 \
	  | tee $(@D)/$*.extract.log || { rm -f $@; exit 1; }
endif

.PHONY: check-views flat-timing clock-tree sram-paths checks checks-selftest
check-views: $(CHECK_NETLISTS)

flat-timing: $(CHECK_NETLISTS)
	$(call check_corners,flat_timing)

# The clock tree is measured at tt too on sign-off's parasitics. A layout stage's extraction gives ss and ff
# only, so there the target leaves tt out and says so.
ifeq ($(CHECK_STAGE),signoff)
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_TT_VIEWS := $(foreach level,$(CHECK_LEVELS),$(CHECK_VIEWS)/$(level).tt_025C_1v80.spef)
$(foreach level,$(CHECK_LEVELS),$(eval $(CHECK_VIEWS)/$(level).tt_025C_1v80.spef: \
	$(CHECK_RUN_$(level))/parasitics/tt_025C_1v80.spef | $(CHECK_NETLISTS)))
$(CLOCK_TT_VIEWS):
	cp $< $@
else
CLOCK_CORNERS ?= $(CHECK_CORNERS)
CLOCK_TT_VIEWS :=
endif

clock-tree: $(CHECK_NETLISTS) $(CLOCK_TT_VIEWS)
	$(if $(filter tt_025C_1v80,$(CLOCK_CORNERS)),,@echo "clock tree: tt not measured at stage $(CHECK_STAGE), whose extraction gives ss and ff only")
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  $(call check_session,clock_tree,$(CHECK_VIEWS),$$corner) 2>&1 | tee $(CHECK_VIEWS)/clock_tree.$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

sram-paths: $(CHECK_NETLISTS)
	$(call check_corners,sram_paths)

checks: flat-timing clock-tree sram-paths

# Selftest at the slow corner
# Each check must pass with every limit opened, and fail on a tightened limit and on a damaged copy of the
# views. One copy ties a macro's clk0 low. Another moves a macro's clk1 to the root of the tree, which puts
# its capture flops about 5 ns after it, so that case allows 3.0 ns and still fails.
SELFTEST_DIR := $(CHECK_VIEWS)/selftest
SELFTEST_CORNER := ss_100C_1v60
OPEN_LIMITS := FLAT_MIN_SLACK=-1000 CLOCK_MAX_INSERTION=1000 CLOCK_MAX_LANE_INSERTION=1000 CLOCK_MAX_SKEW=1000 \
	SRAM_MIN_SLACK=-1000 SRAM_MAX_SLEW=1000 SRAM_MAX_OFFSET=1000

# $(1) case, $(2) check, $(3) views folder, $(4) settings
define expect_pass
	@echo "selftest $(1)"
	@$(4) $(call check_session,$(2),$(3),$(SELFTEST_CORNER)) > $(SELFTEST_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(SELFTEST_DIR)/$(1).log; echo "selftest $(1): the check failed"; exit 1; }
endef

# $(5) a line that the failing run must print
define expect_fail
	@echo "selftest $(1)"
	@if $(4) $(call check_session,$(2),$(3),$(SELFTEST_CORNER)) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest $(1): the check passed"; exit 1; fi
	@grep -e '$(5)' $(SELFTEST_DIR)/$(1).log || { echo "selftest $(1): no line '$(5)'"; exit 1; }
endef

# $(1) case folder, $(2) the files of the views that it takes unchanged
link_views = mkdir -p $(SELFTEST_DIR)/$(1) && ln -sf $(addprefix $(abspath $(CHECK_VIEWS))/,$(2)) $(SELFTEST_DIR)/$(1)/
SELFTEST_FILES := lpa_top.v lpa_lane.v lpa_top.$(SELFTEST_CORNER).spef lpa_lane.$(SELFTEST_CORNER).spef

# Damaged copies of the top's netlist
TIE_CLK0 := /u_stack1\.u_mem_slot1\.u_sram\.u_macro /, /;$$/ { sub(/\.clk0\([^)]*\)/, ".clk0(" net ")") } { print }
MOVE_CLK1 := /u_stack2\.u_mem_slot0\.u_sram\.u_macro /, /;$$/ { sub(/\.clk1\([^)]*\)/, ".clk1(" net ")") } { print }
TREE_ROOT := /u_clk_mux\.u_cell /, /;$$/ { if (match($$0, /\.X\([^)]*\)/)) print substr($$0, RSTART + 3, RLENGTH - 4) }

# Lines that the failing runs must print
FLAT_FAILED := ^FAIL flat timing
LANE_SPEF_MISSING := ^FAIL missing .*lpa_lane\.$(SELFTEST_CORNER)\.spef
SKEW_FAILED := ^skew .*FAIL$$
CLK0_UNCLOCKED := ^FAIL no clock at u_stack1\.u_mem_slot1\.u_sram\.u_macro/clk0
SLEW_FAILED := pins over 0 ns
CLK1_OFFSET_FAILED := ^u_stack2\.u_mem_slot0\.u_sram\.u_macro .*FAIL$$

checks-selftest: $(CHECK_NETLISTS)
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	$(call link_views,intact,$(SELFTEST_FILES))
	$(call link_views,no_lane_spef,$(filter-out lpa_lane.%.spef,$(SELFTEST_FILES)))
	$(call link_views,tied_clk0,$(filter-out lpa_top.v,$(SELFTEST_FILES)))
	awk -v "net=1'b0" '$(TIE_CLK0)' $(CHECK_VIEWS)/lpa_top.v > $(SELFTEST_DIR)/tied_clk0/lpa_top.v
	$(call link_views,early_clk1,$(filter-out lpa_top.v,$(SELFTEST_FILES)))
	root=$$(awk '$(TREE_ROOT)' $(CHECK_VIEWS)/lpa_top.v); test -n "$$root" \
	  && awk -v "net=$$root" '$(MOVE_CLK1)' $(CHECK_VIEWS)/lpa_top.v > $(SELFTEST_DIR)/early_clk1/lpa_top.v

	$(call expect_pass,flat_open,flat_timing,$(SELFTEST_DIR)/intact,$(OPEN_LIMITS))
	$(call expect_fail,flat_tight,flat_timing,$(SELFTEST_DIR)/intact,$(OPEN_LIMITS) FLAT_MIN_SLACK=1000,$(FLAT_FAILED))
	$(call expect_fail,flat_no_lane_spef,flat_timing,$(SELFTEST_DIR)/no_lane_spef,$(OPEN_LIMITS),$(LANE_SPEF_MISSING))

	$(call expect_pass,clock_open,clock_tree,$(SELFTEST_DIR)/intact,$(OPEN_LIMITS))
	$(call expect_fail,clock_tight_skew,clock_tree,$(SELFTEST_DIR)/intact,$(OPEN_LIMITS) CLOCK_MAX_SKEW=0,$(SKEW_FAILED))
	$(call expect_fail,clock_tied_clk0,clock_tree,$(SELFTEST_DIR)/tied_clk0,$(OPEN_LIMITS),$(CLK0_UNCLOCKED))

	$(call expect_pass,sram_open,sram_paths,$(SELFTEST_DIR)/intact,$(OPEN_LIMITS))
	$(call expect_fail,sram_tight_slew,sram_paths,$(SELFTEST_DIR)/intact,$(OPEN_LIMITS) SRAM_MAX_SLEW=0,$(SLEW_FAILED))
	$(call expect_fail,sram_early_clk1,sram_paths,$(SELFTEST_DIR)/early_clk1,$(OPEN_LIMITS) SRAM_MAX_OFFSET=3.0,$(CLK1_OFFSET_FAILED))
	@echo "selftest: every check failed on its damaged case"
