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
# The balance stage routed the clock nets in detail to measure them, but
# the global route's stage moves cells after that (legalization after each
# repair), so those wires no longer reach every pin. Kept with new guides,
# they gave pins not visited and 142,014 violations after the first pass
# (run top-r5); kept without guides, the detailed route ended with DRT-0206,
# connectivity broken on the clock pads' nets (run top-r7). So their wires
# are removed here and every net is routed from the global route's guides,
# as in top-r4.
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr removed
}
puts "detailed route: $removed wires of the balance stage's clock route removed"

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
