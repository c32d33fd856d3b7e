.DEFAULT_GOAL := all
THREADS ?= 8
PARSE_DEPTH ?= 96
RTL_LIST ?= rtl/files.f

BUILD := build/iprs
PLATFORM_DIR := $(BUILD)/platform
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
INSTALLED_PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

export IPRS_PLATFORM := $(PLATFORM_DIR)
export IPRS_BUILD := $(BUILD)
export IPRS_THREADS := $(THREADS)

RTL_FILES := $(RTL_LIST) $(wildcard $(dir $(RTL_LIST))*.f $(dir $(RTL_LIST))*.sv $(dir $(RTL_LIST))*.svh $(dir $(RTL_LIST))*.v)
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(CONSTRAINTS) $(STAMPS)/platform.sum

.PHONY: all platform synth floorplan swap global clock_gates stitch place cts route final gds views handoff clean check-layout check-layout-fails FORCE
.DELETE_ON_ERROR:

all: place

# A stage reruns when the content of its inputs changes: each sum file is rewritten only when the hash
# of those contents and of the stage's variables differs from the one it holds. The new hash goes to a
# file of the shell's own, because the parts of CI check the same stamps from make calls side by side.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo $(2); sha256sum $(1); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# run a stage with its log and its wall time
define run
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$(1) $$((end - start)) s exit $$status" >> $(BUILD)/reports/times.txt; \
	tail -n 5 $(LOGS)/$(1).log; \
	exit $$status
endef

# seven-metal platform
$(STAMPS)/platform.sum: flow/tech7.tcl FORCE
	$(call stamp,flow/tech7.tcl,$(INSTALLED_PLATFORM))

$(PLATFORM_DIR)/done: $(STAMPS)/platform.sum
	rm -rf $(PLATFORM_DIR)
	$(call run,platform,tclsh flow/tech7.tcl $(INSTALLED_PLATFORM) $(PLATFORM_DIR))
	touch $@

platform: $(PLATFORM_DIR)/done

# synthesis
$(STAMPS)/synth.sum: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(STAMPS)/platform.sum FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(STAMPS)/platform.sum,$(PARSE_DEPTH))

$(BUILD)/synth/iprs.v: $(STAMPS)/synth.sum $(PLATFORM_DIR)/done
	$(call run,synth,$(SYNTH_RUN))

synth: $(BUILD)/synth/iprs.v

