# ==========================================================================
# budget_set.tcl : quadrant port budget ranges from flat timing
# ==========================================================================

# One corner and mode of the flat design (flat_design.tcl). For every
# quadrant port and placement, the range of budgets that both sides meet is
# written to BUDGET_OUT, counted from the mean clock arrival at that
# quadrant's registers: the low end is what one side needs, the high end
# what the other side allows, with the budget of the quadrant's sign-off SDC
# of the mode (QUADRANT_SDC). scripts/budget_set.py joins the sessions.
source scripts/flat_design.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

if {$mode eq "shift"} {
    suppress_msg 1521
    foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
}

# Times at a pin over both transitions, as in flat_timing.tcl
proc pin_times {pin} {
    set times [dict create]
    foreach rf {rise fall} {
        set arrival_max [get_property $pin arrival_max_$rf]
        set arrival_min [get_property $pin arrival_min_$rf]
        set slack_max   [get_property $pin slack_max_$rf]
        set slack_min   [get_property $pin slack_min_$rf]
        foreach value [list $arrival_max $arrival_min $slack_max $slack_min] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                return ""
            }
        }
        foreach {key value pick} [list \
                arrival_max $arrival_max max \
                arrival_min $arrival_min min \
                required_max [expr {$arrival_max + $slack_max}] min \
                required_min [expr {$arrival_min - $slack_min}] max] {
            if {[dict exists $times $key]} {
                dict set times $key [expr "${pick}([dict get $times $key], $value)"]
            } else {
                dict set times $key $value
            }
        }
    }
    return $times
}

proc boundary_cells {hierarchical_pin direction} {
    set cells {}
    set inside_net [[$hierarchical_pin term] net]
    if {$inside_net eq "NULL"} {
        return $cells
    }
    set iterator [$inside_net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf] && [expr {$direction eq "input" ? [$pin is_load] : [$pin is_driver]}]} {
            lappend cells $pin
        }
    }
    $iterator finish
    return $cells
}

set clock_pins [register_clock_pins]
set period [get_property [get_clocks clk] period]
# The budgets and uncertainty of the quadrant's sign-off SDC of this mode
source scripts/quadrant_budgets.tcl
quadrant_budgets [input_file QUADRANT_SDC]
set setup_uncertainty [dict get $::quadrant_uncertainty setup]
set hold_uncertainty  [dict get $::quadrant_uncertainty hold]

# Mean clock arrival at the registers of each quadrant and of the top
proc mean_arrival {prefix} {
    global clock_pins quadrants
    set sum 0.0
    set count 0
    foreach {pin edge} $clock_pins {
        set name [get_full_name $pin]
        set inside [expr {$prefix eq "" ? 1 : [string first $prefix/ $name] == 0}]
        if {$prefix eq ""} {
            foreach quadrant $quadrants {
                if {[string first $quadrant/ $name] == 0} {
                    set inside 0
                }
            }
        }
        # Each register's latency is taken midway between its early and
        # late arrival, as in flat_timing.tcl and the sign-off's port delays
        if {$inside} {
            set sum [expr {$sum + ([get_property $pin arrival_max_$edge] \
                + [get_property $pin arrival_min_$edge]) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

set out [open $::env(BUDGET_OUT) w]
puts $out [join {mode corner copy port direction check low high budget quadrant_arrival top_arrival} \t]
set top_mean [mean_arrival ""]

foreach quadrant $quadrants {
    set mean [mean_arrival $quadrant]
    set iterator [[get_cells $quadrant] pin_iterator]
    while {[$iterator has_next]} {
        set hierarchical_pin [$iterator next]
        set port [get_name [$hierarchical_pin port]]
        if {$port eq "clk" || [string match quad_index* $port]} {
            continue
        }
        set direction [sta::pin_direction $hierarchical_pin]
        foreach pin [boundary_cells $hierarchical_pin $direction] {
            set times [pin_times $pin]
            if {$times eq ""} {
                continue
            }
            set arrival_max  [expr {[dict get $times arrival_max] - $mean}]
            set arrival_min  [expr {[dict get $times arrival_min] - $mean}]
            set required_max [expr {[dict get $times required_max] - $mean}]
            set required_min [expr {[dict get $times required_min] - $mean}]

            # Ranges of the port delay in the quadrant's SDC
            if {$direction eq "input"} {
                set ranges [list setup $arrival_max $required_max hold $required_min $arrival_min]
            } else {
                set ranges [list \
                    setup [expr {$period - $setup_uncertainty - $required_max}] \
                          [expr {$period - $setup_uncertainty - $arrival_max}] \
                    hold  [expr {$hold_uncertainty - $arrival_min}] \
                          [expr {$hold_uncertainty - $required_min}]]
            }
            foreach {check low high} $ranges {
                set budget [quadrant_budget $direction [expr {$check eq "setup" ? "max" : "min"}] $port]
                if {$budget eq ""} {
                    set budget none
                }
                puts $out [join [list $mode $corner $quadrant $port $direction $check \
                    [format %.2f $low] [format %.2f $high] $budget \
                    [format %.2f $mean] [format %.2f $top_mean]] \t]
            }
        }
    }
    $iterator finish
}
close $out
puts "budget ranges of $mode at $corner written to $::env(BUDGET_OUT)"
