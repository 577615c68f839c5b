# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

source flow/load.tcl
read_views
read_checkpoint $::env(FLOW_STAGE)

set block [ord::get_db_block]
set failures {}
set unchecked {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc pass {message} {
    puts "PASS $message"
}

proc um {value} {
    ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The specification's figures, kept here rather than read from the
# settings, so that a changed setting is caught.
set partition_utilization 0.53
set utilization_tolerance 0.01
set routed_cell_growth    1.44
set max_channel           12.0
set max_chain_length      800
set partition_chains      10
set top_chains            10
set partition_top_layer   M5
set top_layer             M7
set strip_aspect          {4.9 5.1}

set is_partition [expr {![llength $hardened_blocks]}]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core area. The target holds for the
# routed partition, so before scan the cells count with the growth that
# scan, the clock tree and hold repair bring over the placed cells (1.44 in
# run r38).
set growth [expr {[string match {[23]_[12]*} $::env(FLOW_STAGE)] ? $routed_cell_growth : 1.0}]
set occupied 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set area [expr {$area * $growth}]
    }
    set occupied [expr {$occupied + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$occupied / $core_area}]
if {$is_partition} {
    if {abs($utilization - $partition_utilization) > $utilization_tolerance} {
        fail [format "utilization %.1f%%, target %.0f%% within %.0f point" \
            [expr {100 * $utilization}] [expr {100 * $partition_utilization}] [expr {100 * $utilization_tolerance}]]
    } else {
        pass [format "utilization %.1f%% with cells grown by %.2f" [expr {100 * $utilization}] $growth]
    }
} else {
    puts [format "INFO utilization %.1f%%, partitions counted as macros" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The area limit is the die_area_um2 goal of the level's locked limits.
set limits_path signoff/$design.limits.toml
set channel [open $limits_path]
set limits_text [read $channel]
close $channel
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_area   [expr {$die_width * $die_height}]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> area_limit]} {
    fail "$limits_path gives no die_area_um2 goal"
} elseif {$die_area > $area_limit} {
    fail [format "die %.3f x %.3f um is %.0f um2, limit %.0f um2" $die_width $die_height $die_area $area_limit]
} else {
    pass [format "die %.3f x %.3f um, %.0f um2 within %.0f um2" $die_width $die_height $die_area $area_limit]
}
if {!$is_partition} {
    lassign $strip_aspect aspect_low aspect_high
    set aspect [expr {$die_width / $die_height}]
    if {$aspect < $aspect_low || $aspect > $aspect_high} {
        fail [format "aspect %.3f, expected %.1f to %.1f" $aspect $aspect_low $aspect_high]
    } else {
        pass [format "aspect %.3f within %.1f to %.1f" $aspect $aspect_low $aspect_high]
    }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [um [lindex [$inst getLocation] 0]] $inst]
    }
}
set macros [lmap entry [lsort -real -index 0 $macros] { lindex $entry 1 }]
if {![llength $macros]} {
    fail "no macros found"
}

# Every macro needs a placement blockage that covers it and its halo,
# clipped at the core edge.
set halo [ord::microns_to_dbu $macro_halo]
set missing 0
foreach inst $macros {
    set box [$inst getBBox]
    set want [list \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1]
                && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        fail "macro [$inst getName] has no keep-out of $macro_halo um"
        incr missing
    }
}
if {!$missing} {
    pass "keep-outs of $macro_halo um round [llength $macros] macros"
}

# Orientation by master, west to east, as the floorplan places them
proc orientations {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getOrient]
        }
    }
    return $found
}

if {$is_partition} {
    set expected [dict create fakeram_256x128 {MY MY R0 R0}]
    # Tag macros stack in pairs, so west to east reads MY MY R0 R0.
    dict set expected fakeram7_64x28 {MY MY R0 R0}
} else {
    set expected [dict create weaver_bank {R0 R0 R0 R0} fakeram7_64x256 {MY MY}]
}
dict for {master_name orients} $expected {
    set found [orientations $master_name]
    if {$found ne $orients} {
        fail "$master_name orientations west to east are {$found}, expected {$orients}"
    } else {
        pass "$master_name orientations {$found}"
    }
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

if {!$is_partition} {
    set banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "weaver_bank"} {
            lappend banks $inst
        }
    }
    set widest 0.0
    foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
        if {$gap <= 0 || $gap > $max_channel} {
            fail [format "channel between %s and %s is %.3f um, limit %.1f um" \
                [$west getName] [$east getName] $gap $max_channel]
        }
    }
    if {$widest > 0 && $widest <= $max_channel} {
        pass [format "channels between partitions at most %.3f um" $widest]
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc bus_of {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name 0]
}

