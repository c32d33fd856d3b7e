# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/count_breakdown.tcl, LAYOUT a placed .odb
# Placed cells by origin: synthesized logic by unit, then what the layout stages added.
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/final/iprs.odb"}]
read_db $layout
set block [ord::get_db_block]

proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# Synthesis keeps the instance path in the cell name, and each layout step names its cells with a
# prefix of its own.
proc origin {name master} {
    if {[string match HB* $master]} {
        return "added: hold delay cells"
    }
    if {[string match ICG* $master] && [regexp {_r\d+_\d+_\d+$} $name]} {
        return "added: clock gate copies"
    }
    switch -glob -- $name {
        clkbuf_* - clock_* - sram_clock_* { return "added: clock tree buffers" }
        input* - output* { return "added: port buffers" }
        rebuffer* - load_slew* - remap* - split* - wire* - max_* - gain* - hold* - place* {
            return "added: repair buffers and restructured logic"
        }
        _* { return "synthesized: top level" }
    }
    set path [split [string map {\\ {}} $name] .]
    if {[llength $path] < 2} {
        return "other: $name"
    }
    set unit [lindex $path 0]
    if {[string match g_slice* $unit]} {
        set unit [regsub {\[\d\]$} $unit {}].[lindex $path 1]
    } else {
        regsub {\[\d\]$} $unit {} unit
    }
    return "synthesized: $unit"
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [physical_only $master]} continue
    dict incr counts [origin [$inst getName] [$master getName]]
    incr total
}
if {$total == 0} {
    error "count_breakdown: no placed cell in $layout"
}

puts "placed cells of $layout by origin"
foreach key [lsort [dict keys $counts]] {
    puts [format "%-50s %7d  %5.1f%%" $key [dict get $counts $key] [expr {100.0 * [dict get $counts $key] / $total}]]
}
puts [format "%-50s %7d" total $total]
