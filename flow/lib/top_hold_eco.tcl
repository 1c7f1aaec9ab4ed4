source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
open_design [file join $out 6_1_clock.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
separate_net_names

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $out 6_2_hold_before.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage 6_2_hold_before

# HOLD CELLS
# Each endpoint that misses hold at any corner gets a chain of hold cells in
# front of its pin, if its setup slack can pay for them. The repair's own
# hold pass cannot run here: on a routed top it builds its trees from the
# global route (RSZ-0074 on top-r4), so the cells are placed by hand.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_step 40.0                     ;# ps of one cell at FF, with its wire
set hold_cost 2.5                      ;# setup paid at SS for each ps gained at FF
set hold_target 8.0                    ;# ps of hold slack to reach
set hold_chain 4                       ;# most cells in front of one pin

# The path ends give slack in seconds, a pin's property in the library's
# unit, so the property is scaled by the first end's ratio.
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} { return "" }
    return [expr {$slack * $::property_scale}]
}

set ends {}
set path_slacks {}
foreach pathend [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$pathend pin]
    set name [get_full_name $pin]
    if {[dict exists $ends $name]} continue
    if {[get_property $pin is_port]} continue
    dict set ends $name $pin
    dict set path_slacks $name [expr {[$pathend slack] * 1e12}]
}
set property_scale 1.0
dict for {name pin} $ends {
    set property [get_property $pin slack_min]
    set property_scale [expr {[dict get $path_slacks $name] / $property}]
    break
}
puts [format "hold eco: pin slack scaled by %g to ps" $property_scale]
dict for {name pin} $ends {
    dict set ends $name [list $pin [pin_slack $pin min] [pin_slack $pin max]]
}
puts "hold eco: [dict size $ends] endpoints miss hold"

# The cells go in, and the changed nets are routed, in a session of its own
# on the database as it came in, since the extraction above leaves the
# database such that a detailed route routed every net again (trial
# top-t18).
set edits [file join $out 6_2_hold_edits.txt]
set handle [open $edits w]
set skipped 0
set planned 0
dict for {name end} $ends {
    lassign $end pin hold setup
    if {$hold eq "" || $hold >= 0} continue
    set count [expr {min($hold_chain, int(ceil(($hold_target - $hold) / $hold_step)))}]
    if {$setup ne "" && $setup < $count * $hold_step * $hold_cost} {
        incr skipped
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        puts "GRF-0611 no pin $name in the database"
        exit 1
    }
    puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count]
    incr planned $count
}
close $handle
puts "hold eco: $planned hold cells planned, $skipped endpoints left for want of setup slack"
set ::env(HOLD_INPUT) [file join $out 6_1_clock.odb]
set ::env(HOLD_EDITS) $edits
set ::env(HOLD_CELL) $hold_cell
exec openroad -exit -no_init -threads [ord::thread_count] [file join $root flow lib top_hold_apply.tcl] >@ stdout 2>@ stderr
puts [format "hold eco: %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
