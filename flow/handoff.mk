# Views for the chip, each new one written in its own session from the final database, and their read-back by
# the tools that consume them. The Makefile includes this file and sets the variables first.
BUILD ?= build/icc
LOGS ?= $(BUILD)/logs
HANDOFF ?= $(BUILD)/handoff
CORNERS ?= slow typ fast
OPENROAD ?= openroad -no_init -no_splash -exit
STA ?= sta -no_init -no_splash -exit
MODES := func shift
export ICC_BUILD ?= $(BUILD)

.PHONY: handoff handoff-check

handoff: $(HANDOFF)/icc.gds $(HANDOFF)/icc.lef $(HANDOFF)/icc.v \
	$(foreach corner,$(CORNERS),$(HANDOFF)/icc_$(corner).lib $(HANDOFF)/icc_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF)/icc_$(mode).sdc)

$(HANDOFF)/icc.gds: $(BUILD)/6_final.gds
	cp $< $@

$(HANDOFF)/icc.lef: scripts/handoff_abstract.tcl $(BUILD)/6_final.odb
	$(OPENROAD) -log $(LOGS)/handoff_abstract.log scripts/handoff_abstract.tcl

$(HANDOFF)/icc.v: scripts/handoff_netlist.tcl $(BUILD)/6_final.odb
	$(OPENROAD) -log $(LOGS)/handoff_netlist.log scripts/handoff_netlist.tcl

$(HANDOFF)/icc_%.sdc: constraints/icc_%.sdc scripts/handoff_sdc.tcl $(HANDOFF)/icc_slow.spef
	ICC_MODE=$* $(OPENROAD) -log $(LOGS)/handoff_sdc_$*.log scripts/handoff_sdc.tcl

# Every read-back runs even when another fails. The model comparison is held to its own damaged copy as well.
handoff-check: handoff
	@failed=0; \
	$(OPENROAD) -log $(LOGS)/handoff_read_lef.log scripts/handoff_read_lef.tcl || failed=$$((failed + 1)); \
	$(OPENROAD) -log $(LOGS)/handoff_read_netlist.log scripts/handoff_read_netlist.tcl || failed=$$((failed + 1)); \
	for mode in $(MODES); do \
	    ICC_MODE=$$mode $(STA) scripts/handoff_read_sdc.tcl || failed=$$((failed + 1)); \
	done; \
	for corner in $(CORNERS); do \
	    ICC_CORNER=$$corner $(OPENROAD) -log $(LOGS)/handoff_block_$$corner.log scripts/handoff_block_paths.tcl && \
	    ICC_CORNER=$$corner $(STA) scripts/handoff_model_paths.tcl || failed=$$((failed + 1)); \
	done; \
	tests/faults/liberty_fault.sh slow || failed=$$((failed + 1)); \
	echo "hand-off read-back: $$failed failed"; \
	test $$failed -eq 0
