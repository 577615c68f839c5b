# ============================================================================
# load.tcl : libraries, databases and constraints for OpenROAD stages
# ============================================================================

source flow/platform.tcl

set design $::env(FLOW_DESIGN)
set build  $::env(FLOW_BUILD)
source flow/settings/$design.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# With more than one corner each Liberty file is read under its corner's
# name, so that repair sees the slow and the fast corner at once.
proc read_views {{corners SS}} {
    global tech_lef hardened_blocks build
    set corner_option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_option [list -corner $corner]
        }
        foreach flavour {LVT SLVT RVT} {
            foreach file [kit_liberty $flavour $corner] {
                read_liberty {*}$corner_option $file
            }
        }
        foreach file [macro_liberty] {
            read_liberty {*}$corner_option $file
        }
    }

    read_lef $tech_lef
    foreach flavour {LVT SLVT RVT} {
        read_lef [kit_lef $flavour]
    }
    foreach file [macro_lef] {
        read_lef $file
    }

    # Partition views sit beside this level's own build folder.
    set views [file dirname $build]
    foreach block $hardened_blocks {
        foreach corner $corners {
            if {[llength $corners] > 1} {
                set corner_option [list -corner $corner]
            }
            read_liberty {*}$corner_option $views/$block/${block}_$corner.lib
        }
        read_lef $views/$block/$block.lef
    }
}

proc read_netlist {} {
    global build design
    read_verilog $build/1_synth.v
    link_design $design
}

proc read_checkpoint {stage} {
    global build
    read_db $build/$stage.odb
}

# Cells added by a stage (buffers, repair) join the supplies here.
proc write_checkpoint {stage} {
    global build
    global_connect
    write_db $build/$stage.odb.part
    file rename -force $build/$stage.odb.part $build/$stage.odb
}

# The flow closes the functional mode; sign-off judges all three. Stages
# after the clock tree set ::clock_tree_built first, so that the port
# budgets count from the registers' mean clock arrival. A level that gives
# signal_wire_layers (horizontal, vertical) estimates its signal wires on
# those layers instead of the kit's average, and one that also gives
# signal_wire_scale {resistance capacitance} multiplies those layers'
# figures by it.
proc read_constraints {{mode func}} {
    global design
    set ::SIGNOFF_MODE $mode
    source constraints/$design.$mode.sdc
    source $::platform_dir/setRC.tcl
    if {[info exists ::signal_wire_layers]} {
        set_wire_rc -signal -layers $::signal_wire_layers
    }
    if {[info exists ::signal_wire_scale]} {
        set_scaled_signal_wire_rc $::signal_wire_layers $::signal_wire_scale
    }
}

