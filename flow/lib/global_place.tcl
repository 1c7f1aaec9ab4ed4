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
global_placement -timing_driven -density $density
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
