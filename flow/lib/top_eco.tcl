# TOP ECO STAGE (off by default, TOP_ECO=0)
# Tried on top-r4's routed database only. Its repair stopped at its first
# move every time: with the incremental global route open, RSZ-0074 (trees
# built from the database's guides); without it, signal 11 in the global
# router's callback (addDirtyNet from swapMaster), with or without the
# placement estimate, with every guide cleared and with the routing layers
# set after the repair. The slice's ECO stage, which routes the whole slice
# again, does not meet this. The top is therefore finished from its routed
# database.
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1
open_design [file join $out 6_route.odb]
set block [ord::get_db_block]
separate_net_names

# PARASITICS
# The repair works on the routed wires, extracted as the sign-off extracts
# them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $out 6_1_eco_before.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage 6_1_eco_before

# REPAIR
# Unlike the slice's ECO stage, which routes the whole slice again, the top
# keeps its wires: the clock nets were balanced on their routed wires, and
# routing them again moves their arrivals. Only the nets whose pins were
# inserted, resized or moved lose their wires and are routed again. Every
# cell that the repair leaves alone is locked while the new and resized
# cells are legalized.
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The repair reads the extracted wires. It must not see a global route: on
# top-r4's routed top, with the incremental route open, it built its trees
# from the database's guides and stopped (RSZ-0074) even with the placement
# estimate as the source for the nets that it changes. So the nets that it
# changes are found afterwards, by comparing every cell with its state before.
# The changed nets get new guides below, so every guide is cleared here.
foreach net [$block getNets] { $net clearGuides }
# Without any estimate in the session the repair crashed (signal 11) at its
# first move, so the placement estimate is made first, as the source for the
# nets that the repair changes, and the extracted wires are read over it.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $spef
}
# The setup repair sizes and swaps cells but neither inserts nor removes a
# buffer: both moves build their trees from the global route, which they
# cannot follow on a routed database (RSZ-0074, and a crash in the removal's
# slew estimate, on top-r4's routed top).
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set enables [get_pins -quiet -of_objects $gates -filter "direction == input && name == ENA"]
if {[llength $enables]} { set_false_path -setup -to $enables }
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $repair_passes \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_iterations 30
if {[llength $enables]} { unset_path_exceptions -setup -to $enables }
repair_hold 1
trim_hold
global_connect

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins belong to a new cell, or to a cell that changed its master,
# place or orientation
set changed {}
set new_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        if {[[$inst getMaster] isFiller]} continue
        incr new_cells
    } elseif {$now eq [dict get $cells_before $name]} {
        continue
    } elseif {[lindex $now 0] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
set destroyed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $new_cells cells inserted, $resized resized, $moved moved; [dict size $changed] nets changed, $destroyed wires removed"

# Only the changed nets are routed, globally and then in detail, as the
# balance stage routes the clock nets: the global route takes the nets that
# are added to it, and the detailed route routes every net that has guides,
# so every other net loses its guides and keeps its wires.
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]]} { $net clearGuides }
}
# The routing layers are set only now: set before the repair, they left the
# global router's callback on the database, and the repair's first resize
# crashed in it (signal 11 in addDirtyNet, on top-r4's routed top).
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
dict for {name net} $changed { grt::add_net_to_route $net }
global_route -congestion_report_file [file join $reports 6_1_eco_congestion.rpt]

# DETAILED ROUTE
set fill_masters {}
foreach cell $fill_cells {
    foreach flavour {R L SL} { lappend fill_masters [regsub {_[A-Z]+$} $cell _$flavour] }
}
filler_placement $fill_masters
global_connect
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
# Violations are left for the sign-off's routing check, so that the stage
# still hands on a database.
if {$violations > 0} {
    puts "GRF-0609 $violations routing violations left"
}
