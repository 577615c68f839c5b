# ============================================================================
# eco_extract.tcl : parasitics of one ECO database
# ============================================================================

source flow/load.tcl
set stage $::env(FLOW_ECO_STAGE)
read_checkpoint $stage

# The kit has one set of extraction rules, so the file serves every
# corner. The ECO sessions read it back with read_spef, since timing on
# the parasitics that extract_parasitics leaves in the session came out far
# from sign-off (hold -37 ps against -0.3 ps at FF on the same wires).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef.part
file rename -force $build/$stage.spef.part $build/$stage.spef
