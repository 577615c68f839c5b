# ============================================================================
# eco_setup.tcl : hold cell removal and setup repair at SS
# ============================================================================

source flow/load.tcl
read_views SS
read_checkpoint 5_2_route

# The port budgets are set from the mean clock arrival, so the parasitics
# are read ahead of the constraints and again after their loads.
read_spef $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints func
read_spef $build/5_2_route.spef
report_stage 5_3_eco_before_SS_held

# ----------------------------------------------------------------------------
# Cells as routed
# ----------------------------------------------------------------------------

# The routing session moves only what differs from this list.
set block [ord::get_db_block]
set channel [open $build/5_3_eco_cells.tsv w]
foreach inst [$block getInsts] {
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel

# ----------------------------------------------------------------------------
# Hold cells at FF
# ----------------------------------------------------------------------------

# Each cell keeps, for a rising and a falling output, its largest delay and
# its worst slack over the surveys.
set hold_cell [dict create]
foreach pins {held free} {
    set channel [open $build/5_3_eco_hold_cells_FF_$pins.tsv]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] name master rise_delay fall_delay rise_slack fall_slack
        set entry [list $rise_delay $fall_delay $rise_slack $fall_slack]
        if {[dict exists $hold_cell $name]} {
            lassign [dict get $hold_cell $name] rise_delay fall_delay rise_slack fall_slack
            set entry [list \
                [expr {max($rise_delay, [lindex $entry 0])}] [expr {max($fall_delay, [lindex $entry 1])}] \
                [expr {min($rise_slack, [lindex $entry 2])}] [expr {min($fall_slack, [lindex $entry 3])}]]
        }
        dict set hold_cell $name $entry
    }
    close $channel
}

proc cell_delay {name edge} {
    global hold_cell
    lassign [dict get $hold_cell $name] rise_delay fall_delay
    if {$edge eq "rise"} {
        return $rise_delay
    } elseif {$edge eq "fall"} {
        return $fall_delay
    }
    return [expr {max($rise_delay, $fall_delay)}]
}

proc cell_slack {name edge} {
    global hold_cell
    lassign [dict get $hold_cell $name] rise_delay fall_delay rise_slack fall_slack
    return [expr {$edge eq "rise" ? $rise_slack : $fall_slack}]
}

# Hold cells that share a path with the given one, found through its fanin
# and fanout cones
proc related_cells {name} {
    global hold_cell related
    if {![info exists related($name)]} {
        set found {}
        set cone [concat \
            [get_fanin -to [get_pins $name/A] -flat -only_cells] \
            [get_fanout -from [get_pins $name/Y] -flat -only_cells]]
        foreach cell $cone {
            set other [get_full_name $cell]
            if {$other ne $name && [dict exists $hold_cell $other]} {
                lappend found $other
            }
        }
        set related($name) [lsort -unique $found]
    }
    return $related($name)
}

# FF delay that each changed hold cell gives up, on a rising and on a
# falling output
set lost [dict create]

# A change that gives up the given FF delays of a hold cell is affordable if
# every changed hold cell that shares a path with it, itself included, keeps
# eco_removal_margin of FF slack on a rising and on a falling output after
# all the delay given up on its paths. Cells in series share one budget,
# and the others' losses count at their larger edge, since logic between
# them may invert.
proc affordable {name rise fall} {
    global lost eco_removal_margin
    set trial [dict replace $lost $name [list $rise $fall]]
    set group [list $name]
    foreach other [related_cells $name] {
        if {[dict exists $trial $other]} {
            lappend group $other
        }
    }
    foreach member $group {
        foreach edge {rise fall} index {0 1} {
            set loss [lindex [dict get $trial $member] $index]
            foreach other [related_cells $member] {
                if {[dict exists $trial $other]} {
                    lassign [dict get $trial $other] other_rise other_fall
                    set loss [expr {$loss + max($other_rise, $other_fall)}]
                }
            }
            if {[cell_slack $member $edge] - $loss < $eco_removal_margin} {
                return 0
            }
        }
    }
    return 1
}

