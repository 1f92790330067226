BUILD := build/icc
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
RTL := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' design.json)
CONFIG := flow/config.tcl
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF := signoff

export ICC_BUILD := $(BUILD)

openroad_stage = $(OPENROAD) -log $(LOGS)/$(1).log flow/$(1).tcl

.PHONY: all synth scan floorplan pdn place timing check-floorplan early ci-flow clean FORCE ci ci-bench ci-fault cases picture \
	cts grt route final eco gds views routed-picture clocks own-checks signoff own-floorplan own-layout own-feed own-feed-fault own-scan own-reset
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/5_place.odb timing

$(LOGS) $(STAMPS):
	mkdir -p $@

# committed inputs of each stage
inputs_synth := flow/synth.tcl flow/abc_delay.script $(CONFIG) $(STAMPS)/design_synth.json $(RTL)
inputs_scan := flow/scan.tcl $(CONFIG)
inputs_floorplan := flow/floorplan.tcl $(CONFIG) constraints/icc_func.sdc
inputs_pdn := flow/pdn.tcl $(CONFIG)
inputs_place_global := flow/place_global.tcl $(CONFIG) constraints/icc_func.sdc
inputs_spares := flow/spares.tcl $(CONFIG)
inputs_scan_chains := flow/scan_chains.tcl $(CONFIG)
inputs_place_detail := flow/place_detail.tcl $(CONFIG) constraints/icc_func.sdc
inputs_cts := flow/cts.tcl flow/clock_sinks.tcl $(CONFIG) constraints/icc_func.sdc
inputs_route_global := flow/route_global.tcl flow/clock_sinks.tcl $(CONFIG) constraints/icc_func.sdc
inputs_route := flow/route.tcl $(CONFIG) constraints/icc_func.sdc
inputs_final := flow/eco.tcl flow/clock_plan.tcl flow/extract.tcl $(CONFIG) constraints/icc_func.sdc
inputs_stream := flow/stream.py
inputs_extract := flow/extract.tcl $(CONFIG) constraints/icc_func.sdc
inputs_views := flow/views.tcl $(CONFIG) constraints/icc_func.sdc

# A stage depends on its stamp, the hashes of its committed inputs, and not on their dates. The stamp is rewritten
# only when a hash changes, so a fresh checkout, which dates every file anew, leaves the stages in build/ as they are.
stamp = $(STAMPS)/$(1).sha256

# Each make writes its own temporary file, so that two makes in one build folder cannot mix their hashes.
$(STAMPS)/%.sha256: FORCE | $(STAMPS)
	$(if $(inputs_$*),,$(error no inputs listed for the stage $*))
	@sha256sum $(inputs_$*) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "inputs of $* changed"; fi

# Synthesis reads design.json's top, files, includes and clock, not the bench's runs.
# Its temporary file is the make's own too: two makes of one signoff run read it at once, and with a shared name
# one moved it away under the other, which then stopped (mv: cannot stat).
$(STAMPS)/design_synth.json: FORCE | $(STAMPS)
	@python3 -c 'import json, sys; design = json.load(open("design.json")); design.pop("bench", None); print(json.dumps(design, indent=1, sort_keys=True))' > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/synth.sha256: $(STAMPS)/design_synth.json

# synthesis
$(BUILD)/synth.v: $(call stamp,synth) | $(LOGS)
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl

# scan flops, floorplan and power grid
$(BUILD)/1_scan.odb: $(call stamp,scan) $(BUILD)/synth.v
	$(call openroad_stage,scan)

$(BUILD)/2_floorplan.odb: $(call stamp,floorplan) $(BUILD)/1_scan.odb
	$(call openroad_stage,floorplan)

$(BUILD)/3_pdn.odb: $(call stamp,pdn) $(BUILD)/2_floorplan.odb
	$(call openroad_stage,pdn)

# placement: global, spares, chains, then repair and detailed placement
$(BUILD)/4_gpl.odb: $(call stamp,place_global) $(BUILD)/3_pdn.odb
	$(call openroad_stage,place_global)

