#!/usr/bin/env tclsh
# usage: tclsh flow/tech7.tcl PLATFORM_DIR OUTPUT_DIR
# The product has no M8, M9, V7 or V8. Everything that names them is removed from a copy of the
# installed platform, and nothing else is changed, so the kit's rule decks still apply.

lassign $argv platform output
if {$platform eq "" || $output eq ""} {
    puts stderr "usage: tclsh flow/tech7.tcl PLATFORM_DIR OUTPUT_DIR"
    exit 2
}

# V9 and the pad layer stand on M9 and go with it.
set dropped {M8 M9 V7 V8 V9 Pad}

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc $path"]
    } else {
        set channel [open $path]
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_dropped {lines} {
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $::dropped} {
            return 1
        }
    }
    return 0
}

file mkdir $output/lef $output/lib

# technology lef: layer, via and via rule blocks
set lines [split [read_text $platform/lef/asap7_tech_1x_201209.lef] "\n"]
set kept {}
set removed {}
set block {}
set block_name ""
set after_removed 0
foreach line $lines {
    # the blank lines after a removed block go with it
    if {$after_removed && [string trim $line] eq ""} {
        continue
    }
    set after_removed 0
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block_name $name
            set block_kind $kind
            set block [list $line]
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*\$" $line]} {
        set drop 0
        if {$block_kind eq "LAYER" && $block_name in $dropped} {
            set drop 1
        }
        if {$block_kind ne "LAYER" && [names_dropped $block]} {
            set drop 1
        }
        if {$drop} {
            lappend removed "$block_kind $block_name"
            set after_removed 1
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    puts stderr "tech7: unterminated block $block_name"
    exit 1
}
write_text $output/lef/tech7.lef [join $kept "\n"]

# every dropped layer must be gone, and every other layer kept
set text [join $kept "\n"]
foreach layer $dropped {
    if {[regexp "\\m$layer\\M" $text]} {
        puts stderr "tech7: $layer is still named in the technology lef"
        exit 1
    }
}
set layers_in [regexp -all -inline -line {^LAYER\s+\S+} [join $lines "\n"]]
set layers_out [regexp -all -inline -line {^LAYER\s+\S+} $text]
set expected [lmap layer $layers_in { expr {[lindex $layer 1] in $dropped ? [continue] : $layer} }]
if {$layers_out ne $expected} {
    puts stderr "tech7: the technology lef keeps [join $layers_out {, }], expected [join $expected {, }]"
    exit 1
}
set count [expr {[llength $lines] - [llength $kept]}]
puts "tech7: removed [join $removed {, }] ($count lines)"

# routing tracks
set kept {}
foreach line [split [read_text $platform/openRoad/make_tracks.tcl] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $dropped} {
        continue
    }
    lappend kept $line
}
write_text $output/make_tracks.tcl [join $kept "\n"]

# wire and via resistance
set kept {}
foreach line [split [read_text $platform/setRC.tcl] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $dropped} {
        continue
    }
    lappend kept $line
}
write_text $output/setRC.tcl [join $kept "\n"]

# cell and macro views, copied unchanged
foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
              asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef} {
    file copy -force $platform/lef/$name $output/lef/$name
}
foreach path [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,TT,FF}_nldm_2*.lib*] \
                     [list $platform/lib/NLDM/fakeram7_64x256.lib]] {
    file copy -force $path $output/lib/[file tail $path]
}
foreach path [glob $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds] {
    file mkdir $output/gds
    file copy -force $path $output/gds/[file tail $path]
}
