# ============================================================================
# global_place.tcl : port buffers, timing-driven placement, design repair
# ============================================================================

source flow/load.tcl
read_views
read_checkpoint 2_2_pdn
read_constraints
restrict_cells 0

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis, but those still
# switch between test sessions, so they are buffered here.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach name {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {[llength [$net getITerms]] > 0} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name ${name}_buffer
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Unit guides
# ----------------------------------------------------------------------------

# The placer settles a unit whose registers face both a port and the far
# banks halfway between them. Each guide moves the named registers, with
# their fan-in logic a few levels deep, into the box that the floorplan
# gives them, keeping their relative order. Legalization follows.

# A clock gate's test enable is shared by every gate on the die, so the
# cone stops there.
proc is_gate_test_pin {iterm} {
    global clock_gate
    lassign $clock_gate gate_cell gate_enable gate_clock gate_output gate_test
    expr {[[$iterm getMTerm] getName] eq $gate_test
          && [[$iterm getInst] findITerm $gate_output] ne "NULL"}
}

# Clock gates that drive the registers directly
proc clock_gates_of {registers} {
    global clock_gate
    set gate_output [lindex $clock_gate 3]
    set gates [dict create]
    foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        foreach driver [[$clock_pin getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq $gate_output} {
                dict set gates [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    return [dict values $gates]
}

proc fan_in_cone {seeds depth} {
    set cone [dict create]
    foreach inst $seeds {
        dict set cone [$inst getName] $inst
    }
    set front $seeds
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"
                    || [[$iterm getMTerm] getName] eq "CLK" || [is_gate_test_pin $iterm]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [$master isSequential]
                        || [dict exists $cone [$source getName]]} {
                        continue
                    }
                    dict set cone [$source getName] $source
                    lappend next $source
                }
            }
        }
        set front $next
    }
    return [dict values $cone]
}

# Registers that synthesis leaves without a hierarchical name (_NNNNN_)
# match no pattern. Each goes with the guide that holds most of the named
# registers it drives within depth levels of logic. Unguided, seven of the
# staging unit's stood at x = 339 to 540 um, east of its boxes at 38 to
# 83 um, and its multicast tags read -279.7 ps after placement, on wires
# scaled as routed (run r38).
proc is_unnamed_register {inst} {
    global clock_gate
    set master [$inst getMaster]
    expr {[regexp {^_[0-9]+_$} [$inst getName]] && [$master isSequential]
          && [$master findMTerm [lindex $clock_gate 3]] eq "NULL"}
}

proc driven_registers {inst depth} {
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    set registers {}
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach source $front {
            foreach iterm [$source getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    set load [$sink getInst]
                    if {![$sink isInputSignal] || [dict exists $seen [$load getName]]} continue
                    dict set seen [$load getName] 1
                    set master [$load getMaster]
                    if {[$master isSequential] || [$master isBlock]} {
                        lappend registers $load
                    } else {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}

proc matches_any {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Guide index of each unnamed register, -1 where no guide holds most of its loads
proc unnamed_register_guides {unit_guides depth} {
    set owners [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_unnamed_register $inst]} continue
        set loads [lmap load [driven_registers $inst $depth] {
            expr {[is_unnamed_register $load] ? [continue] : $load}
        }]
        set best -1
        set index 0
        foreach {patterns box guide_depth} $unit_guides {
            set held [llength [lmap load $loads { expr {[matches_any $load $patterns] ? 1 : [continue]} }]]
            if {2 * $held > [llength $loads]} {
                set best $index
            }
            incr index
        }
        dict set owners [$inst getName] [list $inst $best]
    }
    return $owners
}

# Inverters and buffers between a guided register and a port go with it,
# the port buffer included.
proc port_path {net depth} {
    if {[llength [$net getBTerms]] > 0} {
        return [list {}]
    }
    if {$depth == 0} {
        return {}
    }
    set paths {}
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [llength [$cell getITerms]] > 4
            || [[$cell getMaster] isSequential]} {
            continue
        }
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach path [port_path [$output getNet] [expr {$depth - 1}]] {
                lappend paths [linsert $path 0 $cell]
            }
        }
    }
    return $paths
}

