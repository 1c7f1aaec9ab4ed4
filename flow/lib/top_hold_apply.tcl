source [file join [file dirname [info script]] stage.tcl]
read_db_checked $::env(HOLD_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_cell $::env(HOLD_CELL)

# HOLD CELLS
set inserted {}
set endpoint_boxes {}
set index 0
set handle [open $::env(HOLD_EDITS)]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line inst_name pin_name count
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set edge [[$iterm getInst] getBBox]
        set middle [expr {([$edge yMin] + [$edge yMax]) / 2}]
        set y [expr {$y > $middle ? [$edge yMax] + $dbu / 2 : [$edge yMin] - $dbu / 2}]
    }
    dict lappend endpoint_boxes [$net getName] [$iterm getBBox]
    $iterm disconnect
    for {set step 0} {$step < $count} {incr step} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] hold_eco_[incr index]]
        set output [odb::dbNet_create $block hold_eco_${index}_net]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend inserted $cell
        set net $output
    }
    $iterm connect $net
}
close $handle
puts "hold eco: [llength $inserted] hold cells inserted"

# PLACEMENT
# Only the fill cells around the new cells make room for them, and every
# other cell is locked while they are legalized. The gaps are filled with
# filler cells alone, which have no M1 of their own, so that no decap
# lands under a routed wire.
proc clear_fill_around {insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {round($::row_height * $dbu)}]
    set margin [expr {round(8.0 * $dbu)}]
    set rows 3
    set fills {}
    foreach fill [$block getInsts] {
        if {[[$fill getMaster] isFiller]} { dict lappend fills [[$fill getBBox] yMin] $fill }
    }
    set removed 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        foreach y [dict keys $fills] {
            if {$y < [$box yMin] - $rows * $row || $y > [$box yMax] + ($rows - 1) * $row} continue
            set kept {}
            foreach fill [dict get $fills $y] {
                set other [$fill getBBox]
                if {[$other xMax] <= $x0 || [$other xMin] >= $x1} {
                    lappend kept $fill
                } else {
                    odb::dbInst_destroy $fill
                    incr removed
                }
            }
            dict set fills $y $kept
        }
    }
    return $removed
}
set new_cells {}
foreach inst $inserted { dict set new_cells [$inst getName] 1 }
puts "hold eco: [clear_fill_around $inserted] fill cells taken out"
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set fill_masters {}
foreach cell $fill_cells {
    if {![string match FILLER* $cell]} continue
    foreach flavour {R L SL} { lappend fill_masters [regsub {_[A-Z]+$} $cell _$flavour] }
}
filler_placement $fill_masters
global_connect

# GUIDES
# The changed nets lose their wires. A net that had guides keeps them and
# gains a box around the new cells, and a new net gets the box around its
# pins, on M1 to M5. Every other net keeps its guides and wires, so that
# the detailed route leaves it alone. A global route here would route
# every net again and replace their guides (trial top-t18).
set tech [[ord::get_db] getTech]
set guide_layers {M1 M2 M2 M3 M3 M4 M4 M5 M5 M4}
proc add_box_guides {net box} {
    foreach {layer via} $::guide_layers {
        odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $box 0
    }
}
set changed {}
foreach inst $inserted {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
set margin [expr {round(2.0 * $dbu)}]
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set boxes [expr {[dict exists $endpoint_boxes $name] ? [dict get $endpoint_boxes $name] : {}}]
    foreach iterm [$net getITerms] {
        if {[dict exists $endpoint_boxes $name] && ![dict exists $new_cells [[$iterm getInst] getName]]} continue
        lappend boxes [$iterm getBBox]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    add_box_guides $net [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
puts "hold eco: [dict size $changed] nets routed again"

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc [file join $reports 6_2_hold_drc.rpt] \
    -droute_end_iter $route_iterations \
    -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
check_placement -verbose
check_macros
check_supplies

save_stage 6_2_hold
set handle [open [file join $reports 6_2_hold.rpt] w]
puts $handle "stage 6_2_hold"
puts $handle "hold cells [llength $inserted]"
puts $handle "nets routed again [dict size $changed]"
puts $handle "routing violations $violations"
close $handle
if {$violations > 0} {
    puts "GRF-0612 $violations routing violations left"
}
