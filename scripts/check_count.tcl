# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/check_count.tcl, LAYOUT a placed .odb or .def
# The count is a plan figure and not a limit: the check fails only on a layout that cannot be read or
# holds no placed instance.
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/place/iprs.odb"}]
# the specification's derivation in Sizes and margins, and the requirements' figure
set planned 78000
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
finish PASS count [format "%d placed cells, %.2f times the planned %d and %.2f times the required %d, beside %d macros, %d taps, fill and decaps, %d unplaced" \
    $cells [expr {double($cells) / $planned}] $planned [expr {double($cells) / $required}] $required $macros $physical $unplaced]
