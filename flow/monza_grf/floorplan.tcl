set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# Slice s stands s pitches east of slice 0, all unrotated, so that every
# slice's pins and straps fall on the same tracks.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![regexp {(\d+)$} [$inst getName] -> index] || $index >= $slices} {
        puts "GRF-0803 [$inst getName] gives no slice number"
        exit 1
    }
    lappend found [list $index $inst]
}
if {[llength $found] != $slices || [llength [lsort -unique -index 0 $found]] != $slices} {
    puts "GRF-0804 found [llength $found] slices, expected $slices"
    exit 1
}
foreach item [lsort -integer -index 0 $found] {
    lassign $item index inst
    set x [expr {$slice_x0 + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y0] -orientation R0 -exact
    lassign [$inst getOrigin] ox oy
    if {$ox != round($x * $dbu) || $oy != round($slice_y0 * $dbu)} {
        puts "GRF-0805 [$inst getName] landed at [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}]"
        exit 1
    }
}
puts [format "floorplan: %d slices, pitch %.3f um, channels %.3f um, die %.3f x %.3f um" \
    $slices $slice_pitch $channel $die_width $die_height]

# CHANNELS
# Beside the slices, rows remain only in the east column. The channels stay
# empty, so that no unit of the north strip spreads down between the slices.
set south [expr {round($slice_y0 * $dbu)}]
set north [expr {round($slices_north * $dbu)}]
set east [expr {round(($slices_east + $slice_halo) * $dbu)}]

# Two groups of four short rows stay in the middle channel, at a third and
# two thirds of the slice height, for the repeaters of the clock's branch to
# the south strip. Unbuffered, that 219 um wire took 100 ps at every corner.
# Placement moves every free cell off the slice row, so no logic stays there.
set middle_channel [expr {$slice_x0 + ($slices / 2) * $slice_pitch - $channel}]
set channel_west [expr {round(($middle_channel + $slice_halo) * $dbu)}]
set channel_east [expr {round(($middle_channel + $channel - $slice_halo) * $dbu)}]
set slice_rows [expr {int(round($slice_height / $row_height))}]
set repeater_rows {}
foreach third {1 2} {
    for {set offset -2} {$offset < 2} {incr offset} { lappend repeater_rows [expr {$third * $slice_rows / 3 + $offset}] }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $south || [$box yMax] > $north} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$site getWidth]
    set x [expr {[$box xMin] + int(ceil(($east - [$box xMin]) / double($pitch))) * $pitch}]
    set count [expr {([$box xMax] - $x) / $pitch}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x [$box yMin] $orient HORIZONTAL $count $pitch

    set index [expr {round(([$box yMin] - $south) / ($row_height * $dbu))}]
    if {$index ni $repeater_rows} continue
    set x [expr {[$box xMin] + int(ceil(($channel_west - [$box xMin]) / double($pitch))) * $pitch}]
    set count [expr {($channel_east - $x) / $pitch}]
    odb::dbRow_create $block clock_channel_$index $site $x [$box yMin] $orient HORIZONTAL $count $pitch
}

# ROWS AND TAPS
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $slice_halo \
    -halo_width_y [expr {$slice_halo_rows * $row_height}]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The grid is defined in a procedure, because it is built a second time when
# a strap lies on a slice pin's track.
proc define_grid {} {
    uplevel #0 {
        set_voltage_domain -name CORE -power VDD -ground VSS

        # The M5 straps repeat the slices' own, so they never cover a track that
        # carries a slice pin.
        lassign $slice_strap_first first_net first_x
        set m5_offset [expr {fmod($slice_x0 + $first_x - $core_margin, $m5_pitch)}]
        set m5_first [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]

        define_pdn_grid -name core -voltage_domains CORE -pins M9
        add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
        add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
            -offset $m5_offset -starts_with $m5_first
        add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
        add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
        add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
            -offset [expr {$m8_pitch / 4}]
        add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] -pitch $bump_pitch \
            -offset [expr {$bump_x0 - $core_margin}] -starts_with [expr {$bump_first eq "VDD" ? "POWER" : "GROUND"}]
        add_pdn_connect -grid core -layers {M1 M2}
        add_pdn_connect -grid core -layers {M2 M5}
        add_pdn_connect -grid core -layers {M5 M6}
        add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
        add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
        add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

        # The slices' M6 supply pins meet M7 straps of their own, which replace
        # the core grid's over each slice.
        define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
        add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_slice_spacing -pitch $m7_slice_pitch \
            -offset $m7_slice_offset -starts_with POWER
        add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
        add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
    }
}
define_grid

