set design grf_slice
set corners {SS FF}
set setup_corner SS

# OUTLINE
# Cells and macros take 53% of the core at global placement. The width keeps
# the slice pitch at the top a whole number of strap pitches with a 10.8 um
# channel.
set die_width 90.72
set die_height 240.3
set core_margin 0.54                   ;# keeps the outer rails inside the die
set site asap7sc7p5t

# SRAM COLUMNS
# Every bank of a slice is one row of four SRAMs, one per lane, and every lane
# is one column. Bank and lane are read from the hierarchical name.
set sram_master fakeram7_256x32
set sram_name_pattern {bank\D{0,3}(\d+).*?(?:lane|sram)\D{0,3}(\d+)}
set banks 4
set lanes 4
set sram_width 8.36
set sram_height 42.0
# The lowest read-data pin sits 48 nm above an SRAM's edge, and the SRAM below
# is a wide obstruction on M4 that needs 72 nm, so stacked banks leave a gap.
# Without it the router left 12 M4 spacings at those pins (run slice-r4).
set bank_gap 0.144
set south_band 45.9                    ;# 170 rows
set north_band [expr {$die_height - $south_band - $banks * $sram_height - ($banks - 1) * $bank_gap}]
set channel_width [expr {($die_width - 2 * $core_margin - $lanes * $sram_width) / 2}]

# Columns from west to east: lane 0 (MY), channel A, lane 1 (R0), lane 2 (MY),
# channel B, lane 3 (R0). Lanes 1 and 2 stand back to back.
set column_x [list \
    $core_margin \
    [expr {$core_margin + $sram_width + $channel_width}] \
    [expr {$core_margin + 2 * $sram_width + $channel_width}] \
    [expr {$die_width - $core_margin - $sram_width}]]
set column_orient {MY R0 MY R0}

set sram_halo 1.08                     ;# rows stop this far from every SRAM edge

# Regions whose density is reported after every stage
set regions [list \
    south_band 0 0 $die_width $south_band \
    channel_a [expr {[lindex $column_x 0] + $sram_width}] $south_band [lindex $column_x 1] [expr {$die_height - $north_band}] \
    channel_b [expr {[lindex $column_x 2] + $sram_width}] $south_band [lindex $column_x 3] [expr {$die_height - $north_band}] \
    north_band 0 [expr {$die_height - $north_band}] $die_width $die_height]

# PINS
set pin_layer M5
set centre_south 1.2                   ;# half width of the shared lane pins' slot
set centre_north 7.0                   ;# half width of the request, credit and test pins' slot

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# CELLS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL*}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set port_buffer BUFx2_ASAP7_75t_R

# SCAN
set scan_swap {{^DFFHQN(x[1-3]_ASAP7_75t_\w+)$} {SDFH\1}}   ;# same drive and flavour
set scan_flop {^SDF}
set scan_chains 4
set scan_exclude {reset_sync}          ;# synchronizer stages stay out of the chains
set scan_bin 1.08                      ;# height of one serpentine pass

# PLACEMENT
set place_density_margin 0.10            ;# over the cells' share of the rows

# CLOCK TREE
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_diameter 20            ;# um, largest leaf
# Register clock arrivals, latest less earliest at SS. Every stage's clock
# report compares the tree with it.
set clock_spread_target 60
# The SRAM clocks lead the register mean by this much at SS. With 60 ps and
# the per-lane gates, run slice-r5 ended with R4 at -73 ps and the write
# data at -2 ps into the SRAMs, against +247 ps for R5, and the SRAM inputs
# kept 35 ps (write data), 45 ps (write enable) and 79 ps (address) of hold at
# FF. A later SRAM clock moves about 0.6 ps at FF for each ps at SS, so 40 ps
# later at SS spends 24 of the write data's 35 ps of hold at FF and gives R4,
# the write data and the write enable 40 ps.
set sram_clock_advance 20
set sram_gate_cell ICGx4_ASAP7_75t_L   ;# drives one buffer in each channel
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_tap_weight 0.5                ;# ps per um between a tree net and the bank gate

# TIMING REPAIR
set setup_margin 0
set max_wire_length 100                ;# um, see repair_nets
set hold_margin 10                     ;# ps, for flat timing at the top
set repair_tns 20                      ;# percent of failing endpoints worked on
set repair_passes 100
# Each move takes about ten seconds on this slice, and with R4 short by
# 100 ps the repair gains about 1 ps a minute, so it is cut off here.
set repair_iterations 60

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
# With 0.5 on M2 and 0.3 above, global routing was still in overflow after
# 100 extra iterations. The head registers of the write buffer then filled
# the channels' vertical tracks beside lanes 1 and 2, and with 0.25 on every
# layer the route took 30 minutes and the repairs after it never ended (run
# slice-r2). With 0.15 on the vertical M3 and M5 the same tree routed in 76 s.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25}
# The detailed router's last pass. With 64 the end of a run could not be
# foreseen; six passes left 23 markers (run slice-r4), and the passes after
# the fourth take minutes each.
set route_iterations 8
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# PATH GROUPS
# R4 ends at the SRAM inputs and R5 starts at the SRAM clock. Both are read
# side by side after every stage.
proc sram_cells {} { get_cells -filter "ref_name == $::sram_master" * }
set path_groups {
    R4 {-to [get_pins -of_objects [sram_cells] -filter "direction == input"]}
    R5 {-from [sram_cells]}
    lanes_out {-to [get_ports lane_opnd_*]}
    lanes_in {-from [get_ports lane_wb_*]}
    requests {-from [get_ports req_*]}
}
