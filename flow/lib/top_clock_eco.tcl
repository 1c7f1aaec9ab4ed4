source [file join [file dirname [info script]] stage.tcl]
source [file join $root flow monza_grf balance.tcl]
set ::clock_tree_built 1
set input 6_route
set stage_name 6_1_clock
open_design [file join $out $input.odb]
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set started [clock seconds]
separate_net_names

# PARASITICS
# The balance stage measured the clock with no signal wire beside it. Routed
# among the signal nets, the gated groups' own trees gained up to 80% of
# capacitance by coupling at the same resistance, and the groups came 10 to
# 209 ps later than balanced (run top-r11). So the groups are balanced again
# here, on the routed and extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $out 6_1_clock.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# THRESHOLD SWAPS
# The balance changes only the threshold voltage of clock cells. The three
# flavours of a cell share its layout but for the implant, so no wire moves
# and the extraction above stays valid. Adding or removing pads needs a
# detailed route of the changed nets, and on the routed top the router's
# first pass read over 150,000 violations a tenth of the way in, whether
# the other nets kept their guides or not (trial top-t18).
set flavours {R L SL}                  ;# slowest first
set balance_tolerance 8.0              ;# ps at either corner
set balance_steps 24                   ;# swaps tried in a group

proc flavour_of {inst} {
    regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

proc with_flavour {inst flavour} {
    return [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour]
}

proc swap_flavour {insts flavour} {
    foreach inst $insts {
        $inst swapMaster [[ord::get_db] findMaster [with_flavour $inst $flavour]]
    }
}

# Cells of a group's own tree, by depth below its head: the gate or leaf
# buffer, then each level of the buffers that the tree builder added
proc tree_levels {head_inst} {
    set levels [list [list $head_inst]]
    set output [expr {[string match ICG* [[$head_inst getMaster] getName]] ? "GCLK" : "Y"}]
    set nets [list [[$head_inst findITerm $output] getNet]]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                lappend level $inst
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                }
            }
        }
        if {[llength $level]} { lappend levels $level }
        set nets $next
    }
    return $levels
}

# The group's own pads, nearest the head first
proc own_pads {iterm} {
    set pads {}
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [string match clock_pad_* [$driver getName]]} {
        lappend pads $driver
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $pads
}

proc group_mean {name} {
    set group [dict get $::groups $name]
    set means {}
    foreach corner $::corners {
        set values {}
        foreach sink [dict get $group sinks] { lappend values [pin_arrival $sink $corner] }
        dict set means $corner [mean $values]
    }
    return $means
}

# Worst error of a group against the target over the corners
proc group_error {name} {
    set means [group_mean $name]
    set worst 0.0
    foreach corner $::corners {
        set error [expr {[dict get $means $corner] - [dict get $::target $corner]}]
        if {abs($error) > abs($worst)} { set worst $error }
    }
    return $worst
}

# Moves that make a group earlier: the head and then each level of its tree
# one flavour faster. Moves that make it later: its own pads one at a time,
# then the levels of its tree, one flavour slower.
proc group_moves {name late} {
    set group [dict get $::groups $name]
    set head [[dict get $group head] getInst]
    set levels [tree_levels $head]
    set moves {}
    if {$late} {
        foreach level $levels {
            set step [lsearch $::flavours [flavour_of [lindex $level 0]]]
            if {$step < [llength $::flavours] - 1} { lappend moves [list $level [lindex $::flavours [expr {$step + 1}]]] }
        }
    } else {
        foreach pad [own_pads [dict get $group head]] {
            set step [lsearch $::flavours [flavour_of $pad]]
            if {$step > 0} { lappend moves [list [list $pad] [lindex $::flavours [expr {$step - 1}]]] }
        }
        foreach level [lreverse $levels] {
            set step [lsearch $::flavours [flavour_of [lindex $level 0]]]
            if {$step > 0} { lappend moves [list $level [lindex $::flavours [expr {$step - 1}]]] }
        }
    }
    return $moves
}

