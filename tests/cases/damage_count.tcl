# usage: DAMAGE_INPUT=IN.odb DAMAGE_OUTPUT=OUT.odb openroad -exit tests/cases/damage_count.tcl
# Every buffer and delay cell is taken out, which leaves the count below the plan's tolerance.
read_db $::env(DAMAGE_INPUT)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "damage: $removed buffers and delay cells removed"
write_db $::env(DAMAGE_OUTPUT)
