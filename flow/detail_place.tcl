# ============================================================================
# detail_place.tcl : legalization and the first setup repair
# ============================================================================

source flow/load.tcl
read_views
read_checkpoint 3_1_global_place
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# A level with band_padding pads the cells above its partitions at every
# legalization (flow/load.tcl).
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# SLVT becomes available here, and only on paths that fail.
restrict_cells 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_checkpoint 3_2_place
report_stage 3_2_place
