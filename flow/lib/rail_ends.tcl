# RAIL ENDS
# The follow-pin rails of a row take their current up to the grid only where a
# supply strap crosses them. Past the last crossing, up to one strap pitch
# before the row's end (beside an SRAM's halo or the core's edge), a rail is
# fed from one side only. A clock cell there draws its current along that
# thin rail: on run rel6 the slice's worst static drop (0.504% on VSS) was a
# clock buffer 1.5 um past the last VSS strap of its row, and the next worst
# (0.24%) another one past the last strap of another row.
#
# rail_ends_clear moves every cell that drives a clock net back inside the
# strapped stretch of its row, so that it sits between two crossings. The
# caller legalizes and routes again. rail_ends_check counts the cells that
# are still past a row's last crossing; the stage prints the figure.

# Centres of the straps of one net on a layer, in database units, sorted.
proc rail_strap_centres {net layer} {
    set block [ord::get_db_block]
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDX] >= [$box getDY]} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

# The strapped stretch of a row for one set of strap centres: the first and
# last centre within the row, or an empty list.
proc rail_stretch {centres x0 x1} {
    set inside {}
    foreach x $centres {
        if {$x >= $x0 && $x <= $x1} { lappend inside $x }
    }
    if {[llength $inside] == 0} { return {} }
    return [list [lindex $inside 0] [lindex $inside end]]
}

# Instances that drive a net of type CLOCK.
proc rail_clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# For each clock cell, the row segment that holds it and the x range into
# which it must move (empty when it already sits inside). Returns a list of
# {inst row_x0 row_x1 low high}: the cell's left edge must lie in [low, high].
proc rail_end_faults {layer} {
    set block [ord::get_db_block]
    set vdd [rail_strap_centres VDD $layer]
    set vss [rail_strap_centres VSS $layer]
    if {[llength $vdd] < 2 || [llength $vss] < 2} {
        puts "GRF-0611 no $layer straps on VDD or VSS"
        exit 1
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set faults {}
    foreach inst [rail_clock_cells] {
        set box [$inst getBBox]
        set cx0 [$box xMin]
        set cx1 [$box xMax]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set found 0
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$cy < $y0 || $cy > $y1 || $cx0 < $x0 || $cx1 > $x1} continue
            set found 1
            set a [rail_stretch $vdd $x0 $x1]
            set b [rail_stretch $vss $x0 $x1]
            if {$a eq "" || $b eq ""} {
                # A row that no strap of a net crosses cannot be mended by a
                # move within it.
                lappend faults [list $inst $x0 $x1 {} {}]
                break
            }
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1]) - ($cx1 - $cx0)}]
            if {$cx0 < $low || $cx0 > $high} {
                lappend faults [list $inst $x0 $x1 $low $high]
            }
            break
        }
        if {!$found} {
            puts "GRF-0612 [$inst getName] lies in no row"
            exit 1
        }
    }
    return $faults
}

# margin: sites kept from the stretch's ends, for a second round after
# legalizing pushed a moved cell back out.
proc rail_ends_clear {layer {margin 0}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach fault [rail_end_faults $layer] {
        lassign $fault inst x0 x1 low high
        if {$low eq "" || $low > $high} {
            puts "GRF-0613 [$inst getName]: its row has no strapped stretch wide enough"
            continue
        }
        lassign [$inst getLocation] x y
        set low [expr {$low + $margin * $step}]
        set high [expr {$high - $margin * $step}]
        # The nearest site-aligned x inside [low, high].
        set target [expr {$x < $low ? $low : $high}]
        set target [expr {$x0 + (($target - $x0 + ($x < $low ? $step - 1 : 0)) / $step) * $step}]
        if {$target < $low || $target > $high} {
            puts "GRF-0613 [$inst getName]: no site inside its row's strapped stretch"
            continue
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $target $y
        puts [format "rail ends: %s moved from %.3f to %.3f um (row %.3f to %.3f um)" \
            [$inst getName] [expr {$x / double($dbu)}] [expr {$target / double($dbu)}] \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
        incr moved
    }
    puts "rail ends: $moved clock cells moved inside their rows' strapped stretch"
    return $moved
}

proc rail_ends_check {layer} {
    set faults [rail_end_faults $layer]
    foreach fault $faults {
        puts "rail ends: [[lindex $fault 0] getName] still past a row's last $layer strap"
    }
    puts "rail ends: [llength $faults] clock cells past a row's last $layer strap"
    return [llength $faults]
}
