# usage: tclsh tests/cases/damage_netlist.tcl NETLIST DAMAGED
# A copy of the netlist with one gate changed: the first two-input AND becomes an OR with the same
# pins, which the equivalence check must find.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -line -indices {^[ \t]*AND2(x\d+_ASAP7_75t_\w+)\s+(\S+)} $text line]} {
    puts stderr "damage: no two-input AND in $source"
    exit 1
}
set old [string range $text {*}$line]
regexp {AND2(x\d+_ASAP7_75t_\w+)\s+(\S+)} $old -> size name
set new [regsub {AND2x} $old OR2x]
set text [string replace $text {*}$line $new]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "damage: $name changed from AND2$size to OR2$size"
