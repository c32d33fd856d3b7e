SCAN_STAGE ?= place
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE)/iprs.v
SCAN_BUILD ?= $(BUILD)/scan
SCAN_CHAINS ?= 32
PYTHON_EXE ?= python3
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(INSTALLED_PLATFORM)/verilog/stdcell/*.v))
SRAM_MODEL := tb/models/fakeram7_64x256.sv
SHIFT_BUILD := $(SCAN_BUILD)/shift_$(SCAN_STAGE)
DAMAGED_SCAN := $(SCAN_BUILD)/damaged_scan

include tools/sim.mk

.PHONY: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails reset-xcheck-eco

# cell models for every Vt
# The kit models only the RVT cells, so the LVT and SLVT cells get renamed copies. Flip-flop and latch
# outputs get 10 ps of delay, so that a flip-flop behind a clock gate or a deeper clock buffer cannot
# take its neighbour's new value in the same time step, whatever order the simulator takes.
$(SCAN_BUILD)/cells.v: $(CELL_MODELS) scripts/scan.mk
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(INSTALLED_PLATFORM)/verilog/stdcell"; exit 1; }
	@mkdir -p $(dir $@)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/buf (\(QN\?\), int_fwire_\(IQN\?\));/buf #(0.01) (\1, int_fwire_\2);/' $(CELL_MODELS); \
	done > $@.new
	mv $@.new $@

# scan shift through every chain
scan-shift: $(BUILD)/$(SCAN_STAGE)/iprs.odb $(SCAN_BUILD)/cells.v
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --build $(SHIFT_BUILD) \
	  --simulate "$(call GATE_SIM,scan_shift_tb,$(SHIFT_BUILD),tests/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_BUILD)/cells.v $(SRAM_MODEL))"

# crossed and cut chains must fail, each of them in the simulation, and no other chain
scan-shift-fails: $(BUILD)/$(SCAN_STAGE)/iprs.odb $(SCAN_BUILD)/cells.v
	@mkdir -p $(DAMAGED_SCAN)
	$(PYTHON_EXE) tests/cases/damage_scan.py $(SCAN_NETLIST) $(DAMAGED_SCAN)/iprs.v $(SCAN_CHAINS) > $(DAMAGED_SCAN)/damage.txt
	@cat $(DAMAGED_SCAN)/damage.txt
	@if $(PYTHON_EXE) scripts/scan_shift.py --netlist $(DAMAGED_SCAN)/iprs.v --chains $(SCAN_CHAINS) --build $(DAMAGED_SCAN) \
	  --simulate "$(call GATE_SIM,scan_shift_tb,$(DAMAGED_SCAN),tests/scan_shift_tb.sv $(DAMAGED_SCAN)/iprs.v $(SCAN_BUILD)/cells.v $(SRAM_MODEL))" \
	  > $(DAMAGED_SCAN)/check.log 2>&1; then \
	  cat $(DAMAGED_SCAN)/check.log; echo "scan-shift-fails: the check passed a damaged netlist"; exit 1; \
	fi
	@grep -E '^(FAIL|scan)' $(DAMAGED_SCAN)/check.log
	@damaged=$$(sed -n 's/^damaged chains: //p' $(DAMAGED_SCAN)/damage.txt); \
	failed=$$(sed -n 's/^FAIL chain \([0-9]*\):.*/\1/p' $(DAMAGED_SCAN)/check.log | sort -n | tr '\n' ' '); \
	expected=$$(echo $$damaged | tr ' ' '\n' | sort -n | tr '\n' ' '); \
	if [ -z "$$damaged" ] || [ "$$failed" != "$$expected" ]; then \
	  echo "scan-shift-fails: chains $$expected damaged, chains $$failed failed in simulation"; exit 1; \
	fi
	@echo "scan-shift-fails: the simulation failed exactly the damaged chains"

# no unknown valid output once the reset has passed the pipeline, synthesized and placed
XCHECK_BUILD := $(SCAN_BUILD)/xcheck
XCHECK_RUN = tclsh scripts/reset_xcheck.tcl $(1) $(2) \
             "$(call GATE_SIM,reset_xcheck_tb,tests,tests/reset_xcheck_tb.sv $(1) $(SCAN_BUILD)/cells.v $(SRAM_MODEL))"

reset-xcheck: $(BUILD)/synth/iprs.v $(BUILD)/place/iprs.odb $(SCAN_BUILD)/cells.v
	$(call XCHECK_RUN,$(BUILD)/synth/iprs.v,$(XCHECK_BUILD)/synth.log)
	$(call XCHECK_RUN,$(BUILD)/place/iprs.v,$(XCHECK_BUILD)/place.log)

# a valid register that never sees the reset must fail
reset-xcheck-fails: $(BUILD)/place/iprs.odb $(SCAN_BUILD)/cells.v
	@mkdir -p $(XCHECK_BUILD)
	$(PYTHON_EXE) tests/cases/damage_reset.py $(BUILD)/place/iprs.v $(XCHECK_BUILD)/damaged.v
	@if $(call XCHECK_RUN,$(XCHECK_BUILD)/damaged.v,$(XCHECK_BUILD)/damaged.log) > $(XCHECK_BUILD)/damaged_check.log 2>&1; then \
	  cat $(XCHECK_BUILD)/damaged_check.log; echo "reset-xcheck-fails: the check passed a damaged netlist"; exit 1; \
	fi
	@grep -E '^(FAIL|reset)' $(XCHECK_BUILD)/damaged_check.log
	@grep -q '^FAIL cycle 12: pd_valid is x' $(XCHECK_BUILD)/damaged_check.log || \
	  { echo "reset-xcheck-fails: pd_valid was not reported unknown"; exit 1; }
	@echo "reset-xcheck-fails: the check failed the damaged netlist on pd_valid"

# the same on the ECO's synthesized and final netlists
reset-xcheck-eco: $(ECO)/final/iprs.odb $(SCAN_BUILD)/cells.v
	$(call XCHECK_RUN,$(ECO)/synth/iprs.v,$(ECO)/scan/xcheck/synth.log)
	$(call XCHECK_RUN,$(ECO)/final/iprs.v,$(ECO)/scan/xcheck/final.log)
