# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/check_count.tcl, LAYOUT a routed .odb or .def
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/final/iprs.odb"}]

# the specification's plan and its tolerance, and the requirements' figure
# The plan's subtotal holds every part but the hold delay cells. The count may lie between that subtotal
# with no hold delay cells and the same with them at twice their planned share of 5%.
set planned 78000
set subtotal 74150
set lowest $subtotal
set highest [expr {int(ceil($subtotal / 0.90))}]
set required 50000

proc finish {word item detail} {
    global layout
    puts "instance count of $layout"
    puts [format "%s %-10s %s" $word $item $detail]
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
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design"
    }
} message]} {
    finish FAIL count "could not read the layout: $message"
}

# Taps, fill and decaps have supply pins only and are counted apart.
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# placed instances by kind
set macros 0
set physical 0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[physical_only $master]} {
        incr physical
    } else {
        incr cells
    }
}
if {$cells == 0} {
    finish FAIL count "no placed cell, $unplaced unplaced instances"
}
set detail [format "%d placed cells, %.3f times the planned %d (%d to %d allowed) and %.2f times the required %d, beside %d macros, %d taps, fill and decaps, %d unplaced" \
    $cells [expr {double($cells) / $planned}] $planned $lowest $highest [expr {double($cells) / $required}] $required $macros $physical $unplaced]
finish [expr {$cells >= $lowest && $cells <= $highest ? "PASS" : "FAIL"}] count $detail
