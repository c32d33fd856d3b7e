# usage: gatesyn tools/synth.tcl -files LIST -platform DIR -out DIR -threads N [-parse_depth BYTES]
array set option {-parse_depth ""}
array set option $argv
set platform $option(-platform)
set out $option(-out)
file mkdir $out

# slow corner, lvt first
set_thread_count $option(-threads)
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/fakeram7_64x256.lib
read_lef $platform/lef/tech7.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# cells kept out
# The scan flip-flops come in by the swap after the floorplan, so only flops with an SDFH twin are
# mapped here, and all of them in lvt.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*_R DFFHQN*_SL}

# sources, file lists nested by -f
proc read_list {path} {
    set root [pwd]
    set sources {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [regsub {//.*$|#.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^-[fF]\s+(\S+)$} $line -> nested]} {
            lappend sources {*}[read_list [expr {[file exists $root/$nested] ? "$root/$nested" : "[file dirname $path]/$nested"}]]
        } elseif {[file exists $root/$line]} {
            lappend sources [file normalize $root/$line]
        } elseif {[file exists [file dirname $path]/$line]} {
            lappend sources [file normalize [file dirname $path]/$line]
        } else {
            error "synth: $line of $path not found"
        }
    }
    close $channel
    return $sources
}
set sources [read_list $option(-files)]
if {$option(-parse_depth) ne ""} {
    read_rtl -top iprs -parameter PARSE_DEPTH=$option(-parse_depth) $sources
} else {
    read_rtl -top iprs $sources
}

# registers as written
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/func.sdc

# units by instance path
set unit_of {}
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == true"] {
    dict set unit_of [string map {/ .} [get_full_name $instance]] [get_property $instance ref_name]
}

# The stages only guide the equivalence check; the netlist is the same without them.
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/iprs.v

# equivalence reference
write_reference -findings $out/reference.findings $out/reference.v

# cells by unit
set area_of {}
set counts {}
set units {iprs 1}
dict for {path module} $unit_of {
    dict incr units $module
}
set channel [open $out/iprs.v]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> type name]} continue
    set unit iprs
    set path $name
    while {[set cut [string last . $path]] > 0} {
        set path [string range $path 0 $cut-1]
        if {[dict exists $unit_of $path]} {
            set unit [dict get $unit_of $path]
            break
        }
    }
    if {![dict exists $area_of $type]} {
        dict set area_of $type [get_property [lindex [get_lib_cells $type] 0] area]
    }
    set flavour macro
    regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour
    foreach key [list $unit all] {
        dict incr counts $key,cells
        dict incr counts $key,$flavour
        if {[string match DFF* $type]} {
            dict incr counts $key,flops
        }
        dict set counts $key,area [expr {([dict exists $counts $key,area] ? [dict get $counts $key,area] : 0.0) + [dict get $area_of $type]}]
    }
}
close $channel

set channel [open $out/counts.txt w]
puts $channel [format "%-24s %9s %9s %9s %11s %7s %7s %7s" unit instances cells flops area_um2 lvt rvt slvt]
foreach key [concat [lsort [dict keys $units]] all] {
    set row [list $key [expr {$key eq "all" ? "" : [dict get $units $key]}]]
    foreach field {cells flops area L R SL} {
        lappend row [expr {[dict exists $counts $key,$field] ? [dict get $counts $key,$field] : 0}]
    }
    puts $channel [format "%-24s %9s %9d %9d %11.1f %7d %7d %7d" {*}$row]
}
set slvt [expr {[dict exists $counts all,SL] ? [dict get $counts all,SL] : 0}]
puts $channel [format "slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / [dict get $counts all,cells]}] [dict get $counts all,cells]]
close $channel
