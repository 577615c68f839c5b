# ============================================================================
# weaver_bank.tcl : bank partition settings by flow stage
# ============================================================================

set hardened_blocks {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_blackboxes     {}
set clock_gate_min_flops 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_width       159.840
set utilization      0.53
# Scan, the clock tree and hold repair grew the synthesized cell area by
# 1.48 in run r36. 1.45 sizes the core on the same eight-row step
# (129.6 um), which 1.48 would pass by one step and the top's die-area
# goal would not hold.
set cell_growth      1.45
set die_margin       {0.864 0.540 0.864 1.620}
set macro_halo       2.0
set data_channel     20.0
set tag_channel      22.0
set tag_north_gap    8.0
set tap_distance     25
set row_min_width    14.0
set pin_layer        M5
set routing_layers   {M1 M5}

# North edge, west to east, in data-flow order
set pin_groups {
    {req_*}
    {sched_*}
    {rsp_*}
    {fill_*}
    {waiters_*}
    {l2_*}
    {bist_*}
    {ctl_* clk rst_n}
    {test_mode scan_en scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set strap_width     0.216
set strap_spacing   0.072
set strap_pitch     5.400
set strap_offset    0.300
set strap_track     0.048
set strap_centred_macros {fakeram7_64x28}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.62
set unit_guides     {}
set setup_margin    0.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        10
set scan_first_port    0
set scan_max_length    800
set scan_end_exclude   {reset_pipe_q\[0\]*}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffer       BUFx12_ASAP7_75t_L
set clock_tree_options {}
# Gate, generated clock, master clock
set generated_clock_gates {}
set clock_wire_layer   M5
set repair_corners     {SS FF}
set hold_margin        6.0
set memory_clock_advance 60.0

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Margins in ps. A hold cell is removed or made smaller only where the fast
# corner keeps eco_removal_margin of hold, and repair ahead of the route
# leaves eco_hold_margin and eco_slew_margin, because the ECO routes every
# net again. Misses that the new wiring still leaves are mended by swapping
# threshold flavours, which keeps every wire (eco_swap_margin).
set eco_repair           1
set eco_setup_margin     12.0
set eco_removal_margin   10.0
set eco_hold_margin      8.0
set eco_slew_margin      100.0
set eco_swap_margin      1.0
set eco_swap_setup_slack 40.0
# Scan inputs under eco_scan_hold_margin at FF get a hold cell ahead of
# the route, since the route moved their clock skew by 28 ps. Port
# registers later than the mean arrival by eco_port_skew_target at SS take
# faster clock buffers after it.
set eco_scan_hold_margin 20.0
set eco_scan_hold_cell   HB1xp67_ASAP7_75t_L
set eco_port_skew_target 40.0

# A net over the slew limit at more loads than eco_split_loads is split
# into groups no wider than eco_split_span (um), each with its own buffer.
set eco_split_loads      8
set eco_split_span       12.0
set eco_split_buffer     BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set macro_detours      1
set route_iterations   20
set route_repair       1
set route_timing_repair 1
set route_adjustment   0.25
set clock_layers       {M2 M5}
set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L
}
