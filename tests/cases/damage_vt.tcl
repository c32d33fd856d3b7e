# A copy of the layout with every lvt cell swapped for its slvt twin, which takes the slvt share far
# over its limit.
read_db $::env(DAMAGE_INPUT)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_L$} $name _SL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "damage: $swapped lvt cells swapped for slvt"
write_db $::env(DAMAGE_OUTPUT)
