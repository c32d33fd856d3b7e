source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

set start $::env(IPRS_ECO_START)
set patch $::env(IPRS_ECO_PATCH)

read_platform {slow fast}
read_db $start
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# start placement
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_cells [dict size $start_places]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# the patch
set registers {}
set gates {}
set connections {}
set net_kinds {}
set ports {}
set channel [open $patch]
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        register { dict set registers [lindex $fields 1] [lrange $fields 2 3] }
        gate { dict set gates [lindex $fields 1] [lindex $fields 2] }
        connect { lappend connections [lrange $fields 1 3] }
        net { dict set net_kinds [lindex $fields 1] [lrange $fields 2 end] }
        port { dict set ports [lindex $fields 1] [lindex $fields 2] }
        default { error "eco: unparsed line in $patch: $line" }
    }
}
close $channel
if {![dict size $registers]} {
    error "eco: $patch adds no register"
}

# new cells
# Flip-flops come in as their scan twins, as the swap after the floorplan made them. Their names keep
# the database's escaped brackets, as the start registers' do, or the netlist and the parasitics
# written from the database would name them differently.
set touched {}
set new_cells {}
set new_flops {}
dict for {name entry} $registers {
    set master_name [lindex $entry 0]
    if {![dict exists $scan_twins $master_name]} {
        error "eco: $name is a $master_name, which has no scan twin"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is in the start database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] [string map {[ \\[ ] \\]} $name]]
    lappend new_cells [$inst getName]
    dict set new_flops [$inst getName] 1
}
dict for {name master_name} $gates {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    odb::dbInst_create $block $master $name
    lappend new_cells $name
}

# nets: new ones, and the outputs of registers and gates that the start database has
set nets {}
dict for {key kind} $net_kinds {
    switch -- [lindex $kind 0] {
        new {
            dict set nets $key [odb::dbNet_create $block $key]
        }
        driver {
            lassign [lrange $kind 1 2] inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: boundary $inst_name is not in the start database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${key}_$pin"]
                $iterm connect $net
            }
            dict set nets $key $net
            dict set touched [$net getName] 1
        }
        default {
            error "eco: net $key of kind $kind is not handled"
        }
    }
}
foreach connection $connections {
    lassign $connection inst_name pin key
    [[$block findInst $inst_name] findITerm $pin] connect [dict get $nets $key]
}

# output ports
# A port that release 1.0 ties low has a tie cell behind its port buffer. The buffer stays, and takes
# the new driver in place of the tie.
set dead {}
dict for {port key} $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    while {1} {
        set input [[$buffer findITerm A] getNet]
        set driver [[$input getFirstOutput] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} break
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "eco: $port is driven through [$driver getName], not by a tie cell behind buffers"
        }
        set buffer $driver
    }
    [$buffer findITerm A] connect [dict get $nets $key]
    lappend dead $input
    dict set touched [[dict get $nets $key] getName] 1
}

