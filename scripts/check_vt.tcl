# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/check_vt.tcl, LAYOUT a placed .odb or .def
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/place/iprs.odb"}]
set slvt_limit 0.25

proc finish {word detail} {
    global layout
    puts "threshold mix of $layout"
    puts [format "%s %-10s %s" $word slvt_share $detail]
    puts "$word: 1 item"
    exit [expr {$word eq "PASS" ? 0 : 1}]
}

# layout
if {[catch {
    if {[string match *.def $layout]} {
        read_lef $platform/lef/tech7.lef
        foreach vt {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeram7_64x256.lef
        read_def $layout
    } else {
        read_db $layout
    }
} message]} {
    finish FAIL "could not read the layout: $message"
}

# Cells with a function count. Macros, and taps, fill and decaps with supply pins only, do not.
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# cells by threshold flavour
set flavours {L 0 R 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set flavour other
    regexp {_(L|R|SL)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
    finish FAIL "no cell with a function in the layout"
}
set share [expr {double([dict get $flavours SL]) / $cells}]
set detail [format "%.1f%% of %d cells, limit %.0f%% (lvt %d, rvt %d, slvt %d, other %d)" \
    [expr {100 * $share}] $cells [expr {100 * $slvt_limit}] \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other]]
finish [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] $detail
