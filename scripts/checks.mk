CHECKED_LAYOUT ?= $(BUILD)/place/iprs.odb
CLOCK_TREE_LAYOUT ?= $(BUILD)/cts/iprs.odb
CHECKED_GDS ?= $(BUILD)/final/iprs.gds
PYTHON_EXE ?= python3

.PHONY: check-insertion check-insertion-fails check-vt check-vt-fails check-grid \
        check-grid-fails check-gds check-gds-fails check-count check-count-fails check-views check-views-fails

# A check run on a damaged input must fail, and on each item named: $(1) the log name, $(2) the check's
# command, $(3) the items.
define expect_failure
	@mkdir -p $(LOGS)
	@if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  cat $(LOGS)/$(1).log; echo "$(1): the check passed a damaged input"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(LOGS)/$(1).log
	@for item in $(3); do \
	  grep -q "^FAIL $$item " $(LOGS)/$(1).log || { echo "$(1): $$item was not reported"; exit 1; }; \
	done
	@echo "$(1): the check failed the damaged input on each fault"
endef

# clock insertion delay and port register skew
check-insertion: $(CLOCK_TREE_LAYOUT)
	CHECK_LAYOUT=$(CLOCK_TREE_LAYOUT) $(LAYOUT_RUN) scripts/check_insertion.tcl

# the placed layout has no tree, and a buffer in front of its clock sinks is not one
check-insertion-fails: $(BUILD)/place/iprs.odb
	@mkdir -p $(BUILD)/tests $(LOGS)
	$(call expect_failure,check_insertion_placed,CHECK_LAYOUT=$(BUILD)/place/iprs.odb $(LAYOUT_RUN) scripts/check_insertion.tcl,tree)
	DAMAGE_INPUT=$(BUILD)/place/iprs.odb DAMAGE_OUTPUT=$(BUILD)/tests/damaged_clock.odb $(LAYOUT_RUN) tests/cases/damage_clock.tcl > $(LOGS)/damage_clock.log 2>&1
	@grep '^damage:' $(LOGS)/damage_clock.log
	$(call expect_failure,check_insertion_damaged,CHECK_LAYOUT=$(BUILD)/tests/damaged_clock.odb $(LAYOUT_RUN) scripts/check_insertion.tcl,insertion/slow insertion/fast)

# share of slvt cells
check-vt: $(CHECKED_LAYOUT)
	CHECK_LAYOUT=$(CHECKED_LAYOUT) $(LAYOUT_RUN) scripts/check_vt.tcl

check-vt-fails: $(CHECKED_LAYOUT)
	@mkdir -p $(BUILD)/tests $(LOGS)
	DAMAGE_INPUT=$(CHECKED_LAYOUT) DAMAGE_OUTPUT=$(BUILD)/tests/damaged_vt.odb $(LAYOUT_RUN) tests/cases/damage_vt.tcl > $(LOGS)/damage_vt.log 2>&1
	@grep '^damage:' $(LOGS)/damage_vt.log
	$(call expect_failure,check_vt_damaged,CHECK_LAYOUT=$(BUILD)/tests/damaged_vt.odb $(LAYOUT_RUN) scripts/check_vt.tcl,slvt_share)

# M6 and M7 tracks taken by the power grid
check-grid: $(CHECKED_LAYOUT)
	CHECK_LAYOUT=$(CHECKED_LAYOUT) $(LAYOUT_RUN) scripts/check_grid.tcl

check-grid-fails: $(CHECKED_LAYOUT)
	@mkdir -p $(BUILD)/tests $(LOGS)
	DAMAGE_INPUT=$(CHECKED_LAYOUT) DAMAGE_OUTPUT=$(BUILD)/tests/damaged_grid.odb $(LAYOUT_RUN) tests/cases/damage_grid.tcl > $(LOGS)/damage_grid.log 2>&1
	@grep '^damage:' $(LOGS)/damage_grid.log
	$(call expect_failure,check_grid_damaged,CHECK_LAYOUT=$(BUILD)/tests/damaged_grid.odb $(LAYOUT_RUN) scripts/check_grid.tcl,M6 M7)

# no shape on the dropped layers
check-gds: $(CHECKED_GDS)
	$(PYTHON_EXE) scripts/check_gds.py $(CHECKED_GDS)

check-gds-fails: $(CHECKED_GDS)
	@mkdir -p $(BUILD)/tests $(LOGS)
	$(PYTHON_EXE) tests/cases/damage_gds.py $(CHECKED_GDS) $(BUILD)/tests/damaged.gds
	$(call expect_failure,check_gds_damaged,$(PYTHON_EXE) scripts/check_gds.py $(BUILD)/tests/damaged.gds,M8 M9 V7 V8)

# placed cells of a routed layout against the plan
COUNTED_CHECK_LAYOUT ?= $(BUILD)/final/iprs.odb

check-count: $(COUNTED_CHECK_LAYOUT)
	CHECK_LAYOUT=$(COUNTED_CHECK_LAYOUT) $(LAYOUT_RUN) scripts/check_count.tcl

# an empty layout, and the placed layout without its buffers and delay cells
check-count-fails: $(BUILD)/place/iprs.odb
	@mkdir -p $(BUILD)/tests $(LOGS)
	$(call expect_failure,check_count_empty,CHECK_LAYOUT=tests/cases/empty.def $(LAYOUT_RUN) scripts/check_count.tcl,count)
	DAMAGE_INPUT=$(BUILD)/place/iprs.odb DAMAGE_OUTPUT=$(BUILD)/tests/damaged_count.odb $(LAYOUT_RUN) tests/cases/damage_count.tcl > $(LOGS)/damage_count.log 2>&1
	@grep '^damage:' $(LOGS)/damage_count.log
	$(call expect_failure,check_count_damaged,CHECK_LAYOUT=$(BUILD)/tests/damaged_count.odb $(LAYOUT_RUN) scripts/check_count.tcl,count)

# the hand-off views read back: abstract pins against the final DEF, and the port timing of each
# Liberty view against the block's own on its parasitics, a corner a session
TIMER_RUN ?= sta -no_init -no_splash -exit
VIEWS_RUN = $(PYTHON_EXE) scripts/compare_views.py --def $(HANDOFF_FROM)/final/iprs.def \
            --layout $(HANDOFF_FROM)/final/iprs.odb --spef $(HANDOFF_FROM)/final/iprs.spef \
            --layout-run "$(LAYOUT_RUN)" --timer "$(TIMER_RUN)"

check-views: $(HANDOFF)/MANIFEST
	$(VIEWS_RUN) --views $(HANDOFF) --out $(HANDOFF_FROM)/views_read

check-views-fails: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_FROM)/tests $(LOGS)
	$(PYTHON_EXE) tests/cases/damage_views.py $(HANDOFF) $(HANDOFF_FROM)/tests/damaged_views
	$(call expect_failure,check_views_damaged,$(VIEWS_RUN) --views $(HANDOFF_FROM)/tests/damaged_views --out $(HANDOFF_FROM)/tests/damaged_views/read --corners slow,pin_shapes setup/slow)