proc slice_iterm {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::slice_master]} { return $iterm }
    }
    return ""
}

# Supply wires of one layer, as x or y spans in dbu
proc supply_spans {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$axis eq "x"} {
                    lappend spans [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] [$box yMin] [$box yMax]
                } else {
                    lappend spans [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}] [$box xMin] [$box xMax]
                }
            }
        }
    }
    return $spans
}

# A track is covered where a strap within the reach of the pin's route lies on it.
proc covered {position spans reach} {
    lassign $reach near far
    foreach {low high from to} $spans {
        if {$position > $low && $position < $high && $from < $far && $to > $near} { return 1 }
    }
    return 0
}

# A lane or scan pin of a slice leaves the slice on its own M5 track, straight
# to the die edge. The top's strap pattern runs on past the east end of the
# slice's own straps and can lie on such a track. The grid is then built
# again around a routing obstruction over each such track, between the slice
# and the edge, and the obstructions are taken away. Guarding every pin's
# track instead took most of the south strip's straps away with them, because
# the grid keeps its straps well clear of an obstruction (run top-r2).
proc pin_reach {bterm iterm} {
    set box [$iterm getBBox]
    if {[string match lane_* [$bterm getName]]} { return [list 0 [$box yMin]] }
    return [list [$box yMax] [[[ord::get_db_block] getDieArea] yMax]]
}

pdngen
set spans [supply_spans $lane_pin_layer x]
set blocked {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(lane_|scan_(in|out)\[)} [$bterm getName]]} continue
    set iterm [slice_iterm $bterm]
    if {$iterm eq ""} continue
    if {[covered [[$iterm getBBox] xCenter] $spans [pin_reach $bterm $iterm]]} { lappend blocked [list $bterm $iterm] }
}
if {[llength $blocked]} {
    pdngen -ripup
    pdngen -reset
    set m5_layer [[ord::get_db_tech] findLayer $lane_pin_layer]
    set guard [expr {[$m5_layer getSpacing] + [$m5_layer getWidth] / 2}]
    set track_guards {}
    foreach item $blocked {
        lassign $item bterm iterm
        set x [[$iterm getBBox] xCenter]
        lassign [pin_reach $bterm $iterm] y0 y1
        lappend track_guards [odb::dbObstruction_create $block $m5_layer [expr {$x - $guard}] $y0 [expr {$x + $guard}] $y1]
    }
    define_grid
    pdngen
    foreach obstruction $track_guards { odb::dbObstruction_destroy $obstruction }
}
puts "floorplan: [llength $blocked] pin tracks kept free of M5 straps"


# PINS
# A port wired straight to a slice pin gets a pin at that pin's x on the
# same edge side. The rest are spread over free tracks: scheduler, clock,
# reset and test pins in the middle of the north edge, the L1 port along the
# east edge from its north end.

set die [$block getDieArea]
set north {}
set east {}
set following {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set iterm [slice_iterm $bterm]
    if {[string match l1_* $name]} {
        lappend east $name
    } elseif {$iterm ne "" && [regexp {^(lane_|scan_(in|out)\[)} $name]} {
        lappend following [list $name $iterm]
    } else {
        lappend north $name
    }
}

set shifted 0
set spans [supply_spans $lane_pin_layer x]
foreach item $following {
    lassign $item name iterm
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set x [$box xCenter]
    set south [string match lane_* $name]
    if {$layer ne $lane_pin_layer || ($south && [$box yMin] != round($slice_y0 * $dbu))} {
        puts "GRF-0806 [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not a $lane_pin_layer pin on the slice's edge"
        exit 1
    }
    set reach [expr {$south ? [list 0 [$box yMin]] : [list [$box yMax] [$die yMax]]}]
    if {[covered $x $spans $reach]} {
        puts "GRF-0807 the track of $name at [expr {$x / double($dbu)}] um lies under a supply strap"
        exit 1
    }
    set length [expr {[$box dy] / double($dbu)}]
    set y [expr {$south ? $length / 2 : $die_height - $length / 2}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] $y] \
        -pin_size [list [expr {[$box dx] / double($dbu)}] $length] -placed_status
}

