# ============================================================================
# eco_report.tcl : ECO result at one corner
# ============================================================================

source flow/load.tcl
set corner $::env(FLOW_CORNER)
read_views $corner
read_checkpoint 5_3_eco

read_spef $build/5_3_eco.spef
set ::clock_tree_built 1
read_constraints func
read_spef $build/5_3_eco.spef
report_stage 5_3_eco_$corner

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

set path $build/5_3_eco_$corner.electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $path
set channel [open $path]
set misses [regexp -all {VIOLATED} [read $channel]]
close $channel
puts [format "%-22s %d" electrical_misses $misses]
