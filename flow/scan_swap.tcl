source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_platform
read_db $build/floorplan/floorplan.odb
read_constraints constraints/func.sdc

# every flip-flop becomes its scan twin
# The twin keeps the instance name and the D, CLK and QN nets; SE takes scan_en, and SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && ![dict exists $scan_twins $name]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops"
global_connect
check_supplies

report_stage swap
save_stage $build/swap swap
