# ============================================================================
# eco_swap.tcl : threshold flavour swaps on the rerouted database
# ============================================================================

# The kit's flavours of a cell share its footprint and pins, so a swap
# keeps every wire, and the parasitics of the route stay exact. The slow
# corner runs first and mends setup and slew, the fast corner then mends
# hold and slew.
source flow/load.tcl
set corner $::env(FLOW_CORNER)
if {$corner eq "SS"} {
    set input  5_3_eco_clock
    set output 5_3_eco_swap_SS
} else {
    set input  5_3_eco_swap_SS
    set output 5_3_eco
}
read_views $corner
read_checkpoint $input

read_spef $build/5_3_eco_routed.spef
set ::clock_tree_built 1
read_constraints func
read_spef $build/5_3_eco_routed.spef
report_stage ${input}_$corner

proc twin {cell flavour} {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour name] || $name eq $master} {
        return {}
    }
    if {[get_lib_cells -quiet */$name] eq "" || [[ord::get_db] findMaster $name] eq "NULL"} {
        return {}
    }
    return $name
}

# Path ends and pins go stale once a cell is swapped, so the endpoints are
# listed by name and each path is found again.
proc missed_endpoints {side} {
    global eco_swap_margin
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_swap_margin]
    return [lmap end $ends { get_full_name [$end pin] }]
}

proc endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

proc worst_path {side name} {
    lindex [sta::find_timing_paths -path_delay $side -to [endpoint $name] -group_path_count 1 \
        -endpoint_path_count 1] 0
}

# Cells on the worst path to an endpoint, past its startpoint and nearest
# the endpoint first
proc path_cells {end} {
    set cells {}
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
            set cells [linsert $cells 0 [get_cells -of_objects $pin]]
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set misses {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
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

# The driver of a net over the limit takes the SLVT flavour where that
# brings the net under it.
set swapped 0
foreach {pin limit} [slew_misses] {
    set net [get_nets -of_objects [endpoint $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [worst_slew $net] <= $limit} continue
    set cell [get_cells -of_objects $driver]
    set original [get_property $cell ref_name]
    set faster [twin $cell SL]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    if {[worst_slew $net] <= $limit} {
        incr swapped
    } else {
        replace_cell $cell $original
    }
}
puts "ECO swapped $swapped drivers of nets over the slew limit to SLVT"

# ----------------------------------------------------------------------------
# Port registers at SS
# ----------------------------------------------------------------------------

# The registers behind the input ports and ahead of the outputs must clock
# within a budget of their mean arrival. A late one takes the SLVT flavour
# of the clock buffer that drives it, which keeps every wire.
if {$corner eq "SS" && [info exists eco_port_skew_target]} {
    set test_ports {^(clk|scan_\w+|test_mode)(\[\d+\])?$}
    set inputs [lmap port [all_inputs -no_clocks] {
        expr {[regexp $test_ports [get_full_name $port]] ? [continue] : $port}
    }]
    set outputs [lmap port [all_outputs] {
        expr {[regexp $test_ports [get_full_name $port]] ? [continue] : $port}
    }]
    set clock_pins [dict create]
    set pins {}
    foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$end pin]
    }
    foreach end [sta::find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend pins [get_property [lindex [get_property $end points] 0] pin]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock] == 1} {
            dict set clock_pins [get_full_name $clock] $clock
        }
    }
    # A register still late after its leaf buffer's swap takes the next
    # buffer up its tree, at most three levels.
    set swapped 0
    for {set level 0} {$level < 3} {incr level} {
        set arrivals [dict map {name pin} $clock_pins { get_property $pin arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        dict for {name arrival} $arrivals {
            if {[get_property [dict get $clock_pins $name] arrival_max_rise] - $mean <= $eco_port_skew_target} continue
            set pin [dict get $clock_pins $name]
            while {1} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {[llength $driver] != 1} break
                set cell [get_cells -of_objects $driver]
                if {![regexp {^BUF} [get_property $cell ref_name]]} break
                set faster [twin $cell SL]
                if {$faster ne ""} {
                    replace_cell $cell $faster
                    incr swapped
                    break
                }
                set pin [get_pins [get_full_name $cell]/A]
            }
        }
    }
    set late [llength [lmap {name pin} $clock_pins {
        expr {[get_property $pin arrival_max_rise] - $mean > $eco_port_skew_target ? 1 : [continue]}
    }]]
    puts [format "ECO port registers: %d, mean clock arrival %.1f ps, %d clock buffers swapped to SLVT, %d registers still over %.1f ps" \
        [dict size $arrivals] $mean $swapped $late $eco_port_skew_target]
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# A path that misses setup takes the SLVT flavour of its cells, nearest the
# endpoint first, until it meets eco_swap_margin.
if {$corner eq "SS"} {
    set swapped 0
    foreach name [missed_endpoints max] {
        set end [worst_path max $name]
        foreach cell [path_cells $end] {
            if {[get_property [endpoint $name] slack_max] >= $eco_swap_margin} break
            set faster [twin $cell SL]
            if {$faster ne "" && ![string match hold* [get_full_name $cell]]} {
                replace_cell $cell $faster
                incr swapped
            }
        }
    }
    puts "ECO swapped $swapped cells to SLVT for setup"
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# A path that misses hold takes a slower flavour of its cells (SLVT to
# LVT, LVT to RVT), nearest the endpoint first, until it meets
# eco_swap_margin. Endpoints and registers with less than
# eco_swap_setup_slack of setup slack at SS are left alone, since the
# slower flavour costs setup there.
if {$corner eq "FF"} {
    set setup_slack [dict create]
    set channel [open $build/5_3_eco_setup_slack.tsv]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set setup_slack {*}[split $line \t]
        }
    }
    close $channel

    set swapped 0
    set left {}
    foreach name [missed_endpoints min] {
        set end [worst_path min $name]
        if {[dict exists $setup_slack $name]} {
            lappend left $name
            continue
        }
        # A register that drives the endpoint straight (a scan path) is
        # slowed itself, where its own output has the setup slack to spare.
        set cells [path_cells $end]
        set start [get_property [lindex [get_property $end points] 0] pin]
        if {![$start is_top_level_port] && ![dict exists $setup_slack [get_full_name $start]]} {
            lappend cells [get_cells -of_objects $start]
        }
        foreach cell $cells {
            if {[get_property [endpoint $name] slack_min] >= $eco_swap_margin} break
            set slower [twin $cell [expr {[string match *_SL [get_property $cell ref_name]] ? "L" : "R"}]]
            if {$slower ne ""} {
                replace_cell $cell $slower
                incr swapped
            }
        }
        if {[get_property [endpoint $name] slack_min] < $eco_swap_margin} {
            lappend left $name
        }
    }
    puts "ECO swapped $swapped cells to a slower flavour for hold, [llength $left] endpoints left: $left"
}

report_stage ${output}_$corner
write_checkpoint $output

# The setup slack of endpoints and register outputs is kept for the fast
# corner, which must not slow a path that lacks it. Querying the slack of
# register outputs upsets the worst slack that report_stage reads in this
# timer, so the table is written last.
if {$corner eq "SS"} {
    set channel [open $build/5_3_eco_setup_slack.tsv w]
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $eco_swap_setup_slack] {
        puts $channel [format "%s\t%.2f" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
    foreach pin [all_registers -edge_triggered -output_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < $eco_swap_setup_slack} {
            puts $channel [format "%s\t%.2f" [get_full_name $pin] $slack]
        }
    }
    close $channel
}