$(BUILD)/4_spares.odb: $(call stamp,spares) $(BUILD)/4_gpl.odb
	$(call openroad_stage,spares)

$(BUILD)/4_chains.odb: $(call stamp,scan_chains) $(BUILD)/4_spares.odb
	$(call openroad_stage,scan_chains)

$(BUILD)/5_place.odb: $(call stamp,place_detail) $(BUILD)/4_chains.odb
	$(call openroad_stage,place_detail)

# clock trees, routing and the final database
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/6_route.odb
final: $(BUILD)/6_final.odb

$(BUILD)/4_cts.odb: $(call stamp,cts) $(BUILD)/5_place.odb
	$(call openroad_stage,cts)

$(BUILD)/5_grt.odb: $(call stamp,route_global) $(BUILD)/4_cts.odb
	$(call openroad_stage,route_global)

$(BUILD)/6_route.odb: $(call stamp,route) $(BUILD)/5_grt.odb
	$(call openroad_stage,route)

# The timing ECO on the extracted routed database writes the final database: drivers sized on the extracted
# load, repair of slew, capacitance, setup and hold at both corners, incremental routing, antenna rounds, and a
# second round where extraction still shows misses.
$(BUILD)/6_route.def: $(BUILD)/6_route.odb
	echo 'read_db $(BUILD)/6_route.odb' > $(BUILD)/route_def.tcl
	echo 'write_def $(BUILD)/6_route.def' >> $(BUILD)/route_def.tcl
	$(OPENROAD) -log $(LOGS)/route_def.log $(BUILD)/route_def.tcl

$(BUILD)/6_final.odb: $(call stamp,final) $(BUILD)/6_route.odb $(BUILD)/6_route.def
	$(call openroad_stage,eco)

# layout, parasitics and the timing views for the chip, one corner a session
CORNERS := slow typ fast
HANDOFF := $(BUILD)/handoff
include flow/handoff.mk
include flow/b0.mk

gds: $(BUILD)/6_final.gds
views: $(foreach corner,$(CORNERS),$(HANDOFF)/icc_$(corner).lib)

$(BUILD)/6_final.gds: $(call stamp,stream) $(BUILD)/6_final.odb
	$$PYTHON_EXE flow/stream.py > $(LOGS)/stream.log 2>&1 || (tail -20 $(LOGS)/stream.log; exit 1)

$(HANDOFF)/icc_%.spef: $(call stamp,extract) $(BUILD)/6_final.odb
	ICC_CORNER=$* $(OPENROAD) -log $(LOGS)/extract_$*.log flow/extract.tcl

$(HANDOFF)/icc_%.lib: $(call stamp,views) $(HANDOFF)/icc_%.spef
	ICC_CORNER=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

# insertion delay, skew and clock-pin slew of the final trees
clocks: $(foreach corner,$(CORNERS),$(HANDOFF)/icc_$(corner).spef)
	@status=0; \
	for corner in $(CORNERS); do \
	    ICC_STAGE=6_final ICC_CORNER=$$corner $(OPENROAD) -log $(LOGS)/clocks_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# the project's own checks of the final layout and netlist, each run even when another fails
OWN_CHECKS := own-floorplan own-layout own-feed own-feed-fault own-scan own-reset clocks handoff-check

own-floorplan: $(BUILD)/6_final.odb
	ICC_CHECK_ODB=$(BUILD)/6_final.odb $(OPENROAD) -log $(LOGS)/check_final.log scripts/check_floorplan.tcl

own-layout: $(BUILD)/6_final.gds
	$$PYTHON_EXE scripts/check_layout.py

own-feed: $(BUILD)/6_final.odb
	$$PYTHON_EXE scripts/check_feed.py $(BUILD)/6_final.def

own-feed-fault: $(BUILD)/6_final.odb
	tests/faults/feed_fault.sh $(BUILD)/6_final.def

