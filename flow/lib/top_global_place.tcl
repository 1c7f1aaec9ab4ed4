source [file join [file dirname [info script]] stage.tcl]
source [file join $root flow lib scan.tcl]
source [file join $root flow lib top_scan.tcl]
open_design [file join $out 1_floorplan.odb]
set block [ord::get_db_block]

# BUFFERS
remove_buffers
buffer_ports -buffer_cell $port_buffer

# buffer_ports passes over inputs under case analysis (scan_mode), so every
# port that still lacks its buffer gets one here.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set inserted {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL" || [$bterm getName] eq "clk"} continue
    set buffered 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads
        if {[[$iterm getInst] getMaster] eq $buffer_master} { set buffered 1 }
    }
    if {$buffered || !$loads} continue
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_buffer_$name -net_name ${name}_buffered
    lappend inserted [$bterm getName]
}
puts "buffers: [llength $inserted] ports buffered by insert_buffer: $inserted"
global_connect

# WRITEBACK TAPS AND LOCKSTEP COPIES
# Each slice's writeback valid and tag are registered at the south edge by the
# writeback taps and copied into the lockstep unit in the north strip above
# the slice. Left free, the placer took the taps north (the lane input then
# crossed the slice row) or the copies south (slice 0's copy then crossed it
# inside the tag release path of R2). Both are set above the lane port that
# feeds them and held through global placement. A region for the copies made
# the placer diverge (GPL-0307).

