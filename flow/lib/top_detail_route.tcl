source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
open_design [file join $out 5_global_route.odb]

# FILL
# Decap and filler cells both go in before the route, so that the router sees
# their metal and every gap is filled. Decap cells alone leave gaps narrower
# than the smallest decap, which filler_placement refuses (DPL-0002).
# Each gap takes a filler of its neighbours' threshold voltage, so the list
# holds every flavour of the kit's fill cells.
set fill_masters {}
foreach cell $fill_cells {
    foreach flavour {R L SL} { lappend fill_masters [regsub {_[A-Z]+$} $cell _$flavour] }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ROUTED CLOCK
# The clock nets were routed in detail in the balance stage, and the global
# route gave them guides again. With both, the detailed route reported pins
# not visited on clock nets and 142,014 violations after its first pass (run
# top-r5; top-r4 had 18,116). So every net that already has wires loses its
# guides here and keeps its wires. Leaving them out of the global route
# instead crashed its repair (signal 11 in the router's callback, run
# top-r6).
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net clearGuides
    incr kept
}
puts "detailed route: $kept routed nets keep their wires and lose their guides"

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations $route_iterations
if {[info exists ::env(ROUTE_ITERATIONS)]} { set iterations $::env(ROUTE_ITERATIONS) }
detailed_route \
    -output_drc [file join $reports 6_route_drc.rpt] \
    -drc_report_iter_step 1 \
    -droute_end_iter $iterations \
    -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
check_placement -verbose
check_macros
check_supplies

save_stage 6_route
report_stage 6_route
# Violations are left for the sign-off's routing check, so that the stage
# still hands on a database, as on the slice.
if {$violations > 0} {
    puts "GRF-0602 $violations routing violations left"
}
