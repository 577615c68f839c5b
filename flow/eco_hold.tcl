# ============================================================================
# eco_hold.tcl : hold repair at FF
# ============================================================================

source flow/load.tcl
read_views FF
read_checkpoint 5_3_eco_setup

# The routed parasitics still hold for every net that the ECO left alone.
read_spef $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints func
read_spef $build/5_2_route.spef
report_stage 5_3_eco_setup_FF_held

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The functional constraints time the scan inputs too, and sign-off holds
# the test pins in every mode, so they stay held here. The kit's hold cells
# stay barred, since each costs about 85 ps at SS, which this session
# cannot see.
restrict_cells 0
repair_timing -hold -hold_margin $eco_hold_margin -verbose
report_stage 5_3_eco_hold_FF_held

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# A scan input fed straight from the previous flop of its chain has only the
# skew between their clock branches as hold, and the route below moved that
# by 28 ps on the bank. Each scan input under eco_scan_hold_margin gets a
# hold cell, which its shift path, with nanoseconds of setup, can afford.
if {[info exists eco_scan_hold_margin]} {
    allow_hold_cells
    set short {}
    foreach pin [get_pins -quiet */SI] {
        if {[get_property $pin slack_min] < $eco_scan_hold_margin} {
            lappend short [get_full_name $pin]
        }
    }
    set index 0
    foreach name $short {
        insert_buffer -buffer_cell $eco_scan_hold_cell -load_pins [get_pins $name] \
            -buffer_name scan_hold_$index -net_name scan_hold_net_$index
        incr index
    }
    puts "ECO put a hold cell ahead of $index scan inputs"
    report_stage 5_3_eco_scan_FF_held
}
write_checkpoint 5_3_eco_hold
