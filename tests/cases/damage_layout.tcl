# A copy of the placed layout with three faults that the layout check must report: a macro turned
# away from its channel, a header vector pin moved to the wrong half of the east edge, and a scan
# chain cut open.
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# macro turned to R0, its pins now away from the channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set before [$inst getBBox]
        set x [$before xMin]
        set y [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        set after [$inst getBBox]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
        $inst setPlacementStatus FIRM
        puts "damage: [$inst getName] turned to R0"
        break
    }
}

# hv0_valid moved to the lower half of the east edge
set bterm [$block findBTerm hv0_valid]
set die [$block getDieArea]
foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create $bterm]
    set y [expr {[$die yMin] + [$die dy] / 8}]
    odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
    $moved setPlacementStatus PLACED
    puts "damage: hv0_valid moved to y [expr {$y / 1000.0}] um"
}

# one chain cut open at a scan input
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "damage: [$inst getName]/SI disconnected"
        break
    }
}

write_db $::env(DAMAGE_OUTPUT)
