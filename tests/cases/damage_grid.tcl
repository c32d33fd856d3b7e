# A copy of the layout with a VDD strap two fifths of the die wide added on each strap layer, so that
# the straps take more than the track share allowed.
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] eq "VERTICAL"} {
        set low [expr {[$die xMin] + [$die dx] / 10}]
        odb::dbSBox_create $swire $layer $low [$die yMin] [expr {$low + 2 * [$die dx] / 5}] [$die yMax] STRIPE
    } else {
        set low [expr {[$die yMin] + [$die dy] / 10}]
        odb::dbSBox_create $swire $layer [$die xMin] $low [$die xMax] [expr {$low + 2 * [$die dy] / 5}] STRIPE
    }
    puts "damage: VDD strap of two fifths of the die added on $layer_name"
}
write_db $::env(DAMAGE_OUTPUT)