# Hold cells on a path with their SS delay, slowest first
proc path_hold_cells {end} {
    global hold_cell
    set arrival [dict create]
    foreach point [get_property $end points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set cells {}
    dict for {pin time} $arrival {
        if {![regexp {^(.*)/Y$} $pin -> name] || ![dict exists $hold_cell $name]} continue
        if {![dict exists $arrival $name/A]} continue
        lappend cells [list $name [expr {$time - [dict get $arrival $name/A]}]]
    }
    return [lsort -real -decreasing -index 1 $cells]
}

# ----------------------------------------------------------------------------
# Hold cell removal
# ----------------------------------------------------------------------------

# Each endpoint that misses eco_setup_margin at SS loses hold cells from its
# worst path until the SS delay taken out covers the miss, and the walk is
# repeated on the new timing.
for {set round 1} {$round <= 3} {incr round} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set batch {}
    set short 0
    foreach end $ends {
        set need [expr {$eco_setup_margin - [sta::time_sta_ui [$end slack]]}]
        foreach entry [path_hold_cells $end] {
            lassign $entry name delay
            if {$need <= 0} break
            set rise [cell_delay $name rise]
            set fall [cell_delay $name fall]
            if {$name in $batch} {
                set need [expr {$need - $delay}]
            } elseif {![dict exists $lost $name] && [affordable $name $rise $fall]} {
                dict set lost $name [list $rise $fall]
                lappend batch $name
                set need [expr {$need - $delay}]
            }
        }
        if {$need > 0} {
            incr short
            if {$short <= 10} {
                puts "  short [format %.1f $need] ps at [get_full_name [$end pin]]:\
                    [lmap entry [path_hold_cells $end] {
                        set name [lindex $entry 0]
                        format "%s %.1f %s" $name [lindex $entry 1] [dict get $hold_cell $name]
                    }]"
            }
        }
    }
    puts "ECO round $round: [llength $ends] endpoints under $eco_setup_margin ps,\
        [llength $batch] hold cells removed, $short endpoints still short"
    if {![llength $batch]} break

    # remove_buffers takes names, and strips every buffer in the design when
    # none of them matches, so the batch is checked first.
    foreach name $batch {
        if {[$block findInst $name] eq "NULL"} {
            error "hold cell $name is not in the design"
        }
    }
    remove_buffers {*}$batch
    foreach name $batch {
        if {[$block findInst $name] ne "NULL"} {
            error "hold cell $name was not removed"
        }
    }
}

# ----------------------------------------------------------------------------
# Smaller hold cells
# ----------------------------------------------------------------------------

# Where removal would give up too much hold, hold cells on the worst path
# are swapped for smaller ones of their kind, one size at a time. A cell's
# FF delay is taken to shrink in the ratio of its SS delay, timed here.
proc timed_delay {name} {
    set delays {}
    foreach edge {rise fall} {
        lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_$edge] - \
            [get_property [get_pins $name/A] arrival_max_$edge]}]
    }
    return $delays
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin]
set endpoints [lmap end $ends { get_full_name [$end pin] }]
set swapped 0
foreach endpoint $endpoints {
    # An output port (scan_out) has no instance pin of its name
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports $endpoint]
    }
    if {[get_property $pin slack_max] >= $eco_setup_margin} continue
    set end [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
        -endpoint_path_count 1] 0]
    foreach entry [path_hold_cells $end] {
        set name [lindex $entry 0]
        set cell [get_cells $name]
        set original [get_property $cell ref_name]
        if {[dict exists $lost $name] || ![regexp {^HB(\d)xp67_(\w+)$} $original -> size flavour]} continue
        lassign [timed_delay $name] slow_rise slow_fall
        set chosen {}
        for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
            replace_cell $cell HB${smaller}xp67_$flavour
            lassign [timed_delay $name] rise fall
            set rise [expr {[cell_delay $name rise] * (1.0 - $rise / $slow_rise)}]
            set fall [expr {[cell_delay $name fall] * (1.0 - $fall / $slow_fall)}]
            if {![affordable $name $rise $fall]} break
            set chosen [list HB${smaller}xp67_$flavour $rise $fall]
            if {[get_property $pin slack_max] >= $eco_setup_margin} break
        }
        if {![llength $chosen]} {
            replace_cell $cell $original
            continue
        }
        lassign $chosen master rise fall
        replace_cell $cell $master
        dict set lost $name [list $rise $fall]
        incr swapped
        if {[get_property $pin slack_max] >= $eco_setup_margin} break
    }
}
puts "ECO swapped $swapped hold cells for smaller ones"

report_stage 5_3_eco_removal_SS_held

# ----------------------------------------------------------------------------
# Design and setup repair
# ----------------------------------------------------------------------------

# The remaining hold cells are kept as they are, since this session cannot
# see the hold slack that a removed, smaller or faster one gives up.
set kept [get_cells hold*]
set_dont_touch $kept
restrict_cells 1

# Slew is held eco_slew_margin under the limit here, since the ECO routes
# every net again and a net's slew moves with its new wiring.
proc slew_report {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -no_line_splits {*}$args
    return [sta::redirect_string_end]
}

regexp {\s([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} [slew_report] -> slew_limit
set_max_transition [expr {$slew_limit - $eco_slew_margin}] [current_design]

proc slew_misses {} {
    set misses {}
    foreach line [split [slew_report -violators] \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
            lappend misses $pin $limit
        }
    }
    return $misses
}

proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
        }
    }
    return $worst
}

