source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1
open_design [file join $out 4_2_balance.odb]

# ROUTED CLOCK
# The clock nets were routed in detail and extracted in the balance stage.
# The global route's estimate of the same nets is far off: on rel1's balanced
# top it put the first spill-bus stage's registers at 373 ps at SS, against
# 623 ps extracted, and the trunk's at 624 against 736. The repair then read
# -497 ps of setup and -425 ps of hold (2,370 endpoints) where the extracted
# clock gives -66 and -108, and its hold repair on those phantom misses had
# not ended after 115 minutes. So the extracted clock replaces the estimate
# of the clock nets after every estimate. The repair estimates again only the
# nets that it changes, and it changes no clock net.
set clock_spef [file join $out 4_2_balance_clock.spef]
if {![file exists $clock_spef]} {
    puts "GRF-0603 no extracted clock from the balance stage ($clock_spef)"
    exit 1
}
proc estimate_with_routed_clock {} {
    estimate_parasitics -global_routing
    foreach corner $::corners {
        read_spef -corner $corner $::clock_spef
    }
}

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
set congestion [file join $reports 5_global_route_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    save_stage 5_global_route_failed
    puts "GRF-0601 global route failed: $message"
    exit 1
}
estimate_with_routed_clock

# REPAIR ON ROUTED PARASITICS
repair_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_with_routed_clock

# The repair is bounded as on the slice. Unbounded, its first pass over
# 3,162 failing endpoints had not finished after ten minutes (run top-r2).
set ::repair_iterations 60
repair_setup
repair_hold
trim_hold
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_with_routed_clock

# CHECKS
check_placement -verbose
check_endpoints
check_macros
check_supplies

save_stage 5_global_route
report_stage 5_global_route
report_paths 5_global_route
report_clocks 5_global_route
