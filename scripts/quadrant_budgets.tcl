# ==========================================================================
# quadrant_budgets.tcl : the quadrant's port budgets as its SDC sets them
# ==========================================================================

# Sourced by flat_timing.tcl, budget_set.tcl and the top's budget hold
# round (flow/eco_budget_hold.tcl). The quadrant's SDC is run in a scratch
# interpreter in which only the port delays and the clock uncertainty are
# recorded, so the budgets are those that its sign-off run uses.
#
#   quadrant_budgets FILE        reads FILE into ::quadrant_budget_list and
#                                ::quadrant_uncertainty (setup, hold)
#   quadrant_budget DIR LIMIT PORT
#                                the budget in ps of an input or output port
#                                for max or min, or "" when the SDC sets none

proc quadrant_budgets {file} {
    set ::quadrant_budget_list {}
    set ::quadrant_uncertainty [dict create setup 0.0 hold 0.0]
    set parser [interp create]
    $parser eval {
        proc unknown {args} {
            return ""
        }
        proc source {args} {
        }
        proc get_ports {patterns} {
            return $patterns
        }
        proc all_inputs {args} {
            return "*"
        }
        proc all_outputs {args} {
            return "*"
        }
    }
    $parser alias set_input_delay quadrant_record_delay input
    $parser alias set_output_delay quadrant_record_delay output
    $parser alias set_clock_uncertainty quadrant_record_uncertainty
    set channel [open $file]
    $parser eval [read $channel]
    close $channel
    interp delete $parser
    if {[llength $::quadrant_budget_list] == 0} {
        error "no port delay in $file"
    }
}

proc quadrant_record_delay {direction args} {
    set limit [expr {"-min" in $args ? "min" : "max"}]
    set value [lindex $args [expr {[lsearch $args -$limit] + 1}]]
    lappend ::quadrant_budget_list [list $direction $limit [lindex $args end] $value]
}

proc quadrant_record_uncertainty {args} {
    dict set ::quadrant_uncertainty [expr {"-hold" in $args ? "hold" : "setup"}] [lindex $args end-1]
}

# As in the SDC, a later delay on a port replaces an earlier one.
proc quadrant_budget {direction limit port} {
    foreach budget [lreverse $::quadrant_budget_list] {
        lassign $budget budget_direction budget_limit patterns value
        if {$budget_direction eq $direction && $budget_limit eq $limit} {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    return $value
                }
            }
        }
    }
    return ""
}