own-scan: $(BUILD)/6_final.odb
	scripts/scan_shift.sh $(BUILD)/6_final.v

own-reset: $(BUILD)/6_final.odb
	scripts/reset_sim.sh $(BUILD)/6_final.v

own-checks: gds views handoff
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own check $$step failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both revisions once A0's final database and layout exist. A0's branch writes its views, then runs its own checks
# and sign-off; beside it B0's branch runs the ECO on A0's final database, then B0's sign-off beside B0's checks
# and views, since the sign-off reads neither. The critical path is A0's flow, B0's ECO and B0's sign-off. Each
# step runs whatever the ones before it found, except that B0's checks and sign-off wait for B0's stage to end
# well: run after a failed stage, each check would start the stage again on the same folder. Each revision's
# lines go to its own log, and make fails if any step fails.
signoff: $(BUILD)/6_final.gds
	@( status=0; \
	  $(MAKE) --no-print-directory gds views handoff || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(SIGNOFF) run signoff/icc.toml || status=1; \
	  exit $$status ) > $(LOGS)/signoff_a0.log 2>&1 & a0=$$!; \
	( $(MAKE) --no-print-directory b0 || { echo "B0's stage failed: its checks and sign-off not run"; exit 1; }; \
	  status=0; \
	  ( status=0; \
	    $(MAKE) --no-print-directory b0-checks || status=1; \
	    $(MAKE) --no-print-directory b0-handoff || status=1; \
	    exit $$status ) > $(LOGS)/b0_checks.log 2>&1 & checks=$$!; \
	  $(SIGNOFF) run signoff/icc_b0.toml || status=1; \
	  wait $$checks || status=1; \
	  cat $(LOGS)/b0_checks.log; \
	  exit $$status ) > $(LOGS)/signoff_b0.log 2>&1 & b0=$$!; \
	status=0; \
	wait $$a0 || status=1; \
	wait $$b0 || status=1; \
	cat $(LOGS)/signoff_a0.log $(LOGS)/signoff_b0.log; \
	exit $$status

# slack of the placed design in both modes
timing: $(BUILD)/5_place.odb
	ICC_MODE=func ICC_STAGE=5_place $(OPENROAD) -log $(LOGS)/timing_func.log flow/report_timing.tcl
	ICC_MODE=shift ICC_STAGE=5_place $(OPENROAD) -log $(LOGS)/timing_shift.log flow/report_timing.tcl

# the project's floorplan and scan check, and sign-off's early checks
check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/icc.toml --early $(BUILD)/5_place.odb

ci-flow: place check-floorplan early

clean:
	rm -rf $(BUILD)

# continuous integration
CI_STEPS := ci-bench ci-flow ci-fault

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	$(SIGNOFF) run signoff/icc.toml --only lock,design,bench,coverage,mutants

# the floorplan check must miss a bank gap widened by 20 um
ci-fault: $(BUILD)/5_place.odb
	rm -rf build/fault && mkdir -p build/fault
	cp $(BUILD)/5_place.odb $(BUILD)/1_scan.odb $(BUILD)/synchronizers.txt build/fault/
	ICC_BUILD=build/fault $(OPENROAD) -log build/fault/damage.log scripts/fault_bank_gap.tcl
	if ICC_BUILD=build/fault $(OPENROAD) -log build/fault/check.log scripts/check_floorplan.tcl; then \
	    echo "the floorplan check passed a damaged database"; exit 1; fi
	grep -q "MISS bank gap" build/fault/check.log

# bench cases from the reference model
cases:
	python3 model/gen_cases.py

# layout pictures of the routed and the placed design
routed-picture: $(BUILD)/6_final.gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/6_final.gds -rd out=$(BUILD)/routed.png

picture: $(BUILD)/5_place.odb
	ICC_STAGE=5_place $(OPENROAD) -log $(LOGS)/picture.log scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/5_place.boxes -rd out=$(BUILD)/placed.png
