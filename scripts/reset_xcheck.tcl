# usage: tclsh scripts/reset_xcheck.tcl NETLIST LOG COMMAND
# COMMAND runs tests/reset_xcheck_tb.sv on NETLIST in the simulator, which writes into LOG.
lassign $argv netlist log command
if {$command eq ""} {
    puts "FAIL reset_xcheck: usage: reset_xcheck.tcl NETLIST LOG COMMAND"
    exit 1
}
if {![file readable $netlist]} {
    puts "FAIL reset_xcheck: no netlist $netlist"
    exit 1
}
file mkdir [file dirname $log]

# four-state run from reset
set start [clock seconds]
set status [catch {exec sh -c "$command > $log 2>&1"} message]
set seconds [expr {[clock seconds] - $start}]
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

# verdict
set failures [lsearch -all -inline -glob $lines "FAIL cycle *"]
set summary [lsearch -all -inline -glob $lines "reset xcheck: *"]
foreach line [concat $failures $summary] {
    puts $line
}
puts "simulation: [expr {$status ? "exit non-zero" : "exit 0"}], $seconds s, log $log"
if {$status || [llength $failures] || [llength $summary] != 1
    || ![regexp {, 0 unknown, 0 asserted,} [lindex $summary 0]]} {
    if {![llength $summary]} {
        puts [join [lrange $lines end-20 end] \n]
    }
    puts "FAIL reset_xcheck $netlist"
    exit 1
}
puts "PASS reset_xcheck $netlist"