# floorplan: outline, macros, pins, taps, power grid
$(STAMPS)/floorplan.sum: $(BUILD)/synth/iprs.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/synth/iprs.v flow/floorplan.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/floorplan/floorplan.odb: $(STAMPS)/floorplan.sum $(PLATFORM_DIR)/done
	$(call run,floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/floorplan.odb

# scan flip-flop swap
$(STAMPS)/swap.sum: $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/swap/swap.odb: $(STAMPS)/swap.sum
	$(call run,swap,$(LAYOUT_RUN) flow/scan_swap.tcl)

swap: $(BUILD)/swap/swap.odb

# global placement
$(STAMPS)/global.sum: $(BUILD)/swap/swap.odb flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/swap/swap.odb flow/global_place.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/global/global.odb: $(STAMPS)/global.sum
	$(call run,global,$(LAYOUT_RUN) flow/global_place.tcl)

global: $(BUILD)/global/global.odb

# clock gate copies by region
$(STAMPS)/clock_gates.sum: $(BUILD)/global/global.odb flow/clock_gates.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/global/global.odb flow/clock_gates.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/clock_gates/clock_gates.odb: $(STAMPS)/clock_gates.sum
	$(call run,clock_gates,$(LAYOUT_RUN) flow/clock_gates.tcl)

clock_gates: $(BUILD)/clock_gates/clock_gates.odb

# scan stitching by location
$(STAMPS)/stitch.sum: $(BUILD)/clock_gates/clock_gates.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/clock_gates/clock_gates.odb flow/scan_stitch.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/stitch/stitch.odb: $(STAMPS)/stitch.sum
	$(call run,stitch,$(LAYOUT_RUN) flow/scan_stitch.tcl)

stitch: $(BUILD)/stitch/stitch.odb

# detailed placement and repair
$(STAMPS)/place.sum: $(BUILD)/stitch/stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/stitch/stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/place/iprs.odb: $(STAMPS)/place.sum
	$(call run,place,$(LAYOUT_RUN) flow/detail_place.tcl)

place: $(BUILD)/place/iprs.odb

# clock tree and repair against it
$(STAMPS)/cts.sum: $(BUILD)/place/iprs.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/place/iprs.odb flow/cts.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/cts/iprs.odb: $(STAMPS)/cts.sum
	$(call run,cts,$(LAYOUT_RUN) flow/cts.tcl)

cts: $(BUILD)/cts/iprs.odb

# global route and repair on the routes
$(STAMPS)/global_route.sum: $(BUILD)/cts/iprs.odb flow/global_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/cts/iprs.odb flow/global_route.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/global_route/iprs.odb: $(STAMPS)/global_route.sum
	$(call run,global_route,$(LAYOUT_RUN) flow/global_route.tcl)

# detailed route, and hold repair on its extracted wires
EXTRACTION_RULES := $(INSTALLED_PLATFORM)/rcx_patterns.rules
export IPRS_EXTRACTION_RULES := $(EXTRACTION_RULES)

$(STAMPS)/detail_route.sum: $(BUILD)/global_route/iprs.odb flow/detail_route.tcl $(EXTRACTION_RULES) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/global_route/iprs.odb flow/detail_route.tcl $(EXTRACTION_RULES) $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/route/iprs.odb: $(STAMPS)/detail_route.sum
	$(call run,detail_route,$(LAYOUT_RUN) flow/detail_route.tcl)

route: $(BUILD)/route/iprs.odb

# antennas, filler cells, supplies, extracted timing and the final views

$(STAMPS)/final.sum: $(BUILD)/route/iprs.odb flow/finish.tcl $(EXTRACTION_RULES) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/route/iprs.odb flow/finish.tcl $(EXTRACTION_RULES) $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/final/iprs.odb: $(STAMPS)/final.sum
	$(call run,final,$(LAYOUT_RUN) flow/finish.tcl)

final: $(BUILD)/final/iprs.odb

# GDS merge of the final layout with the cell layouts
PYTHON_EXE ?= python3
GDS_RUN = $(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/iprs.def --platform $(PLATFORM_DIR) \
          --technology $(INSTALLED_PLATFORM)/KLayout/asap7.lyt --out $(BUILD)/final/iprs.gds

$(STAMPS)/gds.sum: $(BUILD)/final/iprs.odb flow/gds.py $(STAMPS)/platform.sum FORCE
	$(call stamp,$(BUILD)/final/iprs.def flow/gds.py $(STAMPS)/platform.sum,$(INSTALLED_PLATFORM))

$(BUILD)/final/iprs.gds: $(STAMPS)/gds.sum
	$(call run,gds,$(GDS_RUN))

gds: $(BUILD)/final/iprs.gds

# hand-off views: the LEF abstract and a timing view at SS, TT and FF, each in a session of its own
$(STAMPS)/views.sum: $(BUILD)/final/iprs.odb flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/final/iprs.odb $(BUILD)/final/iprs.spef flow/views.tcl $(LAYOUT_COMMON),$(THREADS))

$(BUILD)/views/done: $(STAMPS)/views.sum
	@rm -rf $(BUILD)/views
	$(call run,views_lef,IPRS_VIEW=lef $(LAYOUT_RUN) flow/views.tcl)
	$(call run,views_slow,IPRS_VIEW=slow $(LAYOUT_RUN) flow/views.tcl)
	$(call run,views_typical,IPRS_VIEW=typical $(LAYOUT_RUN) flow/views.tcl)
	$(call run,views_fast,IPRS_VIEW=fast $(LAYOUT_RUN) flow/views.tcl)
	touch $@

views: $(BUILD)/views/done

# hand-off to chip integration: the views of the final layout in one folder, with their checksums
HANDOFF := $(BUILD)/handoff
HANDOFF_COPIES := $(BUILD)/final/iprs.gds $(BUILD)/final/iprs.v $(BUILD)/final/iprs.spef $(BUILD)/views/iprs.lef \
                  $(BUILD)/views/iprs_ss.lib $(BUILD)/views/iprs_tt.lib $(BUILD)/views/iprs_ff.lib

$(STAMPS)/handoff.sum: $(BUILD)/final/iprs.odb flow/handoff.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(BUILD)/final/iprs.odb $(BUILD)/final/iprs.spef flow/handoff.tcl $(LAYOUT_COMMON),$(THREADS))

$(HANDOFF)/MANIFEST: $(STAMPS)/handoff.sum $(BUILD)/final/iprs.gds $(BUILD)/views/done scripts/check_gds.py
	@rm -rf $(HANDOFF)
	$(PYTHON_EXE) scripts/check_gds.py $(BUILD)/final/iprs.gds
	$(call run,handoff_netlist,IPRS_HANDOFF=netlist $(LAYOUT_RUN) flow/handoff.tcl)
	$(call run,handoff_func,IPRS_HANDOFF=func $(LAYOUT_RUN) flow/handoff.tcl)
	$(call run,handoff_shift,IPRS_HANDOFF=shift $(LAYOUT_RUN) flow/handoff.tcl)
	cp $(HANDOFF_COPIES) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(sort $(notdir $(HANDOFF_COPIES)) iprs_pg.v func.sdc shift.sdc) > MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $@

handoff: $(HANDOFF)/MANIFEST

# floorplan and scan check of the placed layout
check-layout: $(BUILD)/place/iprs.odb
	CHECK_LAYOUT=$(BUILD)/place/iprs.odb $(LAYOUT_RUN) scripts/check_layout.tcl

