# Antenna rounds after an ECO stage's detailed route (eco.tcl, eco_size.tcl)
#
# Each round puts diodes where the routed wires break the rule and routes again. A diode that the router
# joins only through a higher metal does not protect the layers below it. In the second functional round
# of the ECO on clean-5's routed database (dev10), the router ran a new net (net14423, a repair buffer's
# output to five BIST background registers) 102 um along a macro halo on Metal1, so that lane 2's
# coefficient-bank register read 315 against 200 at Metal2; three rounds put a diode 45 to 70 um above the
# register each, joined through Metal3, and the ratio stayed at 315. A net that still breaks the rule after
# a round that gave it diodes is therefore routed again whole, on a new global route (one load held off it
# while the incremental route starts, as in eco.tcl) without Metal1, with its diodes in place.

proc eco_antenna_nets {report_file} {
    set names {}
    if {[file exists $report_file]} {
        set handle [open $report_file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^Net:\s+(\S+)} $line -> name]} {
                lappend names $name
            }
        }
        close $handle
    }
    return [lsort -unique $names]
}

# Routes the given nets again whole: new global routes, wires destroyed
proc eco_route_nets_again {block names} {
    set held {}
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        lappend nets $net
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength [$net getITerms]] >= 3 && [llength $loads]} {
            set iterm [lindex $loads end]
            $iterm disconnect
            lappend held $iterm $net
        }
    }
    # The global router counts Metal1 as a routing layer, and the macro halos, which hold no cells, leave it
    # all free: clean-5's routed database has 54,574 um of Metal1 wire in them, runs of up to 616 um. For
    # these nets Metal1 gets no capacity. With that, net14423 was routed again with no antenna violation;
    # routed again without it, lane 2's register read 303 against 200.
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set metal1_adjustment [$metal1 getLayerAdjustment]
    set_global_routing_layer_adjustment Metal1 1.0
    global_route -start_incremental
    foreach {iterm net} $held {
        $iterm connect $net
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_global_routing_layer_adjustment Metal1 $metal1_adjustment
    return [llength $nets]
}

# Up to max_rounds rounds; returns {rounds nets_left}. label names the stage in the log.
proc eco_antenna_rounds {block drc_file report_file label {max_rounds 4}} {
    set rounds 0
    set previous {}
    set violating [check_antennas -report_file $report_file]
    while {$violating > 0 && $rounds < $max_rounds} {
        incr rounds
        set names [eco_antenna_nets $report_file]
        if {[llength $names] != $violating} {
            flow_fail "$label: check_antennas counts $violating nets, its report names [llength $names]"
        }
        set again [lmap name $names {expr {$name in $previous ? $name : [continue]}}]
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        check_placement -verbose
        global_connect
        if {[llength $again]} {
            puts "$label: antenna round $rounds routes [eco_route_nets_again $block $again] nets again whole: $again"
        }
        detailed_route -output_drc $drc_file -verbose 1
        set previous $names
        set violating [check_antennas -report_file $report_file]
    }
    return [list $rounds $violating]
}
