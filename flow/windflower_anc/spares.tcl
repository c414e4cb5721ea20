# Spare cells from the committed plan, fixed on their grid after the chains are stitched

proc spare_plan {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 8} {
            flow_fail "spare plan: cannot read line '$line'"
        }
        lappend rows $fields
    }
    close $file
    return $rows
}

# Group clock muxes by their output net
proc spare_mux_nets {} {
    global scan_group_muxes
    set block [flow_block]
    set nets [dict create]
    set group 0
    foreach names $scan_group_muxes {
        foreach name $names {
            set mux [$block findInst $name]
            if {$mux eq "NULL"} {
                set mux [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$mux eq "NULL"} {
                flow_fail "spare cells: no clock mux $name"
            }
            dict set nets [[[$mux findITerm X] getNet] getName] $group
        }
        incr group
    }
    return $nets
}

# Ungated group clock net of a register: its own clock net, or the one in front of its clock gate
proc spare_group_clock {inst mux_nets} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 2} {incr depth} {
        if {$net eq "NULL"} {
            return NULL
        }
        if {[dict exists $mux_nets [$net getName]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return NULL
}

# Group clock of a spare group: the one that most of the 16 chained registers nearest to the group's centre
# are on. The single nearest register put groups in the empty south-west corner on a lane's tree 350 um away,
# and the two flops of one group on different trees.
proc spare_clock_for {group plan registers mux_nets} {
    set xs {}
    set ys {}
    foreach entry $plan {
        if {[lindex $entry 2] eq $group} {
            lappend xs [flow_dbu [lindex $entry 4]]
            lappend ys [flow_dbu [lindex $entry 5]]
        }
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set by_distance {}
    foreach register $registers {
        lassign $register inst x y
        lappend by_distance [list [expr {hypot($x - $cx, $y - $cy)}] $inst]
    }
    set votes [dict create]
    set first [dict create]
    foreach pair [lrange [lsort -real -index 0 $by_distance] 0 15] {
        set net [spare_group_clock [lindex $pair 1] $mux_nets]
        if {$net eq "NULL"} {
            flow_fail "spare cells: no group clock for [flow_plain_name [lindex $pair 1]]"
        }
        dict incr votes [$net getName]
        if {![dict exists $first [$net getName]]} {
            dict set first [$net getName] $net
        }
    }
    set best {}
    dict for {name count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $name
        }
    }
    return [dict get $first $best]
}

proc spare_insert {plan_path report_path} {
    global scan_cells scan_enable_port
    set block [flow_block]
    set db [ord::get_db]
    set plan [spare_plan $plan_path]
    set mux_nets [spare_mux_nets]
    set scan_enable [$block findNet $scan_enable_port]
    if {$scan_enable eq "NULL"} {
        flow_fail "spare cells: no net $scan_enable_port"
    }

    # Chained registers and their group clocks, for the spare flops' clock
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_cells} {
            lassign [$inst getLocation] x y
            lappend registers [list $inst $x $y]
        }
    }

    # Rows by lower edge
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blockages [$blockage getBBox]
        }
    }

    set created {}
    set held {}
    set group_clocks [dict create]
    set clock_lines {}
    set counts [dict create]
    foreach entry $plan {
        lassign $entry name master_name group region x y orient connections
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            flow_fail "spare cells: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            flow_fail "spare cells: $name exists already"
        }
        set x_dbu [flow_dbu $x]
        set y_dbu [flow_dbu $y]
        set x_max [expr {$x_dbu + [$master getWidth]}]
        set y_max [expr {$y_dbu + [$master getHeight]}]

        # On a row, on its sites and in its orientation, outside the macro halos
        set on_row 0
        if {[dict exists $rows $y_dbu]} {
            foreach row [dict get $rows $y_dbu] {
                lassign $row row_x0 row_x1 row_orient site_width origin
                if {$x_dbu >= $row_x0 && $x_max <= $row_x1 && ($x_dbu - $origin) % $site_width == 0 && $row_orient eq $orient} {
                    set on_row 1
                }
            }
        }
        if {!$on_row} {
            flow_fail "spare cells: $name at ($x, $y) $orient is not on a row's sites in that orientation"
        }
        foreach box $blockages {
            if {$x_dbu < [$box xMax] && [$box xMin] < $x_max && $y_dbu < [$box yMax] && [$box yMin] < $y_max} {
                flow_fail "spare cells: $name at ($x, $y) lies in a macro halo"
            }
        }

        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus FIRM
        lappend created $inst
        dict incr counts "$region $master_name"

        foreach connection [split $connections " "] {
            lassign [split $connection =] pin net_name
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                flow_fail "spare cells: $master_name has no pin $pin"
            }
            switch -- $net_name {
                test_se {
                    set net $scan_enable
                }
                clock {
                    if {![dict exists $group_clocks $group]} {
                        dict set group_clocks $group [spare_clock_for $group $plan $registers $mux_nets]
                    }
                    set net [dict get $group_clocks $group]
                    lappend clock_lines "$name G[dict get $mux_nets [$net getName]] [$net getName]"
                }
                default {
                    set full spare_${group}_$net_name
                    set net [$block findNet $full]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block $full]
                        lappend held $net
                    }
                }
            }
            $iterm connect $net
        }
    }

    # Supplies, then the hold against repair
    # global_connect passes over held cells, so the supplies are connected first. The flops stay free, since a
    # held flop stops the tree builder.
    global_connect
    foreach inst $created {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $held {
        $net setDoNotTouch 1
    }

    set report [open $report_path w]
    puts $report "spare cells: [llength $created] cells in [llength [lsort -unique [lmap e $plan {lindex $e 2}]]] groups, [llength $held] tie nets"
    foreach key [lsort [dict keys $counts]] {
        puts $report [format "  %-8s %-18s %4d" {*}$key [dict get $counts $key]]
    }
    close $report
    set report [open [file join [file dirname $report_path] spare_clocks.txt] w]
    puts $report [join $clock_lines "\n"]
    close $report
    puts "spare cells: [llength $created] cells placed and fixed"
}