# TARGET
# The top's registers are brought to the slices' registers: the mean of
# each slice's clock pin plus the slice's own insertion, at each corner.
set groups [clock_groups]
set before [group_means $groups [register_arrivals]]
set target {}
foreach corner $corners {
    set values {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        lappend values [expr {[pin_arrival [plain_name [$inst findITerm clk]] $corner] + [slice_insertion $corner]}]
    }
    dict set target $corner [mean $values]
}
set lines [list [format "target %s" [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $target $corner]}] ", "]]]

# CLUSTERS
# Where every group under a cluster is early, the cluster's own pads are
# made slower one at a time, while that lowers the worst error below it.
set swapped 0
dict for {name group} $groups {
    if {[dict get $group kind] ne "cluster"} continue
    set members {}
    dict for {member other} $groups {
        if {[dict get $other kind] in {leaf south gate} && $name in [ancestors $member]} { lappend members $member }
    }
    if {![llength $members]} continue
    set errors [lmap member $members {group_error $member}]
    if {[tcl::mathfunc::max {*}$errors] > -$balance_tolerance} continue
    set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    set start $worst
    set changed 1
    while {$changed} {
        set changed 0
        foreach pad [own_pads [dict get $group head]] {
            set step [lsearch $flavours [flavour_of $pad]]
            if {$step == 0} continue
            set old [flavour_of $pad]
            swap_flavour [list $pad] [lindex $flavours [expr {$step - 1}]]
            set errors [lmap member $members {group_error $member}]
            set trial [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
            if {$trial < $worst - 0.5 && [tcl::mathfunc::max {*}$errors] < $balance_tolerance} {
                set worst $trial
                incr swapped
                set changed 1
            } else {
                swap_flavour [list $pad] $old
            }
        }
    }
    lappend lines [format "%-40s %7.1f -> %7.1f ps, worst of %d groups" $name $start $worst [llength $members]]
}

# BALANCE
# Each group takes, one at a time, the move that most reduces its worst
# error over the corners, until it is within the tolerance or no move helps.
dict for {name group} $groups {
    if {[dict get $group kind] ni {leaf south gate}} continue
    set error [group_error $name]
    set start $error
    for {set step 0} {$step < $balance_steps && abs($error) > $balance_tolerance} {incr step} {
        set best ""
        foreach move [group_moves $name [expr {$error > 0}]] {
            lassign $move insts flavour
            set old [lmap inst $insts {flavour_of $inst}]
            swap_flavour $insts $flavour
            set trial [group_error $name]
            foreach inst $insts previous $old { swap_flavour [list $inst] $previous }
            if {abs($trial) < abs($error) - 0.5 && ($best eq "" || abs($trial) < abs([lindex $best 0]))} {
                set best [list $trial $insts $flavour]
            }
        }
        if {$best eq ""} break
        lassign $best error insts flavour
        swap_flavour $insts $flavour
        incr swapped [llength $insts]
    }
    lappend lines [format "%-40s %7.1f -> %7.1f ps" $name $start $error]
}
lappend lines "$swapped clock cells changed flavour"
report_tree [file join $reports 6_1_clock_tree.rpt] $before $lines

# CHECKS
check_placement -verbose
check_macros
check_supplies

# SAVE
# The extraction above leaves the routed database such that a later detailed
# route on it routed every net again (153,282 violations a tenth into the
# first pass, against 15 on the database before the extraction, trial
# top-t18). So the swaps are applied in a session of their own to the
# database as it came in, and that is saved.
set swaps [file join $out ${stage_name}_swaps.txt]
set handle [open $swaps w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters_before $name]} { puts $handle [list $name $master] }
}
close $handle
set ::env(SWAP_INPUT) [file join $out $input.odb]
set ::env(SWAP_LIST) $swaps
set ::env(SWAP_OUTPUT) [file join $out $stage_name.odb]
exec openroad -exit -no_init [file join $root flow lib apply_swaps.tcl] >@ stdout 2>@ stderr
report_stage 6_1_clock
report_clocks 6_1_clock
puts [format "clock eco: %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
