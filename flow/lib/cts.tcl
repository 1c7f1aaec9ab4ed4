source [file join [file dirname [info script]] stage.tcl]
open_design [file join $out 3_place.odb]

# CLOCK TREE
source [file join $root flow $level clock.tcl]

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
release_scan_enable
estimate_parasitics -placement
save_stage 4_1_tree
report_clocks 4_1_tree

# TIMING REPAIR
repair_nets
repair_setup
repair_hold
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_endpoints
check_macros
check_supplies

save_stage 4_cts
report_stage 4_cts
report_paths 4_cts
report_clocks 4_cts
