# paths and threads
set build [expr {[info exists ::env(IPRS_BUILD)] ? $::env(IPRS_BUILD) : "build/iprs"}]
set platform [expr {[info exists ::env(IPRS_PLATFORM)] ? $::env(IPRS_PLATFORM) : "$build/platform"}]
set threads [expr {[info exists ::env(IPRS_THREADS)] ? $::env(IPRS_THREADS) : 8}]
set reports $build/reports

# library
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set sram_master fakeram7_64x256
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# floorplan
# The outline was frozen at RTL freeze from the area of that netlist, 46% utilization and a height of
# 1.3 times the width, so later netlists are placed in it unchanged.
set die_width 207.63
set die_height 268.92
set core_margin 1.08
set target_utilization 0.46
set aspect 1.3

# Each facing pair merges its two banks into one lane in the channel, so about one macro's worth of
# signal nets (256 write data, 256 read data toward the pd_* pins, address and controls) runs
# vertically through each channel. They use M3 and M5 at their pitch, half of the tracks usable.
set channel_nets 523
set channel_track_share 0.5
set channel_pitches {0.036 0.048}
set macro_halo 1.08
set macro_pin_layer M4

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_north_layer M5
set corner_keepout 2.0

# taps
set tap_distance 25

# power grid
# Rails repeat every two rows, VSS first. The strap pitch is a whole number of rail pairs, and the
# M6 straps of the two nets sit an odd number of rows apart, so each lies on a rail of its own net.
set rail_width 0.018
set strap_layer_horizontal M6
set strap_layer_vertical M7
set strap_pitch 6.48
# M7 straps are as wide as the kit allows an M7 line (0.64 um).
set vertical_strap_width 0.64
set horizontal_strap_width 0.288
set horizontal_strap_pitch 6.48
set horizontal_strap_offset 0.54
set horizontal_strap_spacing 2.97
set strap_share_limit 0.30
set cut_pitch {0.34 0.08}
set strap_clearance 0.3
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {29.58 9.48}
set band_bump_offset 11.7

# placement
set place_density 0.52
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# clock gate copies
# The core is cut into regions, and each gate is copied once for every cluster of its registers in a
# region. The copies drive their registers without a leaf buffer, so a cluster holds no more than a
# strong gate can drive within the clock slew limit.
set clock_region_columns 8
set clock_region_rows 8
set clock_cluster_least 8
set clock_cluster_largest 32
set clock_cluster_span 30
set clock_free_driver BUFx4_ASAP7_75t_SL

# scan
set scan_chains 32
set scan_clock_bands 4
set scan_pin_spacing 0.48

# repair
set setup_margin 0.0
set slew_margin 10
set capacitance_margin 10

# clock tree
# Estimates take clock wires at the resistance of M5, the middle of the leaf layers, in place of the
# platform's higher figure.
set clock_wire_layer M5
set clock_trunk_layers M6-M7
# SLVT clock cells keep the insertion under its limit at the slow corner with the late derate.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_spacing {M6:M7 *2}

# region taps and leaves
# Gates and ungated leaf drivers are sized, threshold flavour included, to one latency below the tap.
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_tap_loads 24
set clock_slew_limit 50
set clock_tap_cells {}
foreach vt {SL L R} {
    foreach size {2 3 4 6f 8 10 12f 16f} {
        lappend clock_tap_cells BUFx${size}_ASAP7_75t_$vt
    }
}
set clock_gate_cells {}
foreach vt {SL L R} {
    foreach size {1 2 3 4 5} {
        lappend clock_gate_cells ICGx${size}_ASAP7_75t_$vt
    }
}
set clock_free_drivers {}
set clock_delay_cells {}
foreach vt {SL L R} {
    foreach size {3 4 6f} {
        lappend clock_free_drivers BUFx${size}_ASAP7_75t_$vt
    }
    foreach size {2 3 4} {
        lappend clock_delay_cells BUFx${size}_ASAP7_75t_$vt
    }
}

# SRAM clock
# The first guess of a tap's delay is its buffer, its feed and the wire between, later tries learn
# the wire.
set sram_clock_advance 50
set sram_tap_buffer BUFx12f_ASAP7_75t_SL
set sram_tap_delay 45
set sram_tap_delay_per_um 0.6
set sram_tap_tries 24
set sram_tap_tolerance 6

# repair after the tree
# Hold repair may use the kit's delay cells, which the general list bars with the other xp sizes.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global route
set routing_adjustments {M2 0.4 M3 0.2 M4-M5 0.1 M6-M7 0.0}
set congestion_iterations 100

# finish
# The filler beside a cell takes that cell's threshold implant, so each flavour has its own.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules [expr {[info exists ::env(IPRS_EXTRACTION_RULES)] ? $::env(IPRS_EXTRACTION_RULES) :
                            "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"}]