# the same check on a damaged copy must fail
check-layout-fails: $(BUILD)/place/iprs.odb
	@mkdir -p $(BUILD)/tests $(LOGS)
	DAMAGE_INPUT=$(BUILD)/place/iprs.odb DAMAGE_OUTPUT=$(BUILD)/tests/damaged.odb $(LAYOUT_RUN) tests/cases/damage_layout.tcl > $(LOGS)/damage.log 2>&1
	@grep '^damage:' $(LOGS)/damage.log
	@if CHECK_LAYOUT=$(BUILD)/tests/damaged.odb $(LAYOUT_RUN) scripts/check_layout.tcl > $(LOGS)/check_damaged.log 2>&1; then \
	  cat $(LOGS)/check_damaged.log; echo "check-layout-fails: the check passed a damaged layout"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_damaged.log
	@for item in macros pin_sides scan_chains; do \
	  grep -q "^FAIL $$item " $(LOGS)/check_damaged.log || { echo "check-layout-fails: $$item was not reported"; exit 1; }; \
	done
	@echo "check-layout-fails: the check failed the damaged layout on each fault"

clean:
	rm -rf $(BUILD)

include scripts/checks.mk

# what CI runs at every landing
# The sources' checks need no layout, so they run beside the flow through placement. Once the layout
# is placed, the early sign-off, the equivalence proofs and the layout checks run side by side. Each part
# writes its own log, printed whole when the part ends, and adds its wall time to the stage times.
SIGNOFF ?= signoff
SOURCE_CHECKS := lock,design,bench,coverage,mutants
LAYOUT_PARTS := ci-equivalence ci-early ci-checks

define ci_part
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "== ci $(1) started"
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/ci_$(1).log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	echo "ci_$(1) $$seconds s exit $$status" >> $(BUILD)/reports/times.txt; \
	echo "== ci $(1), $$seconds s, exit $$status"; \
	cat $(LOGS)/ci_$(1).log; \
	exit $$status
endef

ci:
	$(MAKE) -j 4 ci-sources $(LAYOUT_PARTS)

# the same without the sources' checks
ci-layout:
	$(MAKE) -j 3 $(LAYOUT_PARTS)

ci-sources:
	$(call ci_part,sources,$(SIGNOFF) run signoff/iprs.toml --only $(SOURCE_CHECKS) --out build/signoff/ci-sources)

ci-equivalence: $(BUILD)/place/iprs.odb
	$(call ci_part,equivalence,$(MAKE) equivalence equivalence-fails)

ci-early: $(BUILD)/place/iprs.odb
	$(call ci_part,early,$(SIGNOFF) run signoff/iprs.toml --early $(BUILD)/place/iprs.def --out build/signoff/ci-early)

ci-checks: $(BUILD)/place/iprs.odb
	$(call ci_part,checks,$(MAKE) check-layout check-layout-fails check-vt check-vt-fails check-grid check-grid-fails \
	  check-count check-count-fails check-insertion-fails scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails)

.PHONY: ci ci-layout ci-sources $(LAYOUT_PARTS)

include scripts/scan.mk

# the whole sign-off of the level from the sources: the command, then the project's own checks on the
# final layout
# Four jobs at a time keep the mutant proof and the layout checks within the machine's memory; the rtl
# check's reader alone needs more than the machine has (run 5).
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff: gds views
	$(SIGNOFF) run signoff/iprs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) check-layout check-vt check-grid check-gds check-count CHECKED_LAYOUT=$(BUILD)/final/iprs.odb
	$(MAKE) check-insertion CLOCK_TREE_LAYOUT=$(BUILD)/final/iprs.odb
	$(MAKE) scan-shift SCAN_STAGE=final
	$(MAKE) reset-xcheck
	$(MAKE) equivalence-final

.PHONY: signoff

# unoptimised elaborated size of each module, as the sign-off's rtl check elaborates it
elaboration-size:
	scripts/elaboration_size.sh $(RTL_LIST) $(BUILD)/elaboration

.PHONY: elaboration-size

# placed cells by origin: synthesized units, port buffers, clock tree, repair and hold cells
COUNTED_LAYOUT ?= $(BUILD)/final/iprs.odb

count-breakdown: $(COUNTED_LAYOUT)
	CHECK_LAYOUT=$(COUNTED_LAYOUT) $(LAYOUT_RUN) scripts/count_breakdown.tcl

.PHONY: count-breakdown

# the README's layout picture: units, macros and pins of the final DEF, with the cell sizes of the LEFs
PICTURE_LAYOUT ?= $(BUILD)/final/iprs.def
PICTURE_LEF ?= $(PLATFORM_DIR)/lef

$(BUILD)/final/iprs.def: $(BUILD)/final/iprs.odb

picture: $(PICTURE_LAYOUT) $(wildcard $(PICTURE_LEF)/*.lef) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PICTURE_LAYOUT) $(PICTURE_LEF) doc/layout.png

.PHONY: picture
