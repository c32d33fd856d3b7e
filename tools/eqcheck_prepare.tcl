# usage: tclsh tools/eqcheck_prepare.tcl -synth DIR -netlist FILE -platform DIR -run DIR -threads N -budget SECONDS
package require json

array set option $argv
foreach key {-synth -netlist -platform -run -threads -budget} {
    if {![info exists option($key)]} {
        puts stderr "eqcheck_prepare: $key is missing"
        exit 2
    }
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so the run folder
# must be a real path, and the inputs go one folder below it.
set run $option(-run)
if {[exec realpath -m $run] ne $run} {
    puts stderr "eqcheck_prepare: $run is not a real absolute path"
    exit 2
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# top and clocks of the design
set design [json::json2dict [read_text design.json]]
set top [dict get $design top]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]

# The scan outputs are tied low in the RTL and driven by the chains in the layout, so they are
# compared in neither design.
set scan_outputs {scan_out}

# outputs taken off the top module
# The port leaves the header, and its declaration becomes a wire unless the file declares one.
proc remove_outputs {source target ports} {
    set text [read_text $source]
    if {![regexp -indices {module\s+\\?[\w$]+\s*\(([^;]*)\)\s*;} $text -> header]} {
        error "$source: no module header"
    }
    lassign $header first last
    set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
    foreach port $ports {
        if {$port ni $names} {
            error "$source: no port $port"
        }
    }
    set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
    set text [string replace $text $first $last [join $kept ", "]]
    foreach port $ports {
        set width {([ \t]*\[[^]]*\])?}
        if {![regexp -line -indices [format {^[ \t]*output%s[ \t]*%s[ \t]*;.*$} $width $port] $text line]} {
            error "$source: no output declaration of $port"
        }
        if {[regexp -line [format {^[ \t]*wire%s[ \t]*%s[ \t]*;} $width $port] $text]} {
            set text [string replace $text {*}$line ""]
        } else {
            set text [string replace $text {*}$line [regsub {output} [string range $text {*}$line] wire]]
        }
    }
    write_text $target $text
}

file delete -force $run
file mkdir $run/in
remove_outputs $option(-synth)/reference.v $run/in/reference.v $scan_outputs
file copy $option(-synth)/reference.v.boxes $run/in/reference.v.boxes
remove_outputs $option(-netlist) $run/in/netlist.v $scan_outputs
file copy $option(-synth)/stages $run/in/stages

# libraries of the slow corner, every threshold flavour
set libraries {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $option(-platform)/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
    }
}
lappend libraries $option(-platform)/lib/fakeram7_64x256.lib
set libraries [lmap library $libraries {exec realpath $library}]

# job
set job [open $run/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
puts $job "constants: {scan_en: 0}"
# The layout copies each clock gate once per register cluster, and the latches of the copies may power
# up unlike one another, a state that the reference with one gate lacks. The first clock tick is let
# pass unseen, since each latch takes its enable in the low phase before that tick's rising edge.
puts $job "settle_ticks: 1"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-budget)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "eqcheck_prepare: $run/job.yaml"
