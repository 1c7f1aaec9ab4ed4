# Applies a clock ECO stage's threshold swaps to a database that no
# extraction has touched, and saves it as the stage's database.
source [file join [file dirname [info script]] load.tcl]
read_db_checked $::env(SWAP_INPUT)
set block [ord::get_db_block]
set count 0
set handle [open $::env(SWAP_LIST)]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        puts "GRF-0613 cannot swap $name to $master"
        exit 1
    }
    $inst swapMaster $cell
    incr count
}
close $handle
write_db $::env(SWAP_OUTPUT)
puts "swaps: $count cells"