proc free_tracks {layer_name low high reach axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set spans [supply_spans $layer_name $axis]
    set tracks {}
    foreach position $positions {
        if {$position < $low * $dbu || $position > $high * $dbu} continue
        if {![covered $position $spans $reach]} { lappend tracks $position }
    }
    return $tracks
}

proc spread_pins {ports layer_name tracks side} {
    global die_width die_height pin_spacing
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
    set length [expr {3.5 * $width}]
    set step [expr {min($pin_spacing, [llength $tracks] / [llength $ports])}]
    if {$step < 2} {
        puts "GRF-0808 [llength $ports] pins for [llength $tracks] tracks on the $side edge"
        exit 1
    }
    set first [expr {([llength $tracks] - $step * ([llength $ports] - 1)) / 2}]
    if {$side eq "east"} { set first [expr {[llength $tracks] - 1 - $step}] }
    set index 0
    foreach port $ports {
        if {$side eq "east"} {
            set y [expr {[lindex $tracks [expr {$first - $index * $step}]] / double($dbu)}]
            place_pin -pin_name $port -layer $layer_name -location [list [expr {$die_width - $length / 2}] $y] \
                -pin_size [list $length $width] -placed_status
        } else {
            set x [expr {[lindex $tracks [expr {$first + $index * $step}]] / double($dbu)}]
            place_pin -pin_name $port -layer $layer_name -location [list $x [expr {$die_height - $length / 2}]] \
                -pin_size [list $width $length] -placed_status
        }
        incr index
    }
}

# Scheduler pins first, then clock and reset, then the test pins
proc north_key {port} {
    set rank [expr {[string match sched_* $port] ? 0 : ([regexp {^(clk|rst_n)$} $port] ? 1 : 2)}]
    regexp {\[(\d+)\]$} $port -> bit
    return [list $rank [regsub {\[\d+\]$} $port {}] [expr {[info exists bit] ? $bit : -1}]]
}
set keyed {}
foreach port $north { lappend keyed [list [north_key $port] $port] }
set north {}
foreach item [lsort -dictionary -index 0 $keyed] { lappend north [lindex $item 1] }
set middle [expr {$die_width / 2}]
spread_pins $north $north_pin_layer \
    [free_tracks $north_pin_layer [expr {$middle - $centre_slot}] [expr {$middle + $centre_slot}] \
        [list [expr {round($slices_north * $dbu)}] [$die yMax]] x] north

# Control pins at the north end, then request and response data bit by bit
proc east_key {port} {
    if {![regexp {^l1_(req|rsp)_data\[(\d+)\]$} $port -> kind bit]} { return [list 0 $port] }
    return [list [expr {1 + $bit}] [expr {$kind eq "req" ? 0 : 1}]]
}
set keyed {}
foreach port $east { lappend keyed [list [east_key $port] $port] }
set east {}
foreach item [lsort -dictionary -index 0 $keyed] { lappend east [lindex $item 1] }
spread_pins $east $east_pin_layer \
    [free_tracks $east_pin_layer $core_margin [expr {$die_height - $core_margin}] \
        [list [expr {round($slices_east * $dbu)}] [$die xMax]] y] east

set handle [open [file join $reports 1_floorplan_pins.rpt] w]
puts $handle [format "%d pins at the x of their slice pin, %d on the north edge's middle, %d on the east edge" \
    [llength $following] [llength $north] [llength $east]]
close $handle

# BUMPS
# Every bump must sit on an M9 strap of its own net. The sources for the
# sign-off are points along the strap under each bump's pad.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $net [$box xMin] [$box xMax] [$box yMin] [$box yMax] }
        }
    }
}
set sources {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump net x y
    set on ""
    foreach {strap x0 x1 y0 y1} $straps {
        if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} { set on $strap ; break }
    }
    if {$on ne $net} {
        puts [format "GRF-0809 the %s bump at %.2f %.2f is not on a %s strap" $net $x $y $net]
        exit 1
    }
    for {set offset [expr {-$bump_pad / 2}]} {$offset <= $bump_pad / 2} {set offset [expr {$offset + 2.0}]} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
    }
}
set handle [open [file join $reports bumps.toml] w]
puts $handle "\[power\]"
dict for {net points} $sources { puts $handle "sources.$net = \[[join $points {, }]\]" }
close $handle
puts [format "floorplan: %d bumps, %.2f um apart per rail" [llength $bumps] $bump_pitch]
