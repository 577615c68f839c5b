# ============================================================================
# weaver_gc.tcl : top-level settings by flow stage
# ============================================================================

set hardened_blocks {weaver_bank}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_blackboxes     {weaver_bank}
set clock_gate_min_flops 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_margin       {2.160 2.160 2.160 2.160}
# The banks are centred under the eight core ports, so that the worst
# pairs (core 0 to bank 3, core 7 to bank 0) are equally long. The 5:1
# strip within the area goal leaves 167.2 um of width for the two ends.
set west_width       83.376
set bank_channel     8.208
set north_band       32.400
set east_width       83.808
set macro_halo       2.0
set staging_lift     10.8
set tap_distance     25
set row_min_width    14.0
set routing_layers   {M1 M7}

# North edge: the eight core ports, each centred under its core
set core_pin_groups {
    {core_req_valid core_req_ready core_req_addr core_req_tag}
    {core_rsp_valid core_rsp_credit core_rsp_data core_rsp_tag}
}

# South edge under the staging macros: fill first, then the L2 request
# beside the arbiter
set l2_pin_groups {l2_fill_* l2_req_*}

# West edge: clock and resets, control port, then test
set west_pin_groups {
    {clk ctrl_phase rst_n ctrl_rst_n}
    {csr_aw* csr_w* csr_b* csr_ar* csr_r*}
    {test_mode scan_en scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set strap5_width    0.120
set strap5_spacing  0.072
set strap5_pitch    5.400
set strap6_width    0.288
set strap6_spacing  0.096
set strap6_pitch    10.800
set strap7_width    0.544
set strap7_spacing  0.128
set strap7_pitch    10.800
set mesh_width      1.600
set mesh8_spacing   3.800
set mesh8_pitch     10.800
set mesh8_offset    4.000
# The M9 pitch of each rail stays under the bump pad, so that every pad
# covers a strap of its own rail wherever the chip's array falls. The offset
# puts a strap of each rail 5 um either side of the bump columns of an
# array centred on this die.
set mesh9_spacing   3.400
set mesh9_pitch     10.000
set mesh9_offset    7.632
set cut_pitch_67    0.078
set cut_pitch_89    0.114

# Bumps, each rail on its own square grid, half a pitch from the other
set bump_layer         M9
set bump_pitch         50.0
set bump_pad           16.0
set bump_extra_masters {fakeram7_64x256}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The port slices and staging logic gather near the middle of the band, so
# a low target spreads them before their wires crowd M2 and M4. At 0.40
# the staging unit and the slices' registers filled 34 to 46% of the band
# where the detailed route stalled on M2 (runs/r20).
set place_density   0.30
set setup_margin    0.0

# Ports whose registers sit at their pins, how far inside the edge, and
# the most registers that one port may take along
set port_register_groups {core_* l2_* csr_* ctrl_phase}
set port_register_reach  2.0
set port_register_limit  2

# The buses run east on M6 and north on M7, so placement and repair time
# them on those layers and space their repeaters for them. The kit's
# average wire has 2.7 times the resistance of M6. Routed and extracted,
# the nets of run r37's top that this estimate put over 10 fF came out
# with 1.99 times its resistance and 1.55 times its capacitance (vias,
# lower layers and detours), and its worst setup slack on that placement
# read -83.3 ps against -465.3 ps extracted. Scaled by those figures it
# reads -443.3 ps, so repair before the route and the ECO's estimate of
# the nets that it changes use the scaled figures.
set signal_wire_layers {M6 M7}
set signal_wire_scale  {1.99 1.55}

# Registers, box {x0 y0 x1 y1} in um, fan-in depth. The L2 arbiter sits in
# the west region, high enough that its grant run to u_bank3 stays inside
# the segment of the specification, section 15.2. The staging unit's line
# buffers and the macros' input logic stand beside the staging macros' pins,
# and its control and queue beside them below the arbiter. In one box with
# the control at the band's height, as the placer had put it, the control
# came out 36 by 30 um and its selection chains 259 ps short at the tree
# stage (run r31). The staging macros' test collars and the unit's few
# registers that no pattern named had gone to the band, 150 to 400 um from
# the macros (run r32). Left to the placer the unit spreads from 270 to 600 um,
# 590 um from the macros' address pins (runs/r28). The guides of the staging
# unit and of the scheduler reach the whole depth of their logic, since a
# shallow cone left their deep selection chains behind (run r31). Each
# slice's request stage stands about 60% of the way from the slice to its
# farthest bank, where its two segments come out about equal (specification,
# 15.2), and the multicast stage 170 um from the staging buffer, which
# leaves 610 um to the far end of port slice 7, within a register-to-
# register segment (specification, 15.2). At the band's west end, where
# its bus would not run back to slices 0 and 1, 730 um were left, and its
# paths to slices 4 to 7 missed setup by up to 274.3 ps after the detailed
# route (run r32). A bank's beat stage stands over the bank's
# response pins, which leaves up to 630 um to the farthest slice: at the
# middle of the strip the stages carried each bank's bus twice between its
# pins and the middle, and the global route overflowed there (run r31).
# The scheduler's and the multicast stage's boxes are wide enough to keep
# them under half full, since the route overflowed over narrower ones.
set unit_guides {
    {u_l2_arb.*}  {58.0 100.0 83.0 133.0}  12
    {u_staging.mcast_line* u_staging.fill_line* u_staging.mcast_data*
     u_staging.fill_data* u_staging.port_data* u_staging.u_stage*.u_ram
     u_staging.u_stage*.u_collar.*}  {38.0 2.0 58.0 133.0}  60
    {u_staging.u_mcast_queue.* u_staging.waiters_* u_staging.mcast_tag*
     u_staging.mcast_valid* u_staging.mcast_armed* u_staging.mcast_mask*
     u_staging.mcast_issued* u_staging.mcast_left* u_staging.mcast_beat*
     u_staging.fill_holders* u_staging.fill_valid* u_staging.fill_entry*
     u_staging.fill_slot* u_staging.fill_waiting* u_staging.port_id*
     u_staging.slot_* u_staging.shown* u_staging.wait_* u_staging.mq_*
     u_staging.empty* u_staging.in_second* u_staging.port_valid*
     u_staging.load_* u_staging.list* u_staging.grant_* u_staging.release_*
     u_staging.credit_* u_staging.sent_* u_staging.next_slot*
     u_staging.line_slot* u_staging.header_* u_staging.reserved*
     u_staging.read_* u_staging.withdraw_*}  {58.0 2.0 83.0 100.0}  60
    {u_sched.*}  {430.0 136.0 490.0 164.0}  60
    {u_mcast_stage.*}  {212.0 136.0 248.0 164.0}  1
}
# The cells of each guide go evenly over its box by their order in x and
# in y. Scaled from where the placer had left them, the staging unit's queue
# and slot registers filled 84 to 98% of two 20 um squares of their box, and
# the global route overflowed there (run r32).
set guide_spread 1
# Transport stages by bank and by slice: pattern with INDEX for the bank or
# core, box width, west edge of each box
set stage_guides {
    {g_beat_stage\\\[INDEX\\\].u_beat_stage.*}  28.0  {156.0 326.0 496.0 666.0}
    {g_slice\\\[INDEX\\\].u_request_stage.*}    10.0  {385.0 431.0 475.0 518.0 260.0 303.0 346.0 389.0}
}
foreach {template width places} $stage_guides {
    set index 0
    foreach west $places {
        lappend unit_guides [list [string map [list INDEX $index] $template]] \
            [list $west 136.0 [expr {$west + $width}] 164.0] 1
        incr index
    }
}

# Slice pattern with CORE for the core index, cores, fan-in depth. Left to
# itself the placer gathers the eight slices' beat multiplexers mid-strip,
# where the bank beat buses meet the slices' 1,100 output wires, and the
# global route overflowed there. The pattern escapes the brackets as the
# database writes them. The depth reaches the request's bank bits, whose
# gates into the credit counters and ready register otherwise sat up to
# 170 um from the slice (runs/r20).
set slice_guide {{g_slice\\\[CORE\\\].u_slice.*} 8 8}

# Sites of padding on each side of every cell in the north band, at every
# legalization. The band's detailed route stalled where the staging unit
# and the slices' registers filled 34 to 46% of its area (runs/r20), and
# where the slice guides packed the staging unit's slot logic into 5 um
# squares 75 to 80% full (runs/r24). Two sites on a band filled to 23%
# of its area leave it about 30% full with the padding counted (runs/r26).
set band_padding 2

# Repair splits signal wires at the optimum spacing of a repeated M6 wire
# at SS (runs/r09), so that the buses along the strip are repeated evenly.
set max_wire_length 150.0

# Nets of 3 to 24 loads spread over more than 200 um are rebuilt as chains
# along the strip, with a buffer for each group of loads within 30 um.
set bus_chain_span   200.0
set bus_chain_group  30.0
set bus_chain_loads  24
set bus_chain_buffer BUFx12f_ASAP7_75t_L
# Each bus's buffers stand back from their groups towards the previous
# group by one of 16 steps up to this share of the gap, so that the
# buffers of many buses spread along the strip (runs/r24).
set bus_chain_spread 0.9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The banks' own chains take scan_in[39:0] and scan_out[39:0]. The top's
# 7,330 flops with the transport stages need 10 chains of at most 800.
set scan_chains        10
set scan_first_port    40
set scan_max_length    800
set scan_end_exclude   {u_core_reset_sync.stage1* u_ctrl_reset_sync.stage1*}
# Cell, data, clock and output pins; transparent while its clock is low
set scan_lockup_latch  {DLLx1_ASAP7_75t_L D CLK Q}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffer       BUFx12_ASAP7_75t_L
set clock_tree_options {}
# Gate, generated clock, master clock
set generated_clock_gates {u_ctrl_clock_gate.u_icg clk_ctrl clk_core}
# Clock wires are estimated on M5 and M6 (vertical and horizontal).
set clock_wire_layer   {M5 M6}

# The trunk runs from the clock pin to the middle of the strip and the two
# branches from there to the ends, along the north band's south edge.
# The repeater is that of the fastest repeated M6 wire (run r09). Its best
# spacing of 150 um left 107 ps of slew at TT at the branch buffers, over
# the 60 ps limit of clock pins, so the spacing is 100 um, 5% slower.
set clock_trunk_buffer  BUFx12f_ASAP7_75t_L
set clock_trunk_spacing 100.0
# A quarter of the way up the band, each 100 um segment took 64 to 222 um
# of M7 round the band's crowded M6 at global route, and the strip's ends
# came 200 ps apart (run r32).
set clock_trunk_height  0.0
set clock_trunk_rule    {M6 *2 M7 *2}
# Register taps by eighth of the strip, one per port slice
set clock_regions       8
# A partition's tap drives its 24 fF clock pin.
set clock_partition_buffer BUFx16f_ASAP7_75t_L
# Delay buffer ahead of each tap, and its delay at SS for the first round
set clock_pad_buffer    BUFx4_ASAP7_75t_L
set clock_pad_delay     25.0
# Setup is repaired at SS and hold at FF, each corner in a session of its
# own (hold.tcl), since the generated clock's latency mixes the corners.
set repair_corners     {SS}
set hold_corner        FF
set hold_margin        6.0
set memory_clock_advance 0.0

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The same sessions as the bank's, one corner each. Detailed routing
# lengthens the bus repeaters' wires past the transition limit, so the
# slew margin is the bank's, and the long buses of the top need a wider
# split span.
set eco_repair           1
set eco_setup_margin     12.0
set eco_removal_margin   10.0
set eco_hold_margin      8.0
set eco_slew_margin      100.0
set eco_swap_margin      1.0
set eco_swap_setup_slack 40.0
set eco_split_loads      8
set eco_split_span       30.0
set eco_split_buffer     BUFx4_ASAP7_75t_L
# Sign-off holds clock pins to 60 ps at TT. The same pins read about 9%
# higher at SS (scan_lockup_2 146.2 against 133.9 ps in runs/r26).
set eco_clock_slew       65.0
set eco_clock_buffer     BUFx4_ASAP7_75t_L
# The route moved the east branch's taps about 120 ps late of the west's
# after they were aligned at global route (runs/r28). The taps are aligned
# again by threshold flavour (slow, fast) on the final wires, to within the
# tolerance in ps.
set eco_clock_balance    1
set eco_clock_flavours   {R SL}
set eco_clock_tolerance  3.0
set eco_clock_branches   1
set eco_clock_keep       clock_tap_u_ctrl_clock_gate_*
# The ECO's route keeps the wires of every net that touches no new or
# resized cell (flow/eco_route.tcl). On a copy of the bank's ECO of run
# r36 that took half the router's processor time of a full route, against
# a full route of the top that did not converge in 2.5 hours (run r35).
set eco_route_mode       incremental

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# M6 and M7 pass over the partitions and the staging macros, so no net is
# led round them by buffers.
set macro_detours      0
# Ten rounds leave the remaining overflow to the detailed router. Nothing
# is repaired on the route's parasitics: every repeater that repair adds
# has the router route the changed nets again in full, and on this crowded
# graph repair had not finished its first pass after 40 minutes (run r18).
# Slew, capacitance and timing are repaired by the ECO on the routed
# database instead.
set route_iterations   10
set route_repair       0
set route_adjustment   0.25
# The share of nets on the worst paths that route first. The north band's
# M2 and M4 keep the level's adjustment: with the buses as chains, taking a
# further 30% off there sent them on detours over the partitions (3,517
# overflow and -557.1 ps against 20 and -425.5 ps without it, run r18).
set route_critical_nets 10
# Layer assignment weighs resistance: the bus chains' nets had taken M2 to
# M4 for about half their length, at 2.7 times M6's resistance (runs/r23).
set route_resistance_aware 1
# The taps are not aligned again at global route, but only after the
# ECO's route (eco_clock_balance above). On the routes of the stages, each
# round of delay buffers had the router take the west branch again, on M4
# and M5, and its taps came 300 ps late (run r32). Threshold swaps there
# read the swapped nets without the route's parasitics, and moved the taps
# 250 ps apart (run r32). Before the stages the rounds had aligned them
# (runs/r24).
set route_clock_balance 0
# Passes of detailed route, after which the violations left are reported
set route_end_iteration 30
# Clock wires stay on M4 and above, near the M5 wire model of the tree
# builder; on M2 and M3 single hops of the register tree read 150 ps.
set clock_layers       {M4 M7}
set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L
}
