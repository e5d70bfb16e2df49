# ==========================================================================
# flat_timing.tcl : flat slack and quadrant port budgets
# ==========================================================================

source scripts/flat_design.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set failures 0

proc item {name figure pass} {
    global failures
    puts [format "%-40s %-56s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

proc ps {value} {
    return [sta::time_sta_ui $value]
}

puts "flat timing, $mode mode at $corner, parasitics $parasitics"

# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE pin is
# held at 1, so in shift mode every gated register would go untimed. The
# gates' SE pins are therefore held at 0 instead, which leaves ENA free and
# times both of the gate's clock arcs.
if {$mode eq "shift"} {
    suppress_msg 1521
    foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
}

# --------------------------------------------------------------------------
# Registers and slack
# --------------------------------------------------------------------------

set clock_pins [register_clock_pins]
set unclocked 0
foreach {pin edge} $clock_pins {
    if {![string is double -strict [get_property $pin arrival_max_$edge]] \
            || abs([get_property $pin arrival_max_$edge]) > 1e6} {
        incr unclocked
    }
}
item "clocked registers $mode $corner" \
    "[expr {[llength $clock_pins] / 2 - $unclocked}] of [expr {[llength $clock_pins] / 2}] registers" \
    [expr {$unclocked == 0 && [llength $clock_pins] > 0}]

# A slack that is not a number means that nothing was timed.
foreach {check min_max} {setup max hold min} {
    set wns [ps [sta::worst_slack_cmd $min_max]]
    set tns [ps [sta::total_negative_slack_cmd $min_max]]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        item "$check $mode $corner" "no timed path" 0
    } else {
        set wns [format %.1f $wns]
        item "$check $mode $corner" [format "WNS %s ps, TNS %.1f ps" $wns $tns] [expr {$wns >= 0}]
        set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
        puts "  worst $check path [get_full_name [get_property $path startpoint]]\
            to [get_full_name [get_property $path endpoint]]"
    }
}

# --------------------------------------------------------------------------
# Quadrant budgets
# --------------------------------------------------------------------------

# The quadrant's sign-off SDC of this mode gives the budgets
# (quadrant_budgets.tcl), in shift as in the functional mode.
source scripts/quadrant_budgets.tcl
quadrant_budgets [input_file QUADRANT_SDC]
set uncertainty $::quadrant_uncertainty

proc budget_of {direction limit port} {
    return [quadrant_budget $direction $limit $port]
}

# Times at a pin, from the worst transition: arrival, and required derived
# from the slack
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

# Each boundary bit is taken at the quadrant's own cell on it: the loads of
# an input, the driver of an output. The short wire from that cell to the
# quadrant pin is thus counted on the top's side.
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

set period [get_property [get_clocks clk] period]
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty  [dict get $uncertainty hold]

foreach quadrant $quadrants {

    # Mean clock arrival at the quadrant's registers, each taken midway
    # between its early and late latency as the sign-off's port delays are
    set sum   0.0
    set count 0
    if {$tree} {
        foreach {pin edge} $clock_pins {
            if {[string first $quadrant/ [get_full_name $pin]] == 0} {
                set sum [expr {$sum + ([get_property $pin arrival_max_$edge] \
                    + [get_property $pin arrival_min_$edge]) / 2.0}]
                incr count
            }
        }
    }
    set mean [expr {$count ? $sum / $count : 0.0}]

    # Margin of each side against the budget, worst first
    set worst [dict create]
    foreach side {quadrant top} {
        foreach limit {max min} {
            dict set worst $side,$limit [list 1e9 ""]
        }
    }
    set missing {}
    set counted 0

    set iterator [[get_cells $quadrant] pin_iterator]
    while {[$iterator has_next]} {
        set hierarchical_pin [$iterator next]
        set port [get_name [$hierarchical_pin port]]
        if {$port eq "clk"} {
            continue
        }
        set direction [sta::pin_direction $hierarchical_pin]
        set budget_max [budget_of $direction max $port]
        set budget_min [budget_of $direction min $port]
        if {$budget_max eq "" || $budget_min eq ""} {
            lappend missing [regsub {\[\d+\]$} $port ""]
            continue
        }
        foreach pin [boundary_cells $hierarchical_pin $direction] {
            set times [pin_times $pin]
            if {$times eq ""} {
                continue
            }
            incr counted
            set arrival_max  [expr {[dict get $times arrival_max] - $mean}]
            set arrival_min  [expr {[dict get $times arrival_min] - $mean}]
            set required_max [expr {[dict get $times required_max] - $mean}]
            set required_min [expr {[dict get $times required_min] - $mean}]

            # Inputs: the top delivers by the budget, the quadrant needs no
            # earlier. Outputs: the quadrant delivers by the period less the
            # budget, the top needs no earlier. Hold alike with the minimum.
            if {$direction eq "input"} {
                set margins [list \
                    top,max      [expr {$budget_max - $arrival_max}] \
                    quadrant,max [expr {$required_max - $budget_max}] \
                    top,min      [expr {$arrival_min - $budget_min}] \
                    quadrant,min [expr {$budget_min - $required_min}]]
            } else {
                set due [expr {$period - $budget_max - $setup_uncertainty}]
                set held [expr {$hold_uncertainty - $budget_min}]
                set margins [list \
                    quadrant,max [expr {$due - $arrival_max}] \
                    top,max      [expr {$required_max - $due}] \
                    quadrant,min [expr {$arrival_min - $held}] \
                    top,min      [expr {$held - $required_min}]]
            }
            foreach {key margin} $margins {
                if {$margin < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $margin [get_full_name $hierarchical_pin]]
                }
            }
        }
    }
    $iterator finish

    if {[llength $missing] > 0} {
        item "$quadrant budgets" "no budget for [join [lsort -unique $missing] {, }]" 0
    }
    if {$counted == 0} {
        item "$quadrant budgets" "no timed boundary path" 0
        continue
    }
    # The budgets bind setup at the slow corner and hold at the fast one
    set judged [expr {$corner eq "FF" ? {min hold} : {max setup}}]
    foreach side {quadrant top} {
        foreach {limit check} $judged {
            lassign [dict get $worst $side,$limit] margin pin
            set margin [format %.1f $margin]
            item "$quadrant $side side, $check budget" \
                "worst margin $margin ps at [lindex [split $pin /] end]" [expr {$margin >= 0}]
        }
    }
    puts [format "  %d boundary pins timed, mean clock arrival %.1f ps" $counted $mean]
}

puts [expr {$failures ? "FLAT TIMING FAIL: $failures items" : "FLAT TIMING PASS"}]
exit [expr {$failures > 0}]
