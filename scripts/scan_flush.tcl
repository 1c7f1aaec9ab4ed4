set root [file normalize [file join [file dirname [info script]] ..]]
lassign $argv level database slice_database
set out [file join $root build scan_flush $level]
set report [file join $root build checks scan-flush-$level report.txt]
if {[info exists ::env(CHECK_OUT)]} {
    set out [file normalize $::env(CHECK_OUT)]
    set report [file join $out report.txt]
}
file mkdir $out [file dirname $report]
file delete -force $report

set lines {}
proc write_report {} {
    set handle [open $::report w]
    puts $handle [join $::lines \n]
    close $handle
    puts [join $::lines \n]
}

proc stop {message} {
    lappend ::lines "GRF-0602 $message" "SCAN-FLUSH FAIL"
    write_report
    exit 1
}

set databases [list $level $database]
if {$level eq "monza_grf"} { lappend databases grf_slice $slice_database }
foreach {name path} $databases {
    if {$path eq "" || ![file exists $path]} { stop "no database for $name: '$path'" }
}

# NETLISTS
# The top's netlist names grf_slice as a cell, so the slice's netlist supplies the module.
set netlists {}
foreach {name path} $databases {
    set netlist [file join $out $name.v]
    set script [file join $out write_$name.tcl]
    set handle [open $script w]
    puts $handle "source [file join $root flow lib load.tcl]"
    puts $handle "read_db_checked [file normalize $path]"
    puts $handle "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist"
    puts $handle "exit"
    close $handle
    file delete -force $netlist
    set log [file join $out write_$name.log]
    if {[catch {exec openroad -exit -no_init -threads 4 $script >& $log}] || ![file exists $netlist]} {
        stop "openroad wrote no netlist of $name, see $log"
    }
    lappend netlists $netlist
}

# CELL MODELS
# The kit ships Verilog for the RVT cells only; the LVT and SLVT cells have
# the same function, so their models are the RVT ones renamed.
set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set models {}
set delayed 0
foreach suffix {R L SL} {
    set model [file join $out cells_$suffix.v]
    set handle [open $model w]
    foreach source [lsort [glob [file join $kit asap7sc7p5t_*.v]]] {
        set channel [open $source]
        set text [read $channel]
        close $channel
        if {$suffix ne "R"} {
            regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix" text
        }
        # The models have no delays, so a flop whose clock passes more tree
        # buffers and balance pads than its chain neighbour's samples SI after
        # the neighbour has already switched, and the chain reads short. Every
        # flop output is given 10 ps to keep each shift to one flop.
        incr delayed [regsub -all -line {^(\s*)buf \((QN?),} $text {\1buf #0.01 (\2,} text]
        puts $handle $text
    }
    close $handle
    lappend models $model
}
if {$delayed == 0} { stop "no flop output found in the cell models to delay" }

# FLOPS ON CHAINS
proc count {path pattern} {
    set channel [open $path]
    set found [regexp -all -line $pattern [read $channel]]
    close $channel
    return $found
}
set scan_flops [count [lindex $netlists 0] {^\s*SDF\S+\s}]
lappend lines "$level: $scan_flops scan flops in $database"
if {$level eq "monza_grf"} {
    set slices [count [lindex $netlists 0] {^\s*grf_slice\s}]
    set slice_flops [count [lindex $netlists 1] {^\s*SDF\S+\s}]
    if {$slices != 8} { stop "the top's netlist has $slices slices, not 8" }
    lappend lines "grf_slice: $slice_flops scan flops in $slice_database, $slices copies"
    incr scan_flops [expr {$slices * $slice_flops}]
}

# SIMULATION
set bench [file join $root tests scan_flush ${level}_flush_tb.v]
set binary [file join $out flush.vvp]
set started [clock seconds]
if {[catch {exec iverilog -g2012 -o $binary -I [file join $root tests scan_flush] -s ${level}_flush_tb \
        $bench [file join $root tb fakeram7_256x32.v] {*}$models {*}$netlists 2>@1} message]} {
    stop "iverilog failed: $message"
}
if {[catch {exec vvp -n $binary +flops=$scan_flops} result]} { stop "vvp failed: $result" }
lappend lines {*}[split $result \n] "simulated in [expr {[clock seconds] - $started}] s"

if {![regexp -line {^SCAN-FLUSH PASS$} $result]} {
    lappend lines "GRF-0601 scan flush of $level failed"
    write_report
    exit 1
}
write_report