# The estimator gives a layer's figures in ohm/m and F/m; set_wire_rc takes
# kOhm/um and fF/um.
proc set_scaled_signal_wire_rc {layers scale} {
    lassign $layers h_layer v_layer
    lassign $scale r_scale c_scale
    set scene [sta::cmd_scene]
    set tech [ord::get_db_tech]
    set figures {}
    foreach layer [list $h_layer $v_layer] {
        set db_layer [$tech findLayer $layer]
        lappend figures \
            [expr {[est::layer_resistance $db_layer $scene] * 1e-9 * $r_scale}] \
            [expr {[est::layer_capacitance $db_layer $scene] * 1e9 * $c_scale}]
    }
    lassign $figures h_res h_cap v_res v_cap
    set_wire_rc -signal -h_resistance $h_res -h_capacitance $h_cap \
        -v_resistance $v_res -v_capacitance $v_cap
    puts [format "Signal wires: %s %.4f kOhm/um %.3f fF/um, %s %.4f kOhm/um %.3f fF/um" \
        $h_layer $h_res $h_cap $v_layer $v_res $v_cap]
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Repair may use SLVT only where allow_slvt is set; RVT stays out.
proc restrict_cells {allow_slvt} {
    global dont_use_cells
    set_dont_use $dont_use_cells
    set_dont_use [get_lib_cells */*_ASAP7_75t_R]
    if {!$allow_slvt} {
        set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    }
}

# The kit's hold buffers (HB*xp67) fall under the *xp* ban that keeps weak
# cells out of mapping. Hold repair gets the LVT ones back, since each gives
# the delay of several small buffers in less area.
proc allow_hold_cells {} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
    global build
    set path $build/$stage.rpt
    set channel [open $path w]
    set setup_wns [sta::worst_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_tns  [sta::total_negative_slack_cmd min]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set lines [list \
        [format "%-22s %s" stage $stage] \
        [format "%-22s %.1f ps" setup_wns [sta::time_sta_ui $setup_wns]] \
        [format "%-22s %.1f ps" setup_tns [sta::time_sta_ui $setup_tns]] \
        [format "%-22s %.1f ps" hold_wns [sta::time_sta_ui $hold_wns]] \
        [format "%-22s %.1f ps" hold_tns [sta::time_sta_ui $hold_tns]] \
        [format "%-22s %d" cells $cells] \
        [format "%-22s %d (%.1f%%)" slvt_cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        [format "%-22s %.1f um2" cell_area $area]]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $build/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/$stage.hold.rpt
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Synthesis leaves a few clock gates whose enable it has tied high. Such a
# gate gates nothing, and OpenSTA passes no edge through a gate with its
# enable held at 1, so the tree builder and repair would leave its registers
# untimed. Each one is taken out and its registers hung on its clock.
proc remove_open_clock_gates {} {
    global clock_gate tie_hi_cell
    lassign $clock_gate gate_cell gate_enable gate_clock gate_output gate_test
    set tie_master [lindex $tie_hi_cell 0]
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_cell} continue
        set enable [[$inst findITerm $gate_enable] getNet]
        set tied 0
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master} {
                set tied 1
            }
        }
        if {!$tied} continue
        set clock [[$inst findITerm $gate_clock] getNet]
        set gated [[$inst findITerm $gate_output] getNet]
        foreach iterm [$gated getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $clock
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $gated
        incr removed
        if {[llength [$enable getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$enable getITerms] 0] getInst]
            odb::dbNet_destroy $enable
        }
    }
    puts "Removed $removed clock gates with their enable tied high"
}

# Fill cells of every threshold flavour that the kit has, since a gap beside
# an SLVT cell needs a filler of its own implant
proc fill_masters {names} {
    set masters {}
    foreach name $names {
        foreach flavour {L SL R} {
            set master [regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavour"]
            if {[[ord::get_db] findMaster $master] ne "NULL"} {
                lappend masters $master
            }
        }
    }
    return $masters
}

# The SRAMs' pins are short M4 bars on one edge, and the router reaches a
# pin only if an M4 track passes through its middle. A macro's height is
# lifted onto the M4 track grid (pitch 0.048, offset 0.012) by at most one
# pitch.
proc on_pin_tracks {master y} {
    set pitch  0.048
    set offset 0.012
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set shift [expr {$offset - $middle}]
        return [expr {ceil(($y - $shift) / $pitch - 1e-6) * $pitch + $shift}]
    }
    return $y
}

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# A level that gives max_wire_length has every repair split its signal
# wires at that length, the spacing at which a repeated M6 wire is fastest
# (runs/r09). Repair by slew alone left 575 um of wire behind one BUFx16f
# on a beat bus of the 5:1 strip, 381 ps of a 1,077 ps path.
if {[info exists max_wire_length]} {
    rename repair_design repair_design_by_slew
    proc repair_design {args} {
        repair_design_by_slew -max_wire_length $::max_wire_length {*}$args
    }
}

# ----------------------------------------------------------------------------
# Padding in the north band
# ----------------------------------------------------------------------------

# A level with band_padding keeps that many sites free on each side of the
# cells above its partitions, which leaves M2 and M3 tracks between their
# pins. The legalizer holds padding only within one session, so it is set
# again before every legalization of every stage. Set at detailed
# placement alone, it was lost when the tree stage legalized again: the
# staging unit's slot logic then abutted in whole rows under an M5 strap's
# via stack, and the detailed route stalled there (runs/r24, runs/r26).
if {[info exists band_padding]} {
    proc pad_band {} {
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
                dpl::set_padding_inst $inst $::band_padding $::band_padding
                incr padded
            }
        }
        puts "Padded $padded cells above the partitions by $::band_padding sites"
    }
    rename detailed_placement detailed_placement_unpadded
    proc detailed_placement {args} {
        pad_band
        detailed_placement_unpadded {*}$args
    }
}
