set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib load.tcl]

set database $::env(INSERTED_DATABASE)
set netlist $::env(INSERTED_NETLIST)
set level [file rootname [file tail $netlist]]
set out [file join $root build checks inserted-cells]
if {[info exists ::env(CHECK_OUT)]} { set out [file normalize $::env(CHECK_OUT)] }
file mkdir $out

foreach path [list $database $netlist] {
    if {![file exists $path]} {
        puts "GRF-1001 no input $path"
        exit 1
    }
}

# SYNTHESIZED CELLS
# Instance lines of the netlist, as Yosys writes them, with the master of each.
set synthesized [dict create]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} continue
    if {$master in {module wire input output inout assign}} continue
    dict set synthesized [string trimleft $name \\] $master
}
close $handle
if {![dict size $synthesized]} {
    puts "GRF-1002 no cell instances in $netlist"
    exit 1
}

read_db_checked $database
set block [ord::get_db_block]

# KINDS
# Each kind is a test on the instance name, the master name, whether the
# netlist holds the name, and the master's LEF class. A cell must pass
# exactly one of them. The names are those that OpenROAD and the flow's own
# scripts give to what they insert.
set kinds {
    macros {$kept && [$master isBlock]}
    synthesized {$kept && $class in {CORE CORE_TIEHIGH CORE_TIELOW}}
    port_buffers {!$kept && [regexp {^((input|output)\d+|input_buffer_\w+|scan_(in|out)_buffer_\d+)$} $name] && [string match BUF* $cell]}
    placement_repair {!$kept && [regexp {^place\d+$} $name] && [string match BUF* $cell]}
    design_repair {!$kept && [regexp {^(wire|max_length|load_slew|fanout|max_cap)\d+$} $name] && [string match BUF* $cell]}
    timing_repair {!$kept && [regexp {^(rebuffer|split|clone)\d*$} $name] && $class eq "CORE"}
    hold_cells {!$kept && [regexp {^hold\d+$} $name] && [regexp {^(HB|BUF)} $cell]}
    clock_buffers {!$kept && [regexp {^(clkbuf_|clkload\d|delaybuf_|sram_clock_buffer_\d|clock_[a-z])} $name] && [regexp {^(BUF|INV|CKINV)} $cell]}
    clock_gate_copies {!$kept && [string match ICG* $cell]}
    ties {!$kept && [regexp {^TIE(HI|LO)} $cell]}
    tap_cells {!$kept && [string match TAP_* $name] && $class eq "CORE_WELLTAP"}
    end_cells {!$kept && [string match PHY_EDGE_* $name] && $class eq "CORE_WELLTAP"}
    fillers {!$kept && [string match FILLER* $cell] && $class eq "CORE_SPACER"}
    decaps {!$kept && [string match DECAP* $cell] && $class eq "CORE_SPACER"}
}
set labels {
    macros "macros (SRAMs or slices)"
    synthesized "synthesized cells kept"
    port_buffers "port buffers"
    placement_repair "design repair in global placement"
    design_repair "design repair after placement"
    timing_repair "timing repair"
    hold_cells "hold cells"
    clock_buffers "clock buffers and dummy loads"
    clock_gate_copies "clock gate copies"
    ties "tie cells"
    tap_cells "tap cells"
    end_cells "end cells (tap master)"
    fillers "fillers"
    decaps "decaps"
}
set inserted {port_buffers placement_repair design_repair timing_repair hold_cells clock_buffers clock_gate_copies ties}
set physical {tap_cells end_cells fillers decaps}

# CLASSIFICATION
set counts [dict create]
foreach kind [dict keys $kinds] { dict set counts $kind 0 }
set resized 0
set unmatched {}
set ambiguous {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [regsub -all {\\([][])} [$inst getName] {\1}]
    dict set present $name 1
    set master [$inst getMaster]
    set cell [$master getName]
    set class [$master getType]
    set kept [dict exists $synthesized $name]
    set found {}
    dict for {kind test} $kinds {
        if $test { lappend found $kind }
    }
    if {[llength $found] == 0} {
        lappend unmatched "$name $cell $class"
    } elseif {[llength $found] > 1} {
        lappend ambiguous "$name $cell: [join $found {, }]"
    } else {
        dict incr counts [lindex $found 0]
        if {$found eq "synthesized" && [dict get $synthesized $name] ne $cell} { incr resized }
    }
}
if {[llength $unmatched] || [llength $ambiguous]} {
    foreach line [lrange $unmatched 0 19] { puts "no kind: $line" }
    foreach line [lrange $ambiguous 0 19] { puts "several kinds: $line" }
    if {[llength $unmatched]} { puts "GRF-1003 [llength $unmatched] cells of $database fit no kind" }
    if {[llength $ambiguous]} { puts "GRF-1004 [llength $ambiguous] cells of $database fit more than one kind" }
    exit 1
}

# REPORT
set macros 0
set removed [dict create buffers 0 ties 0 other 0]
dict for {name master} $synthesized {
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        incr macros
    } elseif {![dict exists $present $name]} {
        dict incr removed [expr {[string match BUF* $master] ? "buffers" : ([string match TIE* $master] ? "ties" : "other")}]
    }
}
set netlist_cells [expr {[dict size $synthesized] - $macros}]
set kept [dict get $counts synthesized]
set added 0
foreach kind $inserted { incr added [dict get $counts $kind] }
set cells [expr {$kept + $added}]

set lines [list "$level: $database" "synthesized netlist: $netlist" ""]
lappend lines [format "%-36s %8s %7s" kind cells share]
proc row {label count total} {
    return [format "%-36s %8d %6.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
lappend lines [row "synthesized cells in the netlist" $netlist_cells $netlist_cells]
lappend lines [row "  removed buffers" [dict get $removed buffers] $netlist_cells]
lappend lines [row "  removed ties" [dict get $removed ties] $netlist_cells]
lappend lines [row "  removed other cells" [dict get $removed other] $netlist_cells]
lappend lines [row "  kept" $kept $netlist_cells]
lappend lines [row "  kept with another master" $resized $netlist_cells]
lappend lines "" [format "%-36s %8s %7s" "standard cells in the database" cells "share"]
lappend lines [row [dict get $labels synthesized] $kept $cells]
foreach kind $inserted { lappend lines [row [dict get $labels $kind] [dict get $counts $kind] $cells] }
lappend lines [row "inserted after synthesis" $added $cells]
lappend lines [row "total" $cells $cells]
lappend lines "" [format "%-36s %8s" "apart" cells]
foreach kind [concat macros $physical] {
    lappend lines [format "%-36s %8d" [dict get $labels $kind] [dict get $counts $kind]]
}
lappend lines "" "INSERTED-CELLS $level PASS: [llength [$block getInsts]] instances, each of exactly one kind"

set handle [open [file join $out $level.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
