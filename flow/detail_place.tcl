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

# A level with band_padding keeps that many sites free on each side of the
# cells above its partitions, which leaves M2 tracks between their pins.
if {[info exists band_padding]} {
    set block [ord::get_db_block]
    set band_south [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set band_south [expr {max($band_south, [[$inst getBBox] yMax])}]
        }
    }
    set padded 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {$y >= $band_south} {
            dpl::set_padding_inst $inst $band_padding $band_padding
            incr padded
        }
    }
    puts "Padded $padded cells above the partitions by $band_padding sites"
}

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