proc port_drivers {seeds} {
    set found {}
    foreach inst $seeds {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach path [port_path [$iterm getNet] 8] {
                lappend found {*}$path
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port slices under their cores
# Each slice gets a guide over the pins of its core, as high as the band
# above the partitions. The core of a port bit is its bit over the bus
# width of one core.
if {[info exists slice_guide]} {
    lassign $slice_guide pattern cores depth
    set widths {}
    set spans {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(core_\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} continue
        dict set widths $base [expr {max([dict exists $widths $base] ? [dict get $widths $base] : 0, $bit + 1)}]
    }
    foreach bterm [$block getBTerms] {
        if {![regexp {^(core_\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} continue
        set core [expr {$bit / ([dict get $widths $base] / $cores)}]
        set x [[$bterm getBBox] xCenter]
        if {[dict exists $spans $core]} {
            lassign [dict get $spans $core] low high
            dict set spans $core [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
            dict set spans $core [list $x $x]
        }
    }
    set band_south [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $hardened_blocks} {
            set band_south [expr {max($band_south, [[$inst getBBox] yMax])}]
        }
    }
    set band_south [expr {$band_south / double($dbu) + $macro_halo}]
    set band_north [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]
    dict for {core span} $spans {
        lassign $span low high
        lappend unit_guides [list [string map [list CORE $core] $pattern]] \
            [list [expr {$low / double($dbu)}] $band_south [expr {$high / double($dbu)}] $band_north] $depth
    }
}

set unnamed_owners [unnamed_register_guides $unit_guides 12]
set guide_index 0
foreach {patterns box depth} $unit_guides {
    set seeds {}
    foreach inst [$block getInsts] {
        if {[matches_any $inst $patterns]} {
            lappend seeds $inst
        }
    }
    if {[llength $seeds] == 0} {
        error "unit guide $patterns matches no instance"
    }
    set unnamed 0
    foreach {inst owner} [concat {*}[dict values $unnamed_owners]] {
        if {$owner == $guide_index} {
            lappend seeds $inst
            incr unnamed
        }
    }
    if {$unnamed} {
        puts "unit guide: $unnamed unnamed registers join $box"
    }
    incr guide_index
    # A register's clock gate sits with it, so that the gate's enable,
    # which is timed against an early clock, does not cross the die.
    set gates [clock_gates_of $seeds]
    set moved [fan_in_cone [concat $seeds $gates] $depth]
    lappend moved {*}[port_drivers $seeds]
    # A memory named in a guide brings its input logic and stays where the
    # floorplan put it.
    set moved [lmap inst $moved { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]

    set xs {}
    set ys {}
    foreach inst $moved {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    lassign [lmap value $box { expr {round($value * $dbu)} }] box_x0 box_y0 box_x1 box_y1
    if {[info exists guide_spread] && $guide_spread} {
        # A level with guide_spread places the cells by their order in x and
        # in y, evenly over the box: scaled as placed, a clump of the staging
        # unit's queue filled 98% of a 20 um square of its box, where the
        # global route overflowed (run r32).
        set count [llength $moved]
        set order_x [lsort -integer -indices [lmap inst $moved { lindex [$inst getLocation] 0 }]]
        set order_y [lsort -integer -indices [lmap inst $moved { lindex [$inst getLocation] 1 }]]
        set new_x [lrepeat $count 0]
        set new_y [lrepeat $count 0]
        set rank 0
        foreach index $order_x {
            lset new_x $index [expr {$box_x0 + round(($rank + 0.5) * ($box_x1 - $box_x0) / $count)}]
            incr rank
        }
        set rank 0
        foreach index $order_y {
            lset new_y $index [expr {$box_y0 + round(($rank + 0.5) * ($box_y1 - $box_y0) / $count)}]
            incr rank
        }
        foreach inst $moved x $new_x y $new_y {
            $inst setLocation $x $y
        }
    } else {
        foreach inst $moved {
            lassign [$inst getLocation] x y
            set x [expr {$box_x0 + ($x - $x_low) * ($box_x1 - $box_x0) / $x_span}]
            set y [expr {$box_y0 + ($y - $y_low) * ($box_y1 - $box_y0) / $y_span}]
            $inst setLocation $x $y
        }
    }
    puts "unit guide: [llength $seeds] registers, [llength $gates] clock gates and [expr {[llength $moved] - [llength $seeds] - [llength $gates]}] cells into $box"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The placer draws a port slice's registers towards the banks, up to
# 370 um from their pins, while the port budgets assume a few microns.
# Every register that a port reaches through buffers and inverters alone
# goes to its pin, port_register_reach inside the edge, with the cells on
# the way. Legalization spreads them along the edge in pin order.
proc port_chain {net direction depth} {
    set chain {}
    foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend chain $inst
            continue
        }
        if {$depth == 0 || ![regexp {^(BUF|INV)} [$master getName]]} continue
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
            if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
                set found [port_chain $next $direction [expr {$depth - 1}]]
                if {[llength $found]} {
                    lappend chain $inst {*}$found
                }
            }
        }
    }
    return $chain
}

if {[info exists port_register_groups]} {
    set die   [$block getDieArea]
    set reach [ord::microns_to_dbu $port_register_reach]
    set core  [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        set wanted 0
        foreach pattern $port_register_groups {
            if {[string match $pattern [$bterm getName]]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        set chain [port_chain $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] 4]
        set registers [llength [lmap inst $chain { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]]

        # A port that fans out to a whole unit keeps its placement.
        if {$registers == 0 || $registers > $port_register_limit} continue
        set box [$bterm getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {[$box yMax] >= [$die yMax]} {
            set y [expr {[$core yMax] - $reach}]
        } elseif {[$box yMin] <= [$die yMin]} {
            set y [expr {[$core yMin] + $reach}]
        } else {
            set x [expr {[$core xMin] + $reach}]
        }
        foreach inst $chain {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "Port registers: moved $moved cells to their pins"
}

# ----------------------------------------------------------------------------
# Bus chains
# ----------------------------------------------------------------------------

# The placer's buffers stay where it left them when the guides above move
# their loads, so a bank's beat bit to the eight slices crossed the strip
# three or four times (2,322 nets over the middle of the strip against
# 1,614 signals, runs/r17). A level that gives bus_chain_span takes the
# repair buffers off every net of a few loads spread wider than that, and
# rebuilds it as one chain each way from its driver, a buffer at each
# group of loads driving that group and the rest of the chain.
proc is_repair_buffer {inst} {
    return [regexp {^(wire|place|max_length|load_slew)[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Loads below a net and the repair buffers on the way, as {loads buffers}
proc buffer_tree {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repair_buffer $inst]} {
            lappend loads $iterm
            continue
        }
        lappend buffers $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lassign [buffer_tree [$output getNet]] below_loads below_buffers
                lappend loads {*}$below_loads
                lappend buffers {*}$below_buffers
            }
        }
    }
    return [list $loads $buffers]
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {[info exists bus_chain_span]} {
    set span    [ord::microns_to_dbu $bus_chain_span]
    set group   [ord::microns_to_dbu $bus_chain_group]
    set buses {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver eq "" || [is_repair_buffer [$driver getInst]]} continue
        lassign [buffer_tree $net] loads buffers
        if {[llength $loads] < 3 || [llength $loads] > $bus_chain_loads} continue
        set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $span} continue
        lappend buses [list $driver $loads $buffers]
    }
    foreach bus $buses {
        set buffers [lindex $bus 2]
        if {[llength $buffers]} {
            remove_buffers {*}[lmap inst $buffers { $inst getName }]
        }
    }

    # An inverter or buffer that drives a bus from a register or a
    # partition pin goes to that source, so that the chain starts there.
    # The placer had left a beat stage's output inverter at the middle of
    # the bus's loads, up to 125 um from the stage, and its chains then
    # crossed the strip twice (runs r31 and r32).
    set followed 0
    set unbuffered 0
    foreach bus $buses {
        set inst [[lindex $bus 0] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} continue
        # The placer's repair buffers between the source and the driver go:
        # left in, they kept the driver from its register (bank 3's beat bit
        # 66 had its inverter 476 um west of the stage, behind one placer
        # buffer), and that bus reached slice 7 431 ps late after the
        # detailed route (run r32).
        set source [net_driver [[lindex $inputs 0] getNet]]
        set between {}
        while {$source ne "" && [is_repair_buffer [$source getInst]]} {
            lappend between [[$source getInst] getName]
            set next ""
            foreach iterm [[$source getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [net_driver [$iterm getNet]]
                }
            }
            set source $next
        }
        if {$source eq ""} continue
        set source_master [[$source getInst] getMaster]
        if {![$source_master isSequential] && ![$source_master isBlock]} continue
        if {[llength $between]} {
            remove_buffers {*}$between
            incr unbuffered [llength $between]
        }
        lassign [$source getAvgXY] found x y
        if {!$found} continue
        $inst setLocation $x $y
        incr followed
    }
    puts "Bus chains: $followed drivers moved to their registers or pins, $unbuffered buffers before them removed"

    # A level with bus_chain_spread sets each bus's buffers back towards
    # the previous group by a step of its own, up to that share of the
    # gap, so that the buffers of many buses at the same group of loads
    # spread along the gap instead of piling up there: 804 chain buffers
    # filled a 50 um stretch of the band at core 3's slice, where the
    # detailed route left most of its violations (runs/r24).
    set chained 0
    set bus_index 0
    foreach bus $buses {
        lassign $bus driver loads
        set setback 0.0
        if {[info exists bus_chain_spread]} {
            set setback [expr {$bus_chain_spread * ($bus_index % 16) / 16.0}]
        }
        incr bus_index

        # A partition's output pin drives its bus through a buffer beside
        # the pin, since the route to the first groups can detour.
        if {[[[$driver getInst] getMaster] isBlock]} {
            lassign [$driver getAvgXY] found pin_x pin_y
            insert_buffer -load_pins [lmap iterm $loads { sta_pin $iterm }] -buffer_cell $bus_chain_buffer \
                -buffer_name bus_pin -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
            set driver [net_driver [[lindex $loads 0] getNet]]
            incr chained
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach side {1 -1} {
            set side_loads {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found x y
                if {($x - $driver_x) * $side >= 0 && ($side == 1 || $x != $driver_x)} {
                    lappend side_loads [list $iterm [expr {$x * $side}] $y]
                }
            }
            if {![llength $side_loads]} continue

            # Groups of loads within bus_chain_group of the group's first
            set groups {}
            set members {}
            foreach entry [lsort -integer -index 1 $side_loads] {
                if {[llength $members] && [lindex $entry 1] - $first > $group} {
                    lappend groups $members
                    set members {}
                }
                if {![llength $members]} {
                    set first [lindex $entry 1]
                }
                lappend members $entry
            }
            lappend groups $members

            set previous [expr {$driver_x * $side}]
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set members [lindex $groups $index]
                set x [lindex $members 0 1]
                if {$x - $previous < $group} continue
                set ys [lmap entry $members { lindex $entry 2 }]
                set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
                set pins {}
                foreach rest [lrange $groups $index end] {
                    foreach entry $rest {
                        lappend pins [sta_pin [lindex $entry 0]]
                    }
                }
                set at [expr {$x - round($setback * ($x - $previous))}]
                insert_buffer -load_pins $pins -buffer_cell $bus_chain_buffer -buffer_name bus_chain \
                    -location [list [ord::dbu_to_microns [expr {$at * $side}]] [ord::dbu_to_microns $y]]
                set previous $x
                incr chained
            }
        }
    }
    puts "Bus chains: [llength $buses] nets, $chained chain buffers"
}

estimate_parasitics -placement
repair_design

write_checkpoint 3_1_global_place
report_stage 3_1_global_place
