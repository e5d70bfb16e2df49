# ==========================================================================
# detail_route.tcl : detailed route of a database that holds routed nets
# ==========================================================================
# Sourced by flow/eco.tcl and flow/eco_markers.tcl.

# The net of a pin that the router names as NAME (instance/terminal)
proc pin_net {block name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    # The router prints the database's name, whose brackets are escaped
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return "NULL"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

# The router can stop on a pin of an untouched net that new cells next to it
# leave without an access point (DRT-1231, on a scan enable pin in run 27,
# and on a register's SE pin in a route that kept every wire in run 63).
# That net's wires are destroyed and the route runs again, for at most three
# such rounds. The markers go to DRC, the router's log to LOG.
proc route_in_detail {block iterations drc log} {
    for {set round 1} {1} {incr round} {
        if {![catch {tee -file $log [list detailed_route -output_drc $drc \
                -droute_end_iter $iterations -verbose 1]} message]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} \
            "$message\n[exec cat $log]"]
        if {$round > 3 || [llength $pins] == 0} {
            error $message
        }
        foreach {match pin} $pins {
            set net [pin_net $block $pin]
            if {$net eq "NULL"} {
                error "DRT-1231 on $pin, whose net was not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "No access point at $pin: net [$net getName] routed again"
        }
    }
}