set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]

if {$is_partition} {
    set wrong 0
    foreach bterm $ports {
        if {[pin_side $bterm] ne "north"} {
            fail "port [$bterm getName] is on the [pin_side $bterm] edge, not north"
            incr wrong
        }
    }
    if {!$wrong} {
        pass "[llength $ports] ports on the north edge"
    }
} else {
    # Bus widths, so that a bit can be given its core
    set widths {}
    foreach bterm $ports {
        lassign [bus_of [$bterm getName]] base bit
        dict set widths $base [expr {max([dict exists $widths $base] ? [dict get $widths $base] : 0, $bit + 1)}]
    }

    set cores 8
    set wrong 0
    set spans {}
    foreach bterm $ports {
        set name [$bterm getName]
        lassign [bus_of $name] base bit
        set side [pin_side $bterm]
        if {[string match core_* $base]} {
            set want north
            set core_index [expr {$bit / ([dict get $widths $base] / $cores)}]
            set x [um [[$bterm getBBox] xCenter]]
            if {[dict exists $spans $core_index]} {
                lassign [dict get $spans $core_index] low high
                dict set spans $core_index [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
            } else {
                dict set spans $core_index [list $x $x]
            }
        } elseif {[string match l2_* $base]} {
            set want south
        } else {
            set want west
        }
        if {$side ne $want} {
            fail "port $name is on the $side edge, expected $want"
            incr wrong
        }
    }
    for {set index 0} {$index < $cores - 1} {incr index} {
        set this [dict get $spans $index]
        set next [dict get $spans [expr {$index + 1}]]
        if {[lindex $this 1] >= [lindex $next 0]} {
            fail [format "core %d ports reach %.3f um, east of core %d ports from %.3f um" \
                $index [lindex $this 1] [expr {$index + 1}] [lindex $next 0]]
            incr wrong
        }
    }
    if {!$wrong} {
        pass "core ports north in core order, L2 ports south, control and test west"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limit [expr {$is_partition ? $partition_top_layer : $top_layer}]
set limit_level [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]
set layer_errors 0
if {[lindex $routing_layers end] ne $limit} {
    fail "settings route up to [lindex $routing_layers end], expected $limit"
    incr layer_errors
}
if {[$block getMaxRoutingLayer] != $limit_level} {
    fail "database routes up to level [$block getMaxRoutingLayer], expected $limit (level $limit_level)"
    incr layer_errors
}
foreach bterm $ports {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                fail "port [$bterm getName] is on [[$box getTechLayer] getName], above $limit"
                incr layer_errors
            }
        }
    }
}
if {!$layer_errors} {
    pass "signal routing and pins up to $limit"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain starts at a scan_in port and runs from each scan flop's output
# to the next one's SI pin, through buffers and inverters only.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

proc chain_length {net} {
    set length 0
    set seen {}
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            # Hold repair puts delay cells (HB) on the scan paths too.
            if {[string match SDF* $master_name] && $pin eq "SI"} {
                incr length
            } elseif {![regexp {^(BUF|INV|HB)} $master_name]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
            break
        }
        set net $next
    }
    return $length
}

if {!$scan_flops} {
    lappend unchecked "scan chains"
    puts "NOT CHECKED scan chains: no scan flops, scan is not inserted yet"
} else {
    set expected_chains [expr {$is_partition ? $partition_chains : $top_chains}]
    set chains 0
    set longest 0
    foreach bterm $ports {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set length [chain_length [$bterm getNet]]
        if {$length} {
            incr chains
            set longest [expr {max($longest, $length)}]
        }
        if {$length > $max_chain_length} {
            fail "chain from [$bterm getName] holds $length flops, limit $max_chain_length"
        }
    }
    if {$chains != $expected_chains} {
        fail "$chains scan chains, expected $expected_chains"
    } elseif {$longest <= $max_chain_length} {
        pass "$chains scan chains of at most $longest flops"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set stage $::env(FLOW_STAGE)
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: $design $stage, [llength $failures] problems"
    exit 1
}
set note [expr {[llength $unchecked] ? ", not checked: [join $unchecked {, }]" : ""}]
puts "FLOORPLAN CHECK PASS: $design $stage$note"
