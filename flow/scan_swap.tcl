# Stage 2: every flop becomes its scan twin
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/1_floorplan.odb

# Swap by master, keeping name and connections
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}
array set twin $scan_twins
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists twin($name)]} {
        continue
    }
    set scan_master [$db findMaster $twin($name)]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $scan_enable_pin] connect $enable_net

    # Until the chains are stitched each flop shifts its own output back in, which keeps the
    # scan data pins off a tie net that would pull every flop towards one tie cell.
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${inst_name}_scan_q"]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm $scan_data_pin] connect $q_net
    incr swapped
}
puts "scan: $swapped flops swapped"

# Checks
set left {}
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} {
        lappend left [$inst getName]
    }
}
if {[llength $left] > 0 || $swapped == 0} {
    error "scan: $swapped flops swapped, [llength $left] left, such as [lrange $left 0 4]"
}
global_connect
check_supply_pins
check_supply_grid -floorplanning
check_unconstrained

write_stage 2_scan_swap
