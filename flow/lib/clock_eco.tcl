source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set input 6_1_eco
if {[info exists ::env(CLOCK_ECO_INPUT)]} { set input $::env(CLOCK_ECO_INPUT) }
set stage_name 6_2_clock
open_design [file join $out $input.odb]
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set started [clock seconds]
separate_net_names

# PARASITICS
# The tree was built and balanced on estimates. Routed, its registers spread
# over 104 ps at SS (run rel1), and the late ones gave the port skew, the
# lane inputs' hold and the worst setup paths.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $out 6_2_clock.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# THRESHOLD SWAPS
# The balance changes only the threshold voltage of clock cells, whose three
# flavours share one layout, so no wire moves and the extraction above
# stays valid (as the top's clock ECO stage).
set flavours {R L SL}                  ;# slowest first
set balance_tolerance 4.0              ;# ps at either corner

proc flavour_of {inst} {
    regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

proc swap_flavour {inst flavour} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour]]
}

# TREE
# Each clock cell with the registers below it, in the order of a walk from
# the clock port, so that every cell comes before the cells that it drives.
# SRAM clock pins are no registers here, since the SRAMs are clocked ahead
# on purpose.
set order {}
set children {}
set own_sinks {}
set pending [list [list "" [[$block findBTerm clk] getNet]]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item parent net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            if {$parent ne ""} { dict lappend own_sinks $parent [string map {\\ ""} [$iterm getName]] }
            continue
        }
        set name [$inst getName]
        lappend order $name
        if {$parent ne ""} { dict lappend children $parent $name }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pending [list $name [$pin getNet]] }
        }
    }
}
set sinks {}
foreach name [lreverse $order] {
    set below [expr {[dict exists $own_sinks $name] ? [dict get $own_sinks $name] : {}}]
    if {[dict exists $children $name]} {
        foreach child [dict get $children $name] { lappend below {*}[dict get $sinks $child] }
    }
    dict set sinks $name $below
}

proc sinks_mean {pins} {
    set means {}
    foreach corner $::corners {
        dict set means $corner [mean [lmap pin $pins {pin_arrival $pin $corner}]]
    }
    return $means
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc sinks_error {pins} {
    set means [sinks_mean $pins]
    set worst 0.0
    foreach corner $::corners {
        set error [expr {[dict get $means $corner] - [dict get $::target $corner]}]
        if {abs($error) > abs($worst)} { set worst $error }
    }
    return $worst
}

proc register_spread {} {
    set lines {}
    foreach corner $::corners {
        set values [lmap pin $::all_sinks {pin_arrival $pin $corner}]
        lappend lines [format "%s registers %d: %.1f to %.1f ps, mean %.1f, spread %.1f" $corner [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    return $lines
}

# BALANCE
# From the port down, each clock cell whose registers are late or early on
# the whole goes one flavour faster or slower, as long as that lowers their
# worst error. The target is the registers' mean before the stage.
set all_sinks [lsort -unique [concat {*}[dict values $own_sinks]]]
set target [sinks_mean $all_sinks]
set lines [list "before" {*}[register_spread]]
set swapped 0
foreach name $order {
    set pins [dict get $sinks $name]
    if {![llength $pins]} continue
    set inst [$block findInst $name]
    set error [sinks_error $pins]
    while {abs($error) > $balance_tolerance} {
        set step [lsearch $flavours [flavour_of $inst]]
        set next [expr {$error > 0 ? $step + 1 : $step - 1}]
        if {$step < 0 || $next < 0 || $next >= [llength $flavours]} break
        set old [flavour_of $inst]
        swap_flavour $inst [lindex $flavours $next]
        set trial [sinks_error $pins]
        if {abs($trial) >= abs($error) - 0.5} {
            swap_flavour $inst $old
            break
        }
        set error $trial
        incr swapped
    }
}
lappend lines "$swapped clock cells changed flavour" "after" {*}[register_spread]
set handle [open [file join $reports 6_2_clock_tree.rpt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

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
report_stage 6_2_clock
report_clocks 6_2_clock
puts [format "clock eco: %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