# The port that a data net comes from, through at most depth cells. A
# register is followed through its D pin only.
proc feeding_port {net depth} {
    foreach bterm [$net getBTerms] { return $bterm }
    if {$depth == 0} { return "" }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set inputs [expr {[[$inst getMaster] isSequential] ? [list [$inst findITerm D]] : [$inst getITerms]}]
        foreach iterm $inputs {
            if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set found [feeding_port [$iterm getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    if {![regexp {^(g_tap|u_lockstep)\W} [$inst getName] -> unit] || ![[$inst getMaster] isSequential]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set bterm [feeding_port [$data getNet] 4]
    if {$bterm eq "" || ![string match lane_wb_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set gap [expr {$slice_halo_rows * $row_height}]
    set y [expr {$unit eq "g_tap" ? $slice_y0 - $gap - $row_height : $slices_north + $gap}]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "placement: [llength $held] writeback taps and lockstep copies set above their lane ports"

# SLICE RESET STAGES
# Each slice's last reset stage drives only that slice's rst_n pin, and the
# wire from the shared stage before it has the whole cycle. Left to the
# placer, the single stage of run top-r4 sat mid-strip with 584 ps of wire to
# slice 0. Each copy is set just north of its slice's pin.
set reset_stages 0
foreach inst [$block getInsts] {
    if {![regexp {^g_slice_reset\W+(\d+)\W+reset_stage} [$inst getName] -> index]} continue
    set pin [[$block findInst u_slice$index] findITerm rst_n]
    set box [$pin getBBox]
    set gap [expr {$slice_halo_rows * $row_height}]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {round(($slices_north + $gap) * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr reset_stages
}
if {$reset_stages != 8} {
    puts "GRF-0811 found $reset_stages slice reset stages, expected 8"
    exit 1
}

# BROADCAST REGISTERS
# R2's broadcast register drives the req_* pins of all eight slices, and the
# farthest slice sets its timing. The placer sees the same wire length for
# any spot between slice 0 and slice 7 and pulls each bit toward its source,
# so the engine's rows sat at the east end with 615 um of wire to slice 0
# (run top-r8). Each bit's register, and the inverter that synthesis put
# after some of them, is set midway between its pins on slice 0 and slice 7,
# just north of the slices.

# The register that drives a net, through at most depth single-input cells,
# with those cells
proc register_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return [list $inst] }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        if {$depth == 0 || [llength $inputs] != 1} { return {} }
        set chain [register_chain [[lindex $inputs 0] getNet] [expr {$depth - 1}]]
        return [expr {[llength $chain] ? [linsert $chain 0 $inst] : {}}]
    }
    return {}
}

set west [$block findInst u_slice0]
set east [$block findInst u_slice[expr {$slices - 1}]]
set broadcast 0
foreach iterm [$west getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match req_* $pin] || [$iterm getNet] eq "NULL"} continue
    set chain [register_chain [$iterm getNet] 2]
    if {![llength $chain] || ![string match u_issue.req_* [[lindex $chain end] getName]]} {
        puts "GRF-0812 no broadcast register behind u_slice0/$pin"
        exit 1
    }
    set west_box [$iterm getBBox]
    set east_box [[$east findITerm $pin] getBBox]
    set x [expr {([$west_box xMin] + [$east_box xMax]) / 2}]
    set y [expr {round(($slices_north + ($slice_halo_rows + $broadcast % 4) * $row_height) * $dbu)}]
    foreach inst $chain {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    incr broadcast
}
puts "placement: $broadcast broadcast registers set midway along the slices"

# SPILL POP COPIES
# Copy k of the engine's spill pop drives only slice k's spill_pop pin, which
# has half the period (plan, Budgets), and its input comes from the engine's
# pop logic at the east end. A single flop there left about 750 um of wire to
# slice 0 (run top-r12). Each copy is set midway between its slice's pin and
# the core's east edge, just north of the slices, so that the wire is shared
# between the two cycles.
set core [$block getCoreArea]
set pop_copies 0
foreach inst [$block getInsts] {
    if {![regexp {^u_engine\W+g_pop_copy\W+(\d+)\W+pop_copy} [$inst getName] -> index]} continue
    if {![[$inst getMaster] isSequential]} continue
    set box [[[$block findInst u_slice$index] findITerm spill_pop] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 + [$core xMax]) / 2}]
    set y [expr {round(($slices_north + ($slice_halo_rows + 4) * $row_height) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr pop_copies
}
if {$pop_copies != $slices} {
    puts "GRF-0813 found $pop_copies spill pop copies, expected $slices"
    exit 1
}
puts "placement: $pop_copies spill pop copies set between their slices and the east edge"

# SLICE RETURN REGISTERS
# The lockstep's return registers take the AND or OR of the west and the east
# half's returns, each reduced on its own side. The placer put them east of
# the centre, so slice 0's write completions crossed most of the strip after
# the slice's own clock-to-output (run rel5's global route: -115.7 ps into
# return_wdone[0]). They are set at the centre, between slices 3 and 4, just
# north of the slices.
set centre_west [[$block findInst u_slice[expr {$slices / 2 - 1}]] getBBox]
set centre_east [[$block findInst u_slice[expr {$slices / 2}]] getBBox]
set centre_x [expr {([$centre_west xMax] + [$centre_east xMin]) / 2}]
set return_registers 0
foreach inst [$block getInsts] {
    if {![regexp {^u_lockstep\W+(credit_return|return_(wdone|late|high|overflow_all|overflow_any))\W} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    set y [expr {round(($slices_north + ($slice_halo_rows + 6) * $row_height) * $dbu)}]
    $inst setLocation $centre_x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr return_registers
}
if {$return_registers != 9} {
    puts "GRF-0815 found $return_registers slice return registers, expected 9"
    exit 1
}
puts "placement: $return_registers slice return registers set at the centre of the strip"

# FILL VALID
# The fill bus's valid flag of pair j drives the fill_valid pins of slices 2j
# and 2j+1, which have half the period, and its input comes from small flops
# that the placer left far east: the flag of pair 0 reached slice 0 through
# twelve buffers (run top-r12: -100.8 ps). Each flag is set midway between its
# two slices' pins, just north of them.
set fill_flags 0
foreach inst [$block getInsts] {
    if {![regexp {^u_fill_bus\W+fill_valid\W+(\d)\W} [$inst getName] -> pair]} continue
    if {![[$inst getMaster] isSequential]} continue
    set left [[[$block findInst u_slice[expr {2 * $pair}]] findITerm fill_valid] getBBox]
    set right [[[$block findInst u_slice[expr {2 * $pair + 1}]] findITerm fill_valid] getBBox]
    set x [expr {([$left xMin] + [$right xMax]) / 2}]
    set y [expr {round(($slices_north + ($slice_halo_rows + 5) * $row_height) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr fill_flags
}
if {$fill_flags != $slices / 2} {
    puts "GRF-0814 found $fill_flags fill valid flags, expected [expr {$slices / 2}]"
    exit 1
}
puts "placement: $fill_flags fill valid flags set above their slice pairs"

# GLOBAL PLACEMENT
# No routability mode: with the slices blocking M1 to M6 it read most tiles
# as overflowed and reverted to its first inflation (run top-r2).
global_placement -timing_driven -density $place_density
foreach inst $held { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# SCAN CHAINS
stitch_top_chains [file join $reports 2_scan_chains.txt]
global_connect
estimate_parasitics -placement

# CHECKS
check_endpoints
check_macros {R0}
check_supplies 0

report_stage 2_global_place
save_stage 2_global_place