# cells that drive nothing any more
set removed {}
while {[llength $dead]} {
    set net [lindex $dead end]
    set dead [lrange $dead 0 end-1]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead [$iterm getNet]
            }
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# first places
# Each new cell starts at the mean place of the cells on its nets: the driver of a start net, since
# those fan out widely, and every cell of a new net. Fifty rounds of averaging settle the cells that
# only see each other.
set anchors {}
foreach name $new_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[string match eco_net_* [$net getName]]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend anchors $name [[$other getInst] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend anchors $name "port [$bterm getName]"
            }
        } else {
            lappend anchors $name [[[$net getFirstOutput] getInst] getName]
        }
    }
}
set core [$block getCoreArea]
set place {}
foreach name $new_cells {
    dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc place_of {name} {
    global place block
    if {[dict exists $place $name]} {
        return [dict get $place $name]
    }
    if {[string match "port *" $name]} {
        set box [[lindex [[$block findBTerm [lindex $name 1]] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$block findInst $name] getLocation]
}
for {set round 0} {$round < 50} {incr round} {
    set sums {}
    foreach {name other} $anchors {
        lassign [place_of $other] x y
        dict lappend sums $name [list $x $y]
    }
    foreach name $new_cells {
        set points [dict get $sums $name]
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        dict set place $name [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
    }
}

foreach name $new_cells {
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $place $name]
    $inst setPlacementStatus PLACED
}

# clocks
# Each new flip-flop joins the leaf net of the nearest register behind a copy of its own clock gate,
# and takes its scan enable from the same register.
set behind {}
set channel [open $::env(IPRS_ECO_REGISTERS)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[regexp {behind the clock gate (\S+)} [lindex $fields end] -> gate]} {
        dict lappend behind $gate [lindex $fields 2]
    }
}
close $channel
set clock_joins {}
set neighbour {}
dict for {name entry} $registers {
    set gate [lindex $entry 1]
    lassign [[$block findInst $name] getLocation] x y
    set best ""
    foreach sibling [dict get $behind $gate] {
        if {[dict exists $registers $sibling]} continue
        set other [$block findInst $sibling]
        if {$other eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq ""} {
        error "eco: no register behind $gate for $name"
    }
    dict set neighbour $name [lindex $best 1]
    set clock [[[lindex $best 1] findITerm CLK] getNet]
    [[$block findInst $name] findITerm CLK] connect $clock
    dict set touched [$clock getName] 1
    lappend clock_joins [format "%s on %s, %.1f um from %s" $name [$clock getName] [expr {[lindex $best 0] / 1e3}] [[lindex $best 1] getName]]
}

# scan chains as stitched
# Each chain is walked back from its flip-flops' scan inputs through buffers and delay cells to the
# scan output of the one before, or to its scan_in port.
set previous {}
set next {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} continue
    set net [[$inst findITerm SI] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            dict set heads [[lindex [$net getBTerms] 0] getName] $inst
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: the scan input of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            dict set previous [$inst getName] [$cell getName]
            dict set next [$cell getName] [$inst getName]
            break
        }
        set net [[$cell findITerm A] getNet]
    }
}
set chains {}
dict for {port head} $heads {
    set members [list [$head getName]]
    while {[dict exists $next [lindex $members end]]} {
        lappend members [dict get $next [lindex $members end]]
    }
    dict set chains $port $members
}
if {[dict size $chains] != $scan_chains} {
    error "eco: [dict size $chains] scan chains found, $scan_chains expected"
}
set start_lengths [lmap port [lsort -dictionary [dict keys $chains]] {llength [dict get $chains $port]}]

# new flip-flops into the shortest chains
# While chains differ in length, only the shortest take a flip-flop. Of all pairs of a new flip-flop and
# such a chain, the nearest goes in first, after the chain member nearest to it that is not the chain's
# last, so that scan pins and chain ends stay where they are.
# Each new scan link ends in a delay cell beside the scan input that it feeds. The new flip-flops hang on
# other gate copies than their chain neighbours, and the copies' skew at FF is larger than a bare link's
# hold margin. A flip-flop far from its place in the chain is reached through a buffer each way, at the
# driving end, so that the long scan wires neither break the slew limit nor load functional nets.
set scan_buffer_distance 40000
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_delay_master HB3xp67_ASAP7_75t_L
set scan_buffers {}
set scan_delays {}
proc scan_link {input load near_driver near_load far} {
    global block db touched new_cells scan_buffers scan_delays scan_buffer_master scan_delay_master
    set cells [list $scan_delay_master $near_load scan_delays]
    if {$far} {
        set cells [list $scan_buffer_master $near_driver scan_buffers {*}$cells]
    }
    foreach {master near kind} $cells {
        set index [expr {[llength $scan_buffers] + [llength $scan_delays]}]
        set cell [odb::dbInst_create $block [$db findMaster $master] eco_scan_cell_$index]
        set net [odb::dbNet_create $block eco_scan_net_$index]
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $net
        $cell setLocation {*}[$near getLocation]
        $cell setPlacementStatus PLACED
        lappend $kind [$cell getName]
        lappend new_cells [$cell getName]
        dict set touched [$net getName] 1
        set input $net
    }
    $load connect $input
}
set insertions {}
set waiting [dict keys $registers]
while {[llength $waiting]} {
    set shortest [tcl::mathfunc::min {*}[lmap port [dict keys $chains] {llength [dict get $chains $port]}]]
    set best ""
    foreach name $waiting {
        lassign [[$block findInst $name] getLocation] x y
        dict for {port members} $chains {
            if {[llength $members] != $shortest} continue
            foreach member [lrange $members 0 end-1] {
                lassign [[$block findInst $member] getLocation] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $name $port $member]
                }
            }
        }
    }
    lassign $best distance name port member
    set waiting [lsearch -all -inline -not -exact $waiting $name]
    set inst [$block findInst $name]
    set before [$block findInst $member]
    set members [dict get $chains $port]
    set position [expr {[lsearch -exact $members $member] + 1}]
    set after [$block findInst [lindex $members $position]]
    set feed [[$after findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set enable [[[dict get $neighbour $name] findITerm SE] getNet]
    foreach net [list $feed $output $enable] {
        dict set touched [$net getName] 1
    }
    [$inst findITerm SE] connect $enable

    scan_link $feed [$inst findITerm SI] $before $inst [expr {$distance > $scan_buffer_distance}]
    scan_link $output [$after findITerm SI] $inst $after [expr {$distance > $scan_buffer_distance}]
    dict set chains $port [linsert $members $position $name]
    lappend insertions [format "%s into %s after %s, %.1f um" $name $port $member [expr {$distance / 1e3}]]
}
set lengths [lmap port [lsort -dictionary [dict keys $chains]] {llength [dict get $chains $port]}]

# legal places, every start cell locked
set is_new {}
foreach name $new_cells {
    dict set is_new $name 1
}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_connect
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
set moved 0
dict for {name entry} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 0 2]} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}

# new and changed nets routed again
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
set channel [open $reports/eco.drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

# what changed
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        incr added
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_places $name] 3]} {
        incr resized
    }
}
set lines {}
lappend lines "eco: $start_cells start cells, $added added, [llength $removed] removed, $resized resized, $moved moved"
lappend lines "eco: [dict size $registers] flip-flops, [dict size $gates] gates, [llength $scan_buffers] scan buffers, [llength $scan_delays] scan delay cells, [dict size $ports] ports re-driven"
lappend lines "eco: [dict size $touched] nets routed again, drc $violations"
lappend lines "eco: chain lengths before [lindex [lsort -integer $start_lengths] 0] to [lindex [lsort -integer $start_lengths] end], after [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"
lappend lines "eco: chain lengths [join $lengths { }]"
foreach entry $removed {
    lappend lines "removed $entry"
}
foreach entry $clock_joins {
    lappend lines "clock $entry"
}
foreach entry $insertions {
    lappend lines "scan $entry"
}
set channel [open $reports/eco.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$violations} {
    error "eco: $violations routing violations"
}

save_stage $build/route iprs
