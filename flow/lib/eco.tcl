source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] rail_ends.tcl]
set ::clock_tree_built 1
open_design [file join $out 6_route.odb]

# PARASITICS
# The repair works on the routed wires, extracted as the sign-off extracts
# them, and not on estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $out 6_1_eco_before.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage 6_1_eco_before

# REPAIR
remove_fillers
repair_nets
repair_setup

# Hold is repaired even where setup then fails. Without that the repair left
# 310 endpoints (the lane writeback inputs and shift paths) at up to -56 ps.
repair_hold 1
trim_hold

# Clock cells leave the rails' unstrapped ends (flow/lib/rail_ends.tcl), in
# up to three rounds, since legalizing may push a moved cell back; a later
# round keeps four more sites from the stretch's end.
foreach margin {0 4 8} {
    if {[rail_ends_clear M5 $margin] == 0} break
    detailed_placement
}
global_connect
detailed_placement
check_placement -verbose
if {[rail_ends_check M5] > 0} {
    puts "GRF-0614 clock cells are left past a row's last strap"
}

# GLOBAL ROUTE AGAIN
# Repairs inside an incremental global route stopped with GRT-0703, so every
# signal wire is removed and the whole slice is routed again.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $destroyed wires removed"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file [file join $reports 6_1_eco_congestion.rpt]

# DETAILED ROUTE
set fill_masters {}
foreach cell $fill_cells {
    foreach flavour {R L SL} { lappend fill_masters [regsub {_R$} $cell _$flavour] }
}
filler_placement [lsort -unique $fill_masters]
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc [file join $reports 6_1_eco_drc.rpt] \
    -droute_end_iter $route_iterations \
    -verbose 1
set violations [detailed_route_num_drvs]
check_placement -verbose

# CHECKS
check_macros
check_supplies

save_stage 6_1_eco
report_stage 6_1_eco
# Violations are left for the ECO's detailed route and the sign-off's
# routing check, so that the stage still hands on a database.
if {$violations > 0} {
    puts "GRF-0603 $violations routing violations left"
}
