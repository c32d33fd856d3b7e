EQCHECK_TOOL ?= eqcheck
EQUIVALENCE_BUDGET ?= 1200

# A netlist against the reference that synthesis wrote: $(1) the netlist, $(2) the run folder, $(3) the
# synthesis folder that holds the reference. The run folder is resolved to its real path, since the tool
# refuses one behind a symbolic link.
EQUIVALENCE_AGAINST = folder=$$(realpath -m $(2)) && \
                      tclsh tools/eqcheck_prepare.tcl -synth $(3) -netlist $(1) -platform $(PLATFORM_DIR) \
                          -run $$folder -threads $(THREADS) -budget $(EQUIVALENCE_BUDGET) && \
                      cd $$folder && $(EQCHECK_TOOL) --config job.yaml
EQUIVALENCE_RUN = $(call EQUIVALENCE_AGAINST,$(1),$(2),$(BUILD)/synth)

# exit code of a proved difference, and the log lines that give the verdict
EQUIVALENCE_DIFFERENT := 1
EQUIVALENCE_VERDICT := Found difference for|Verdict:

.PHONY: equivalence equivalence-final equivalence-eco equivalence-fails

# equivalence of the placed netlist, scan chains stitched, with the RTL
equivalence: $(BUILD)/place/iprs.odb
	$(call run,equivalence,$(call EQUIVALENCE_RUN,$(BUILD)/place/iprs.v,$(BUILD)/equivalence))

# equivalence of the final netlist, after the tree, the repairs and routing, with the RTL
equivalence-final: $(BUILD)/final/iprs.odb
	$(call run,equivalence_final,$(call EQUIVALENCE_RUN,$(BUILD)/final/iprs.v,$(BUILD)/equivalence_final))

# equivalence of the ECO's final netlist with the patched RTL, through the reference of its own synthesis
equivalence-eco: $(ECO)/final/iprs.odb
	$(call run,equivalence_eco,$(call EQUIVALENCE_AGAINST,$(ECO)/final/iprs.v,$(ECO)/equivalence_final,$(ECO)/synth))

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

# Survivors of the sign-off mutant draw that change no output. Each is written from the RTL and
# synthesized, and its netlist is proved equal both to the RTL and to the mutant's own RTL, so that
# synthesis cannot have removed the change.
PROVED_MUTANTS := 21
MUTANT_TARGETS := $(addprefix equivalence-mutant-,$(PROVED_MUTANTS))
MUTANT_SYNTH = $(SYNTH_TOOL) tools/synth.tcl -files $(BUILD)/mutants/$(1)/rtl/files.f -platform $(PLATFORM_DIR) \
               -out $(BUILD)/mutants/$(1)/synth -threads $(THREADS) -parse_depth $(PARSE_DEPTH)

.PHONY: equivalence-mutants $(MUTANT_TARGETS)

equivalence-mutants: $(MUTANT_TARGETS)

$(MUTANT_TARGETS): equivalence-mutant-%: $(BUILD)/synth/iprs.v
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) tests/cases/mutant_rtl.py $* $(BUILD)/mutants/$*
	$(call run,mutant_$*_synth,$(call MUTANT_SYNTH,$*))
	$(call run,mutant_$*_against_rtl,$(call EQUIVALENCE_AGAINST,$(BUILD)/mutants/$*/synth/iprs.v,$(BUILD)/mutants/$*/against_rtl,$(BUILD)/synth))
	$(call run,mutant_$*_against_own,$(call EQUIVALENCE_AGAINST,$(BUILD)/mutants/$*/synth/iprs.v,$(BUILD)/mutants/$*/against_own,$(BUILD)/mutants/$*/synth))
	@echo "equivalence-mutant-$*: the mutant's netlist is equal to the RTL and to the mutant"
