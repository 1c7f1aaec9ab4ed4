source [file join [file dirname [info script]] stage.tcl]
open_design [file join $out 2_global_place.odb]

# REPAIR
estimate_parasitics -placement
repair_nets
repair_setup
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

save_stage 3_place
report_stage 3_place
report_paths 3_place
