# Revision B0: the RTL patch applied to a copy of the sources, its synthesis, and the metal-only ECO on the
# routed A0 database, which leaves A0's own stages in $(BUILD) as they are.
B0_BUILD := build/b0
B0_SOURCES := $(B0_BUILD)/src

.PHONY: b0 b0-checks b0-spares b0-spares-fault b0-xor b0-xor-fault b0-handoff

inputs_b0_sources := eco/apply.sh eco/b0_rtl.patch eco/b0_model.diff eco/b0_bench.patch design.json $(RTL)
inputs_b0_synth := flow/synth.tcl flow/abc_delay.script $(CONFIG)
inputs_b0_eco := flow/eco_b0.tcl flow/eco_b0_netlist.tcl flow/eco_b0_match.tcl flow/eco_b0_hops.tcl flow/eco_b0_loads.tcl flow/stream.py flow/extract.tcl \
	$(CONFIG) constraints/icc_func.sdc

b0: $(B0_BUILD)/synth.v $(B0_BUILD)/6_final.gds

$(B0_SOURCES)/design.json: $(call stamp,b0_sources)
	eco/apply.sh $(B0_SOURCES)

$(B0_BUILD)/synth.v: $(call stamp,b0_synth) $(B0_SOURCES)/design.json
	mkdir -p $(B0_BUILD)/logs
	ICC_BUILD=$(B0_BUILD) ICC_DESIGN_JSON=$(B0_SOURCES)/design.json \
	    $(YOSYS) -q -l $(B0_BUILD)/logs/synth.log -c flow/synth.tcl

# the ECO writes the database, DEF, netlist and GDS of B0, then extracts both corners for its timing report
$(B0_BUILD)/6_final.gds: $(call stamp,b0_eco) $(BUILD)/6_final.odb
	mkdir -p $(B0_BUILD)/logs
	ICC_B0_BUILD=$(B0_BUILD) $(OPENROAD) -log $(B0_BUILD)/logs/eco_b0.log flow/eco_b0.tcl

# spare count and layer XOR against A0, each with its fault case, each run even when another fails
B0_CHECKS := b0-spares b0-spares-fault b0-xor b0-xor-fault

b0-spares: $(B0_BUILD)/6_final.gds
	$$PYTHON_EXE scripts/count_spares_used.py $(BUILD)/6_final.v $(B0_BUILD)/6_final.v

b0-spares-fault: $(B0_BUILD)/6_final.gds
	tests/faults/spare_limit_fault.sh $(BUILD)/6_final.v $(B0_BUILD)/6_final.v

b0-xor: $(B0_BUILD)/6_final.gds $(BUILD)/6_final.gds
	$$PYTHON_EXE scripts/xor_layers.py $(BUILD)/6_final.gds $(B0_BUILD)/6_final.gds

b0-xor-fault: $(BUILD)/6_final.gds
	tests/faults/xor_fault.sh $(BUILD)/6_final.gds

b0-checks:
	@passed=0; failed=0; \
	for step in $(B0_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "B0 check $$step failed"; fi; \
	done; \
	echo "B0 checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# B0's views and their read-back, by the rules of A0's views in B0's folder
b0-handoff: $(B0_BUILD)/6_final.gds
	$(MAKE) --no-print-directory -f flow/b0_handoff.mk BUILD=$(B0_BUILD) ICC_BUILD=$(B0_BUILD) handoff-check
