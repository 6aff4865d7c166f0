# Synthesis and equivalence of release 1.3.1's patched top
# The sources are the patched copies in build/eco/src (eco/eco.mk), and the file list is the ECO's design file.

ECO_SYNTH := build/lpa_top_eco/synth
ECO_EQUIV := build/lpa_top_eco/equiv
ECO_ROUTE := build/lpa_top_eco/equiv_route
ECO_TOP_RTL := $(if $(wildcard $(ECO_DESIGN)),$(filter-out $(addprefix $(ECO_SRC)/,$(LANE_ONLY_RTL)),$(call design_files,$(ECO_DESIGN))))

.PHONY: synth-top-eco equiv-top-eco equiv-route-top-eco

# Synthesis
# The patched top takes the release's script, libraries, kept clock gates and registers and constraints. The
# design file is an input too, so that a missing one fails here instead of synthesizing nothing.
$(eval $(call synthesis_in,lpa_top,$(ECO_TOP_RTL),$(LANE_VIEW_LIB) $(ECO_DESIGN),$(ECO_SYNTH),constraints/lpa_top.func.sdc))

synth-top-eco: $(ECO_SYNTH)/lpa_top.v

# Equivalence with the patched RTL, scan held off
$(eval $(call equivalence_in,lpa_top,$(ECO_TOP_RTL),--blackbox lpa_lane,$(ECO_SYNTH),$(ECO_EQUIV),tools/eqcheck/lpa_top.yaml))

equiv-top-eco: $(ECO_EQUIV)/result.txt

# Equivalence of the ECO'd routed top with the patched RTL
# The netlist is redone when the name or the content of the DEF changes, so ECO_FINAL_DEF can name another
# layout. Release 1.3's own DEF must fail here, at ahb_rdata[12].
#
# The job is the release's route job, which runs in mode replace with registers free. eqcheck then pairs
# registers by name where the names agree and by their behaviour from reset where they do not, and its job file
# has no key for a register map. The spare flop that holds u_regs.dropped in the layout keeps its spare name
# and is paired by behaviour, so nothing is renamed here. The other spare flops hold D at 0 and drive only the
# scan chain, which scan_en at 0 shuts, so they stay without a partner as in the release's route proof.
ECO_FINAL_DEF ?= build/lpa_top_eco/pnr/final.def

$(ECO_ROUTE)/netlist.inputs: $(ECO_FINAL_DEF) checks/route_netlist.tcl $(lpa_top_route_lefs) FORCE
	$(hash_inputs)

$(ECO_ROUTE)/lpa_top.v: $(ECO_ROUTE)/netlist.inputs
	@rm -f $@
	EQUIV_DEF=$(ECO_FINAL_DEF) EQUIV_BLOCK_LEFS="$(lpa_top_route_lefs)" EQUIV_NETLIST=$@ $(ROUTED_NETLIST) \
	  > $(ECO_ROUTE)/netlist.log 2>&1 || { tail -5 $(ECO_ROUTE)/netlist.log; rm -f $@; exit 1; }

$(ECO_ROUTE)/result.txt: $(ECO_ROUTE)/lpa_top.v tools/eqcheck/lpa_top.route.yaml $(ECO_TOP_RTL) $(ECO_DESIGN)
	@rm -rf $(ECO_ROUTE)/proof $@
	@mkdir -p $(ECO_ROUTE)/proof/in
	$(call equiv_reference,lpa_top,$(ECO_TOP_RTL),--blackbox lpa_lane,$(ECO_ROUTE)/proof)
	set -o pipefail; $(call equiv_without_scan_out,lpa_top) $< $(lpa_top_route_edit) > $(ECO_ROUTE)/proof/in/lpa_top.v
	$(call equiv_job,tools/eqcheck/lpa_top.route.yaml,$(EQUIV_ROUTE_WALL_S)) > $(ECO_ROUTE)/proof/job.yaml
	set -o pipefail; cd $$(readlink -f $(ECO_ROUTE)/proof) && \
	  $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@grep -h "Verdict" $(ECO_ROUTE)/proof/equiv.log | tail -1 > $@.part
	@grep -o '"wall_s":[0-9.]*' $(ECO_ROUTE)/proof/report.json | head -1 | sed 's/"wall_s":/wall seconds /' >> $@.part
	@mv $@.part $@
	@cat $@

equiv-route-top-eco: $(ECO_ROUTE)/result.txt