# A net with more than eco_split_loads loads that its largest driver leaves
# over the limit is spread too far, since its wire resistance sets the
# slew (the test_mode net to the clock gates read 382 ps from a BUFx24).
# Its loads are split along the net's longer side into groups of at most
# eco_split_loads within eco_split_span, and each group gets a buffer at
# its middle.
proc split_net {net} {
    global eco_split_loads eco_split_span eco_split_buffer
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide > $tall ? 1 : 2}]

    set groups {}
    set group {}
    foreach load [lsort -real -index $axis $loads] {
        if {[llength $group] && ([llength $group] >= $eco_split_loads ||
                [lindex $load $axis] - [lindex $group 0 $axis] > $eco_split_span)} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group

    # The resizer refuses some groups (RSZ-3006), which then stay on the net.
    set inserted 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
        if {[catch {insert_buffer -buffer_cell $eco_split_buffer -load_pins [lmap load $group { lindex $load 0 }] \
                -location [list $x $y] -buffer_name eco_split -net_name eco_split_net} message]} {
            puts "ECO left [llength $group] loads of [get_full_name $net] unsplit: $message"
            continue
        }
        incr inserted
    }
    return $inserted
}

# A net with few loads that its largest driver leaves over the limit is
# long rather than wide: its loads get one buffer halfway along the wire
# from the driver, which halves that wire. The fill data's 84 um run from
# a BUFx4 to the data macros' logic read 244.8 ps on the first route and
# 337.5 ps on the ECO's.
proc repeat_net {net} {
    global eco_split_buffer
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return 0
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set xs {}
    set ys {}
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $dx) / 2}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $dy) / 2}]
    if {[catch {insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_repeat -net_name eco_repeat_net} message]} {
        puts "ECO left [get_full_name $net] unrepeated: $message"
        return 0
    }
    return 1
}

# A driver is sized up one drive step at a time until the extracted wiring
# of its net meets the tightened limit.
proc size_driver {net limit} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return 0
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} {
        return 0
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+?)x(\d+)(p\d+)?_ASAP7_75t_(\w+)$} $master -> family drive fraction flavour]} {
        return 0
    }
    set larger {}
    foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
        set name [get_property $lib_cell name]
        if {[regexp "^${family}x(\\d+)_ASAP7_75t_$flavour\$" $name -> other] && $other > $drive} {
            lappend larger [list $other $name]
        }
    }
    foreach entry [lsort -integer -index 0 -unique $larger] {
        if {[worst_slew $net] <= $limit} break
        replace_cell $cell [lindex $entry 1]
    }
    return [expr {[get_property $cell ref_name] ne $master}]
}

set split 0
set repeated 0
set sized 0
set seen [dict create]
foreach {pin limit} [slew_misses] {
    set load [get_pins -quiet $pin]
    if {$load eq ""} continue
    set net [get_nets -of_objects $load]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr sized [size_driver $net $limit]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {[worst_slew $net] > $limit} {
        if {$loads > $eco_split_loads} {
            incr split [split_net $net]
        } else {
            incr repeated [repeat_net $net]
        }
    }
}
puts "ECO split wide nets with $split buffers, repeated $repeated long nets and sized up $sized drivers"

# Clock pins of registers

# repair_design leaves clock nets alone. Where a level sets eco_clock_slew,
# a register or latch clock pin over it at SS gets a buffer of its own
# halfway along the wire from its driver, which halves that wire.
if {[info exists eco_clock_slew]} {
    set clock_buffered 0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $eco_clock_slew} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
        set location [list [ord::dbu_to_microns [expr {($x + $dx) / 2}]] \
                           [ord::dbu_to_microns [expr {($y + $dy) / 2}]]]
        puts "ECO clock pin [get_full_name $pin] at [format %.1f $slew] ps"
        if {[catch {insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pin -location $location \
                -buffer_name eco_clock -net_name eco_clock_net} message]} {
            puts "ECO left clock pin [get_full_name $pin] as it is: $message"
            continue
        }
        incr clock_buffered
    }
    puts "ECO buffered $clock_buffered clock pins"
}

# repair_design takes the rest. The test pins' nets are under case
# analysis, which it skips, so they are freed for it and held again.
# It stops (RSZ-3006) on a net that it buffers with a held hold cell among
# the loads. It then runs again with the hold cells freed, and any that it
# sized get their own masters back.
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_design} message]} {
    if {![string match *RSZ-3006* $message]} {
        error $message
    }
    puts "ECO freed the hold cells for repair_design: $message"
    set hold_masters [dict create]
    foreach cell $kept {
        dict set hold_masters [get_full_name $cell] [get_property $cell ref_name]
    }
    unset_dont_touch $kept
    repair_design
    set restored 0
    dict for {name master} $hold_masters {
        set cell [get_cells $name]
        if {[get_property $cell ref_name] ne $master} {
            replace_cell $cell $master
            incr restored
        }
    }
    puts "ECO gave $restored hold cells their masters back"
    set_dont_touch $kept
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_buffer_removal -verbose
unset_dont_touch $kept
report_stage 5_3_eco_setup_SS_held
write_checkpoint 5_3_eco_setup
