.DEFAULT_GOAL := all
THREADS ?= 8
PARSE_DEPTH ?= 96
RTL_LIST ?= rtl/files.f

BUILD := build/iprs
ECO := build/iprs_ttl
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
	$(ROUTE_OVERFLOW_CHECK)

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

# hand-off to chip integration: the views of a final layout in one folder, with their checksums
# Release 1.1, the ECO's layout, is the one handed off; HANDOFF_FROM=$(BUILD) gives release 1.0's.
HANDOFF_FROM ?= $(ECO)
HANDOFF := $(HANDOFF_FROM)/handoff
HANDOFF_COPIES := $(HANDOFF_FROM)/final/iprs.gds $(HANDOFF_FROM)/final/iprs.v $(HANDOFF_FROM)/final/iprs.spef \
                  $(HANDOFF_FROM)/views/iprs.lef $(HANDOFF_FROM)/views/iprs_ss.lib $(HANDOFF_FROM)/views/iprs_tt.lib \
                  $(HANDOFF_FROM)/views/iprs_ff.lib

$(HANDOFF_FROM)/stamps/handoff.sum: $(HANDOFF_FROM)/final/iprs.odb flow/handoff.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(HANDOFF_FROM)/final/iprs.odb $(HANDOFF_FROM)/final/iprs.spef flow/handoff.tcl $(LAYOUT_COMMON),$(THREADS))

$(HANDOFF)/MANIFEST: $(HANDOFF_FROM)/stamps/handoff.sum $(HANDOFF_FROM)/final/iprs.gds $(HANDOFF_FROM)/views/done scripts/check_gds.py
	@rm -rf $(HANDOFF)
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_FROM)/final/iprs.gds
	$(call run,handoff_netlist,IPRS_BUILD=$(HANDOFF_FROM) IPRS_HANDOFF=netlist $(LAYOUT_RUN) flow/handoff.tcl)
	$(call run,handoff_func,IPRS_BUILD=$(HANDOFF_FROM) IPRS_HANDOFF=func $(LAYOUT_RUN) flow/handoff.tcl)
	$(call run,handoff_shift,IPRS_BUILD=$(HANDOFF_FROM) IPRS_HANDOFF=shift $(LAYOUT_RUN) flow/handoff.tcl)
	cp $(HANDOFF_COPIES) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(sort $(notdir $(HANDOFF_COPIES)) iprs_pg.v func.sdc shift.sdc) > MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $@

handoff: $(HANDOFF)/MANIFEST

# release 1.0's and release 1.1's hand-off views as the chip sees them: only the flag bits may differ
RELEASE_CHANGED_PINS := hv0_data[13],hv1_data[13]

compare-releases: $(HANDOFF)/MANIFEST
	$(MAKE) handoff HANDOFF_FROM=$(BUILD)
	$(PYTHON_EXE) scripts/compare_handoff.py $(BUILD)/handoff $(ECO)/handoff --changed "$(RELEASE_CHANGED_PINS)"

# release 1.0 against itself, where the named pins keep their arcs
compare-releases-fails:
	$(MAKE) handoff HANDOFF_FROM=$(BUILD)
	$(call expect_failure,compare_releases_same,$(PYTHON_EXE) scripts/compare_handoff.py $(BUILD)/handoff $(BUILD)/handoff \
	  --changed "$(RELEASE_CHANGED_PINS)",arcs/ss arcs/tt arcs/ff)

.PHONY: compare-releases compare-releases-fails

# floorplan and scan check of a layout, the placed one unless named
CHECKED_LAYOUT ?= $(BUILD)/place/iprs.odb

check-layout: $(CHECKED_LAYOUT)
	CHECK_LAYOUT=$(CHECKED_LAYOUT) $(LAYOUT_RUN) scripts/check_layout.tcl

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

# release 1.1: the TTL expired flag, an ECO on release 1.0's final database
# The patches of eco/ are applied to a copy of the sources, the copy is synthesized with the same
# script, and the ECO stage takes the new registers' cones from that netlist into the routed database.
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := eco/rtl.patch eco/bench.patch
BENCH_FILES := $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

define eco_run
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "== eco $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(ECO)/logs/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$(1) $$((end - start)) s exit $$status" >> $(ECO)/reports/times.txt; \
	tail -n 8 $(ECO)/logs/$(1).log; \
	exit $$status
endef

define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@{ echo $(2); sha256sum $(1); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: eco-sources eco-synth eco eco-final eco-gds eco-views eco-registers-fails

# patched copy of the sources; file lists point into the copy
$(ECO_STAMPS)/sources.sum: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) FORCE
	$(call eco_stamp,$(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES),$(ECO))

