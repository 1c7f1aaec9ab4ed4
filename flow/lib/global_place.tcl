source [file join [file dirname [info script]] stage.tcl]
source [file join $root flow lib scan.tcl]
open_design [file join $out 1_floorplan.odb]

# BUFFERS
# Synthesis buffers are removed first. Timing-driven placement would remove
# them itself, one net at a time, which took four of its six minutes.
remove_buffers
buffer_ports -buffer_cell $port_buffer
global_connect

# GLOBAL PLACEMENT
# The target density sits a fixed margin above the cells' share of the rows,
# so that it follows the netlist.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set density [expr {min(0.92, $cell_area / $row_area + $place_density_margin)}]
puts [format "placement density %.3f for cells on %.1f%% of the rows" $density [expr {100 * $cell_area / $row_area}]]

# INPUT REGISTERS AT THEIR PINS
# The slice's lane writeback inputs must arrive late enough for hold at FF
# and early enough for setup at SS, and the placer set their registers up to
# two wire buffers (95 ps at SS) from the pins (run rel4: all 138 missed
# setup, by up to 79.0 ps, and 47 missed hold). Each register that a named
# port feeds through its port buffer is set beside the pin, the given rows in
# from the core edge, and the hold repair adds the delay that hold needs.
set held {}
if {[info exists pin_register_ports]} {
    set core [[ord::get_db_block] getCoreArea]
    set inset [expr {$pin_register_rows * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set matched 0
        foreach pattern $pin_register_ports {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} continue
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] + $inset : [$core yMax] - $inset}]
        foreach buffer_pin [[$bterm getNet] getITerms] {
            if {![$buffer_pin isInputSignal]} continue
            foreach output [[$buffer_pin getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    set inst [$load getInst]
                    if {![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    lappend held $inst
                }
            }
        }
    }
    if {![llength $held]} {
        puts "GRF-0303 no register behind the ports $pin_register_ports"
        exit 1
    }
    puts "placement: [llength $held] input registers set beside their pins"
}

global_placement -timing_driven -density $density
foreach inst $held { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# SCAN CHAINS
stitch_scan_chains [file join $reports 2_scan_chains.txt]
global_connect
estimate_parasitics -placement

# CHECKS
check_endpoints
check_macros
check_supplies 0

report_stage 2_global_place
save_stage 2_global_place
