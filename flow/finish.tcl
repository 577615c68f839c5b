# ============================================================================
# finish.tcl : final database, DEF, netlist and SDC
# ============================================================================

source flow/load.tcl
read_views
read_checkpoint 5_3_eco

check_placement -verbose

# ----------------------------------------------------------------------------
# Violations left by the ECO's route
# ----------------------------------------------------------------------------

# A level that ends the ECO's route after route_end_iteration passes can be
# left with a few markers. Each signal net named in one loses its wires and
# is routed again inside its guides, which the router does without
# touching the other nets. The ECO's route of build H6 left one net
# shorted to a VDD strap on M7 after 30 passes (run r33).
set block [ord::get_db_block]
if {[info exists route_end_iteration] && [file exists $build/5_3_eco_drc.rpt]
    && [file size $build/5_3_eco_drc.rpt]} {
    set channel [open $build/5_3_eco_drc.rpt]
    set markers [read $channel]
    close $channel
    set rerouted {}
    foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $markers] {
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name] || $name in $rerouted} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend rerouted $name
        }
    }
    if {![llength $rerouted]} {
        error "the ECO's route left markers on no signal net in $build/5_3_eco_drc.rpt"
    }
    puts "Routing again: [join $rerouted {, }]"
    detailed_route -output_drc $build/6_final_drc.rpt -verbose 1
    if {[file size $build/6_final_drc.rpt]} {
        error "the router left violations in $build/6_final_drc.rpt"
    }
    foreach name $rerouted {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "net $name is not routed"
        }
    }
}

write_checkpoint 6_final
write_def $build/6_final.def

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no logic, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical_only $name
        }
    }
}
write_verilog -remove_cells $physical_only $build/$design.v

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional constraints as resolved on this layout, with the port
# budgets tied to a register at the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_sdc -no_timestamp $build/$design.sdc
