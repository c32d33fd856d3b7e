EQCHECK_TOOL ?= eqcheck
EQUIVALENCE_BUDGET ?= 600

# A netlist against the reference that synthesis wrote: $(1) the netlist, $(2) the run folder. The
# folder is resolved to its real path, since the tool refuses one behind a symbolic link.
EQUIVALENCE_RUN = folder=$$(realpath -m $(2)) && \
                  tclsh tools/eqcheck_prepare.tcl -synth $(BUILD)/synth -netlist $(1) -platform $(PLATFORM_DIR) \
                      -run $$folder -threads $(THREADS) -budget $(EQUIVALENCE_BUDGET) && \
                  cd $$folder && $(EQCHECK_TOOL) --config job.yaml

# exit code of a proved difference, and the log lines that give the verdict
EQUIVALENCE_DIFFERENT := 1
EQUIVALENCE_VERDICT := Found difference for|Verdict:

.PHONY: equivalence equivalence-final equivalence-fails

# equivalence of the placed netlist, scan chains stitched, with the RTL
equivalence: $(BUILD)/place/iprs.odb
	$(call run,equivalence,$(call EQUIVALENCE_RUN,$(BUILD)/place/iprs.v,$(BUILD)/equivalence))

# equivalence of the final netlist, after the tree, the repairs and routing, with the RTL
equivalence-final: $(BUILD)/final/iprs.odb
	$(call run,equivalence_final,$(call EQUIVALENCE_RUN,$(BUILD)/final/iprs.v,$(BUILD)/equivalence_final))

equivalence-fails: $(BUILD)/place/iprs.odb
	@mkdir -p $(BUILD)/tests $(LOGS)
	tclsh tests/cases/damage_netlist.tcl $(BUILD)/place/iprs.v $(BUILD)/tests/damaged.v
	@( $(call EQUIVALENCE_RUN,$(BUILD)/tests/damaged.v,$(BUILD)/equivalence_damaged) ) > $(LOGS)/equivalence_damaged.log 2>&1; \
	status=$$?; \
	grep -E '$(EQUIVALENCE_VERDICT)' $(LOGS)/equivalence_damaged.log; \
	if [ $$status -ne $(EQUIVALENCE_DIFFERENT) ]; then \
	  echo "equivalence_damaged: exit $$status on the damaged netlist, $(EQUIVALENCE_DIFFERENT) expected"; exit 1; \
	fi
	@echo "equivalence_damaged: the damaged netlist was found different"
