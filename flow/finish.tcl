source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

read_platform {slow fast}
read_db $build/route/iprs.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# antennas
set antennas [check_antennas -report_file $reports/final.antenna.txt]
if {$antennas} {
    error "final: $antennas antenna violations"
}

# filler cells and supplies
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose

save_stage $build/final iprs

# timing on extracted wires
# The views are written first, because extraction drops the router's patches. One rule set serves
# both corners, and each corner reads the parasitics on its own.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/iprs.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/iprs.spef
}
report_clock_tree final
set text "final: max slew violations [slew_violations], scan_en included"
puts $text
set channel [open $reports/final.slew.txt w]
puts $channel $text
close $channel
report_corners final
report_stage final
