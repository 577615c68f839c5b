# ============================================================================
# eco_survey.tcl : hold cells on the routed database at one corner
# ============================================================================

source flow/load.tcl
set corner $::env(FLOW_CORNER)
set pins   $::env(FLOW_TEST_PINS)
read_views $corner
read_checkpoint 5_2_route

# The port budgets are set from the mean clock arrival, so the parasitics
# are read ahead of the constraints and again after their loads.
read_spef $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints func
read_spef $build/5_2_route.spef

# The shift mode is surveyed on the functional constraints with the test
# pins free. Held at 1, test_mode stops every clock at the clock gates in
# this timer and leaves their registers untimed, while free pins time the
# paths of both modes.
if {$pins eq "free"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}
report_stage 5_3_eco_before_${corner}_$pins

# ----------------------------------------------------------------------------
# Hold cell table
# ----------------------------------------------------------------------------

# Delay is the cell's early delay as timed, from input to output, and slack
# the worst hold slack of any path through its output, each for a rising
# and a falling output.
set path $build/5_3_eco_hold_cells_${corner}_$pins.tsv
set channel [open $path.part w]
puts $channel "# cell\tmaster\trise_delay_ps\tfall_delay_ps\trise_slack_ps\tfall_slack_ps"
set count 0
foreach cell [get_cells hold*] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![string match HB* $master] && ![string match BUF* $master]} continue
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set row [list $name $master]
    # A cell whose paths this mode leaves untimed has no arrival. It gets
    # no delay, and its slack reads as infinite.
    foreach edge {rise fall} {
        set late  [get_property $output arrival_min_$edge]
        set early [get_property $input arrival_min_$edge]
        if {[catch {expr {$late - $early}} delay] || !(abs($delay) < 1e20)} {
            set delay 0.0
        }
        lappend row [format %.2f $delay]
    }
    foreach edge {rise fall} {
        set slack [get_property $output slack_min_$edge]
        if {[catch {expr {abs($slack) < 1e20}} finite] || !$finite} {
            set slack Inf
        }
        lappend row [format %.2f $slack]
    }
    puts $channel [join $row \t]
    incr count
}
close $channel
file rename -force $path.part $path
puts "Recorded $count hold cells in $path"