$(ECO)/src/done: $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -i 's|^\(-f \)\?rtl/|\1$(ECO)/src/rtl/|' $(ECO)/src/rtl/files.f $(ECO)/src/rtl/chain.f
	touch $@

eco-sources: $(ECO)/src/done

# Synthesis follows the patched RTL alone, so that a change to the bench patch leaves it and the ECO be.
$(ECO_STAMPS)/synth.sum: $(ECO)/src/done tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(STAMPS)/platform.sum FORCE
	$(call eco_stamp,$(ECO)/src/rtl/* tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(STAMPS)/platform.sum,$(PARSE_DEPTH))

$(ECO)/synth/iprs.v: $(ECO_STAMPS)/synth.sum $(PLATFORM_DIR)/done
	$(call eco_run,synth,$(ECO_SYNTH_RUN))

eco-synth: $(ECO)/synth/iprs.v

# The ECO goes ahead only if the patched synthesis keeps every register of release 1.0 by name. The
# comparison runs bare, not into a pipe, so that its own exit status stops the recipe.
$(ECO)/synth/patch.txt: $(ECO)/synth/iprs.v $(BUILD)/synth/iprs.v scripts/compare_registers.py scripts/eco_cones.py
	$(PYTHON_EXE) scripts/compare_registers.py $(BUILD)/synth/registers.tsv $(ECO)/synth/registers.tsv \
	  --added $(ECO)/synth/added.txt
	$(PYTHON_EXE) scripts/eco_cones.py $(ECO)/synth/iprs.v $(ECO)/synth/registers.tsv $(ECO)/synth/added.txt $@.new
	mv $@.new $@

# the comparison the other way round drops registers, and must stop the ECO
eco-registers-fails: $(ECO)/synth/iprs.v $(BUILD)/synth/iprs.v
	@mkdir -p $(ECO)/tests
	$(call expect_failure,eco_registers_reversed,$(PYTHON_EXE) scripts/compare_registers.py $(ECO)/synth/registers.tsv \
	  $(BUILD)/synth/registers.tsv --added $(ECO)/tests/added.txt,registers)

# the ECO on release 1.0's final database: cones, places, clocks, scan, incremental routing
$(ECO_STAMPS)/eco.sum: $(BUILD)/final/iprs.odb $(ECO)/synth/patch.txt flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(call eco_stamp,$(BUILD)/final/iprs.odb $(ECO)/synth/patch.txt $(ECO)/synth/registers.tsv flow/eco.tcl $(LAYOUT_COMMON),$(THREADS))

$(ECO)/route/iprs.odb: $(ECO_STAMPS)/eco.sum
	$(call eco_run,eco,IPRS_BUILD=$(ECO) IPRS_ECO_START=$(BUILD)/final/iprs.odb IPRS_ECO_PATCH=$(ECO)/synth/patch.txt \
	  IPRS_ECO_REGISTERS=$(ECO)/synth/registers.tsv $(LAYOUT_RUN) flow/eco.tcl)

eco: $(ECO)/route/iprs.odb

# fill, supplies and extraction as for release 1.0
$(ECO_STAMPS)/final.sum: $(ECO)/route/iprs.odb flow/finish.tcl $(EXTRACTION_RULES) $(LAYOUT_COMMON) FORCE
	$(call eco_stamp,$(ECO)/route/iprs.odb flow/finish.tcl $(EXTRACTION_RULES) $(LAYOUT_COMMON),$(THREADS))

$(ECO)/final/iprs.odb: $(ECO_STAMPS)/final.sum
	$(call eco_run,final,IPRS_BUILD=$(ECO) $(LAYOUT_RUN) flow/finish.tcl)

$(ECO)/final/iprs.def: $(ECO)/final/iprs.odb

eco-final: $(ECO)/final/iprs.odb

$(ECO_STAMPS)/gds.sum: $(ECO)/final/iprs.odb flow/gds.py $(STAMPS)/platform.sum FORCE
	$(call eco_stamp,$(ECO)/final/iprs.def flow/gds.py $(STAMPS)/platform.sum,$(INSTALLED_PLATFORM))

$(ECO)/final/iprs.gds: $(ECO_STAMPS)/gds.sum
	$(call eco_run,gds,$(PYTHON_EXE) flow/gds.py --def $(ECO)/final/iprs.def --platform $(PLATFORM_DIR) \
	  --technology $(INSTALLED_PLATFORM)/KLayout/asap7.lyt --out $(ECO)/final/iprs.gds)

eco-gds: $(ECO)/final/iprs.gds

$(ECO_STAMPS)/views.sum: $(ECO)/final/iprs.odb flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(call eco_stamp,$(ECO)/final/iprs.odb $(ECO)/final/iprs.spef flow/views.tcl $(LAYOUT_COMMON),$(THREADS))

$(ECO)/views/done: $(ECO_STAMPS)/views.sum
	@rm -rf $(ECO)/views
	$(call eco_run,views_lef,IPRS_BUILD=$(ECO) IPRS_VIEW=lef $(LAYOUT_RUN) flow/views.tcl)
	$(call eco_run,views_slow,IPRS_BUILD=$(ECO) IPRS_VIEW=slow $(LAYOUT_RUN) flow/views.tcl)
	$(call eco_run,views_typical,IPRS_BUILD=$(ECO) IPRS_VIEW=typical $(LAYOUT_RUN) flow/views.tcl)
	$(call eco_run,views_fast,IPRS_BUILD=$(ECO) IPRS_VIEW=fast $(LAYOUT_RUN) flow/views.tcl)
	touch $@

eco-views: $(ECO)/views/done

clean:
	rm -rf $(BUILD) $(ECO)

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
	$(MAKE) -j 6 ci-sources ci-sources-eco ci-eco $(LAYOUT_PARTS)

# the same without the sources' checks
ci-layout:
	$(MAKE) -j 3 $(LAYOUT_PARTS)

ci-sources:
	$(call ci_part,sources,$(SIGNOFF) run signoff/iprs.toml --only $(SOURCE_CHECKS) --out build/signoff/ci-sources)

# the same checks on the ECO's patched sources, and the register comparison that gates the ECO
ci-sources-eco: $(ECO)/src/done
	$(call ci_part,sources_eco,$(SIGNOFF) run signoff/iprs_ttl.toml --only $(SOURCE_CHECKS) --out build/signoff/ci-sources-ttl)

ci-eco: $(BUILD)/synth/iprs.v
	$(call ci_part,eco,$(MAKE) $(ECO)/synth/patch.txt eco-registers-fails)

ci-equivalence: $(BUILD)/place/iprs.odb
	$(call ci_part,equivalence,$(MAKE) equivalence equivalence-fails)

ci-early: $(BUILD)/place/iprs.odb
	$(call ci_part,early,$(SIGNOFF) run signoff/iprs.toml --early $(BUILD)/place/iprs.def --out build/signoff/ci-early)

ci-checks: $(BUILD)/place/iprs.odb
	$(call ci_part,checks,$(MAKE) check-layout check-layout-fails check-vt check-vt-fails check-grid check-grid-fails \
	  check-count-fails check-insertion-fails scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails)

.PHONY: ci ci-layout ci-sources ci-sources-eco ci-eco $(LAYOUT_PARTS)

include scripts/scan.mk

# the whole sign-off from the sources: release 1.0's database and the ECO on it, the command on the
# ECO's configuration (release 1.1, the design that ships), then the project's own checks on both layouts
# Eight jobs fit in the machine's memory with the rtl check's reader (runs 10 and 11).
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: gds views eco-gds eco-views
	$(SIGNOFF) run signoff/iprs_ttl.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) eco-checks

# release 1.0's configuration, which stands while its final DEF, netlist and SPEF are unchanged
signoff-1.0: gds views
	$(SIGNOFF) run signoff/iprs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# the project's own checks on release 1.0's final layout
own-checks: gds
	$(MAKE) check-layout check-vt check-grid check-gds check-count CHECKED_LAYOUT=$(BUILD)/final/iprs.odb \
	  COUNTED_CHECK_LAYOUT=$(BUILD)/final/iprs.odb
	$(MAKE) check-insertion CLOCK_TREE_LAYOUT=$(BUILD)/final/iprs.odb
	$(MAKE) scan-shift SCAN_STAGE=final
	$(MAKE) reset-xcheck
	$(MAKE) equivalence-final

# the same on the ECO's final layout
eco-checks: eco-gds
	$(MAKE) check-layout check-vt check-grid check-count CHECKED_LAYOUT=$(ECO)/final/iprs.odb \
	  COUNTED_CHECK_LAYOUT=$(ECO)/final/iprs.odb
	$(MAKE) check-gds CHECKED_GDS=$(ECO)/final/iprs.gds
	$(MAKE) check-insertion CLOCK_TREE_LAYOUT=$(ECO)/final/iprs.odb
	$(MAKE) scan-shift SCAN_STAGE=final SCAN_NETLIST=$(ECO)/final/iprs.v SHIFT_BUILD=$(ECO)/scan/shift_final
	$(MAKE) reset-xcheck-eco
	$(MAKE) equivalence-eco

.PHONY: signoff signoff-1.0 own-checks eco-checks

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
