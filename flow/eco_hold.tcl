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
write_checkpoint 5_3_eco_hold
