SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# synthesis: netlist, reports and counts in the stage folder
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl -files $(RTL_LIST) -platform $(PLATFORM_DIR) -out $(BUILD)/synth \
            -threads $(THREADS) -parse_depth $(PARSE_DEPTH)

# synthesis of the ECO's patched copy, with the same script
ECO_SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl -files $(ECO)/src/rtl/files.f -platform $(PLATFORM_DIR) -out $(ECO)/synth \
                -threads $(THREADS) -parse_depth $(PARSE_DEPTH)

# layout: one Tcl script of flow/ a stage
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash

# the global route's overflow figure against laypnr's own total, which OpenROAD does not print
ifeq ($(LAYOUT_TOOL),laypnr)
ROUTE_OVERFLOW_CHECK = bash tools/route_overflow.sh $(BUILD)/reports/global_route.final_route.log \
                       $(BUILD)/reports/global_route.overflow.txt
endif

include tools/eqcheck.mk
