source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set input 6_route
if {[info exists ::env(FINISH_INPUT)]} { set input $::env(FINISH_INPUT) }
open_design [file join $out $input.odb]

# NET NAMES
# Yosys cannot read a netlist in which a net and an instance share a name,
# as the top's clock buffers and their output nets do, so such nets are
# renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "finish: $renamed nets renamed apart from their instances"

# OUTPUTS
write_db [file join $out 7_final.odb]
write_def [file join $out $design.def]
write_verilog [file join $out $design.v]
write_verilog -include_pwr_gnd [file join $out ${design}_power.v]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out $design.spef]
foreach corner $corners {
    read_spef -corner $corner [file join $out $design.spef]
}

# REPORTS
report_stage 7_final
report_paths 7_final
report_clocks 7_final
