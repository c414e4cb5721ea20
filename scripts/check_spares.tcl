# Spare cells of a database against the plan in the flow's settings

set root [file dirname [file dirname [file normalize [info script]]]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb [env_or SPARES_ODB build/windflower_anc/final.odb]
set plan_file [env_or SPARES_PLAN $root/flow/windflower_anc/spares.csv]
set setup_file [env_or SPARES_SETUP $root/flow/windflower_anc/setup.tcl]
set clocks_file [env_or SPARES_CLOCKS [file join [file dirname $odb] spare_clocks.txt]]
set report_file [env_or SPARES_REPORT [file rootname $odb]_spares.txt]
set table_file [env_or SPARES_TABLE [file join [file dirname $report_file] spare_table.csv]]
set used_file [env_or SPARES_USED ""]
set tie_load_limit 8
set sample_step 2.0

# Report and verdict
set lines {}
set faults [dict create]

proc note {text} {
    lappend ::lines $text
}

proc fault {kind detail} {
    dict lappend ::faults $kind $detail
}

proc finish {} {
    if {[dict size $::faults]} {
        note ""
        note "faults:"
        dict for {kind details} $::faults {
            foreach detail [lrange $details 0 19] {
                note "  $kind: $detail"
            }
            if {[llength $details] > 20} {
                note "  $kind: [expr {[llength $details] - 20}] more"
            }
        }
        set reasons [lmap {kind details} $::faults {format "%s (%d)" $kind [llength $details]}]
        set verdict "SPARES FAIL: [join $reasons {, }]"
    } else {
        set verdict "SPARES PASS: [llength $::plan] spares as planned in $::odb"
        if {[dict size $::used]} {
            append verdict ", [dict size $::used] of them used as $::used_file lists"
        }
    }
    note $verdict
    file mkdir [file dirname $::report_file]
    set file [open $::report_file w]
    puts $file [join $::lines \n]
    close $file
    puts [join $::lines \n]
    exit [expr {[dict size $::faults] ? 1 : 0}]
}

proc stop {detail} {
    fault "cannot check" $detail
    finish
}

# Plan
set plan {}
if {![file exists $plan_file]} {
    stop "no plan $plan_file"
}
set file [open $plan_file]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
        continue
    }
    set fields [split $line ,]
    lassign $fields name master group region x y orient connections
    set pins [dict create]
    foreach connection [split $connections " "] {
        if {![regexp {^(\w+)=(\w+)$} $connection -> pin net]} {
            set pins {}
            break
        }
        dict set pins $pin $net
    }
    if {[llength $fields] != 8 || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni {R0 MX MY R180} || ![dict size $pins]} {
        stop "cannot read plan line '$line'"
    }
    lappend plan [list $name $master $group $region $x $y $orient $pins]
}
close $file
if {![llength $plan]} {
    stop "the plan $plan_file lists no spares"
}
note "database $odb"
note "plan $plan_file"
note "spare flop clocks $clocks_file"

# Spares that a metal-only change has used, with their use; their pins are the change's, not the plan's
set used [dict create]
if {$used_file ne ""} {
    if {![file exists $used_file]} {
        stop "no list of used spares $used_file"
    }
    set file [open $used_file]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {![regexp {^(spare_\S+) (\S+) (\S+) (\S+) \S+ \S+ (.+)$} $line -> name master group region use]} {
            stop "cannot read line '$line' of $used_file"
        }
        dict set used $name [list $master $group $region $use]
    }
    close $file
    if {![dict size $used]} {
        stop "$used_file lists no spares"
    }
    note "used spares $used_file"
}

# Settings of the flow
# setup.tcl reads the flow's environment, so only the few settings needed here are evaluated, each alone.
set settings [interp create -safe]

proc setting {name} {
    set file [open $::setup_file]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp "^set $name\\s" $command]} {
            return [interp eval $::settings $command]
        }
        set command ""
    }
    stop "no setting $name in $::setup_file"
}

if {![file exists $setup_file]} {
    stop "no settings $setup_file"
}
set scan_group_muxes [setting scan_group_muxes]
set scan_enable_port [setting scan_enable_port]

# Database
if {![file exists $odb]} {
    stop "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb holds no block"
}
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

set dbu_per_um [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {$dbu / double($::dbu_per_um)}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Group clock muxes, and the trunk buffers that the tree stage hangs under them
set mux_group [dict create]
set group 0
foreach names $scan_group_muxes {
    foreach name $names {
        if {[find_inst $name] eq "NULL"} {
            stop "no group clock mux $name"
        }
        dict set mux_group $name $group
    }
    incr group
}
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clk_mux_drive_* [$inst getName]]} {
        set tree_built 1
        break
    }
}

# Source of a net through buffers (and clock gates, where allowed): a list of the port or mux reached,
# the group of a mux, and the instances passed on the way up.
proc source_of {net {gates 0}} {
    set passed {}
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return [list open "" $passed]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $passed]
            }
        }
        set output [driver $net]
        if {$output eq "NULL"} {
            return [list undriven [plain [$net getName]] $passed]
        }
        set inst [$output getInst]
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $::mux_group $name]} {
            return [list mux [dict get $::mux_group $name] $passed]
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$gates && [regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell "$name ($master)" $passed]
        }
        lappend passed $inst
    }
    return [list loop [plain [$net getName]] $passed]
}

# Plan by instance, and the group clock that the flow recorded for each spare flop
set planned [dict create]
foreach entry $plan {
    dict set planned [lindex $entry 0] $entry
}
set recorded [dict create]
if {[file exists $clocks_file]} {
    set file [open $clocks_file]
    foreach line [split [read $file] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) G(\d+) \S+$} $line -> name group]} {
            stop "cannot read line '$line' of $clocks_file"
        }
        dict set recorded $name $group
    }
    close $file
} else {
    fault "cannot check" "no record of the spare flops' clocks $clocks_file"
}

# Spares one by one
set found [dict create]
set tie_nets [dict create]
set clock_groups [dict create]
foreach entry $plan {
    lassign $entry name master_name group region x y orient pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault missing $name
        continue
    }
    dict set found $name $inst
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        fault "wrong cell" "$name is [$master getName], planned $master_name"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {round($x * $dbu_per_um) != $inst_x - $die_x || round($y * $dbu_per_um) != $inst_y - $die_y} {
        fault moved [format "%s at (%.3f, %.3f), planned (%.2f, %.2f)" $name [um [expr {$inst_x - $die_x}]] \
            [um [expr {$inst_y - $die_y}]] $x $y]
    }
    if {[$inst getOrient] ne $orient} {
        fault "wrong orientation" "$name [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fault "not fixed" "$name [$inst getPlacementStatus]"
    }
    set is_flop [dict exists $pins CLK]
    if {!$is_flop && ![$inst isDoNotTouch]} {
        fault "gate not held" $name
    }
    if {[dict exists $used $name]} {
        lassign [dict get $used $name] used_master used_group used_region
        if {$used_master ne $master_name || $used_group ne $group || $used_region ne $region} {
            fault "used spare" "$name is listed as $used_master of $used_group $used_region, planned $master_name of $group $region"
        }
        set output_net ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set output_net [$iterm getNet]
            }
        }
        if {$output_net eq "" && ![string match sg13g2_antenna* $master_name]} {
            fault "used spare" "$name drives nothing"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [string match "spare_${group}_*" [$net getName]]
                && [[$iterm getMTerm] getName] ni {CLK SCE}} {
                fault "used spare" "$name/[[$iterm getMTerm] getName] is still on its tie net [plain [$net getName]]"
            }
        }
    }
    foreach pin [dict keys $pins] {
        if {[$inst findITerm $pin] eq "NULL"} {
            fault "no such pin" "$name ([$master getName]) has no pin $pin"
        }
    }

    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$mterm getName]
        if {[dict exists $used $name] && $pin ni {CLK SCE}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "(open)" : [plain [$net getName]]}]
        if {![dict exists $pins $pin]} {
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} {
                    fault "output connected" "$name/$pin on $net_name"
                }
            } else {
                fault "input not in plan" "$name/$pin on $net_name"
            }
            continue
        }
        set want [dict get $pins $pin]
        switch -- $want {
            test_se {
                lassign [source_of $net] kind source
                if {$kind ne "port" || $source ne $scan_enable_port} {
                    fault "scan enable" "$name/$pin on $net_name comes from $kind $source, not port $scan_enable_port"
                }
            }
            clock {
                lassign [source_of $net] kind source passed
                if {$kind ne "mux"} {
                    fault "clock" "$name/$pin on $net_name comes from $kind $source, not a group clock mux"
                    continue
                }
                dict incr clock_groups G$source
                set top [expr {[llength $passed] ? [[lindex $passed end] getName] : ""}]
                if {$tree_built && ![string match clk_mux_drive_* $top]} {
                    fault "clock" "$name/$pin on $net_name reaches the G$source mux without its trunk buffer"
                }
                if {![dict exists $recorded $name]} {
                    if {[file exists $clocks_file]} {
                        fault "clock group" "$name has no line in $clocks_file"
                    }
                } elseif {[dict get $recorded $name] != $source} {
                    fault "clock group" "$name on G$source, recorded on G[dict get $recorded $name]"
                }
            }
            default {
                set planned_net spare_${group}_$want
                dict set tie_nets $planned_net $group
                if {$net_name ne $planned_net} {
                    fault "tie" "$name/$pin on $net_name, planned $planned_net"
                }
            }
        }
    }
}

# Spares that the plan does not name
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        fault "not in plan" "[$inst getName] ([[$inst getMaster] getName])"
    }
}

# Tie nets
dict for {net_name group} $tie_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fault "tie" "no net $net_name"
        continue
    }
    if {![$net isDoNotTouch]} {
        fault "tie net not held" $net_name
    }
    if {[llength [$net getBTerms]]} {
        fault "tie" "$net_name reaches a port"
    }
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            incr drivers
            continue
        }
        incr loads
        if {![dict exists $planned [$load getName]] || [lindex [dict get $planned [$load getName]] 2] ne $group} {
            fault "tie load" "$net_name drives [plain [$load getName]]/[[$iterm getMTerm] getName]"
        }
    }
    if {$drivers != 1} {
        fault "tie" "$net_name has $drivers drivers"
    }
    if {$loads > $tie_load_limit} {
        fault "tie fanout" "$net_name drives $loads loads, limit $tie_load_limit"
    }
}

# Counts by master and region
set regions [lsort -unique [lmap entry $plan {lindex $entry 3}]]
set counts [dict create]
set spare_area 0.0
foreach entry $plan {
    set name [lindex $entry 0]
    if {![dict exists $found $name]} {
        continue
    }
    set master [[dict get $found $name] getMaster]
    dict incr counts "[$master getName] [lindex $entry 3]"
    dict incr counts "[$master getName] total"
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
note ""
set group_count [llength [lsort -unique [lmap entry $plan {lindex $entry 2}]]]
note "spares found [dict size $found] of [llength $plan] planned, in $group_count groups"
note [format "%-18s %s %7s" master [join [lmap region $regions {format %7s $region}]] total]
foreach master [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set row [format %-18s $master]
    foreach column [concat $regions total] {
        set count [expr {[dict exists $counts "$master $column"] ? [dict get $counts "$master $column"] : 0}]
        append row [format " %7d" $count]
    }
    note $row
}
if {[dict size $clock_groups]} {
    set groups [lmap group [lsort [dict keys $clock_groups]] {format "%s %d" $group [dict get $clock_groups $group]}]
    note "spare flops by clock group: [join $groups {, }]"
}
if {[dict size $used]} {
    note ""
    note "used spares and their use"
    dict for {name entry} $used {
        lassign $entry master group region use
        note [format "  %-22s %-18s %s %-6s %s" $name $master $group $region $use]
    }
    set used_counts [dict create]
    dict for {name entry} $used {
        lassign $entry master group region
        dict incr used_counts "$master $region"
        dict incr used_counts "$master total"
    }
    note "spares left by master and region"
    note [format "%-18s %s %7s" master [join [lmap region $regions {format %7s $region}]] total]
    foreach master [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
        set row [format %-18s $master]
        foreach column [concat $regions total] {
            set count [expr {[dict exists $counts "$master $column"] ? [dict get $counts "$master $column"] : 0}]
            if {[dict exists $used_counts "$master $column"]} {
                set count [expr {$count - [dict get $used_counts "$master $column"]}]
            }
            append row [format " %7d" $count]
        }
        note $row
    }
}

# Share of the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
note ""
note [format "spare area %.0f um2, %.2f%% of the standard-cell area of %.0f um2\
    (every cell but the macros and the sg13g2_fill_* fillers, spares included)" \
    $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]

# Group centres
set centres [dict create]
foreach entry $plan {
    lassign $entry name master group
    if {[dict exists $found $name]} {
        set box [[dict get $found $name] getBBox]
        dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set centre_list {}
dict for {group points} $centres {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend centre_list [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Largest distance from a site to the nearest group centre
# Rows are sampled at both edges, at both ends and at whole sites no more than the sample step apart.
# A point whose distance to the previous nearest centre is within the largest so far cannot raise it,
# so the full search runs only on the few that are not. Row segments no wider than the macro channel
# lie in the channels between macros, and the largest distance off them is given as well.
set macro_channel [setting macro_channel]
set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_boxes [$blockage getBBox]
    }
}

proc touching {row boxes} {
    lmap box $boxes {
        if {[$box xMax] < [$row xMin] || [$box xMin] > [$row xMax] || [$box yMax] < [$row yMin]
            || [$box yMin] > [$row yMax]} {
            continue
        }
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set worst [dict create all {0.0 {}} open {0.0 {}}]
set nearest 0
set points 0
set channel_points 0
foreach row [expr {[llength $centre_list] ? [$block getRows] : {}}] {
    set box [$row getBBox]
    set hard [touching $box $hard_boxes]
    set kinds {all open}
    if {[$box dx] <= $macro_channel * $dbu_per_um} {
        set kinds all
    }
    set site_width [[$row getSite] getWidth]
    set step [expr {$site_width * max(1, int($sample_step * $dbu_per_um / $site_width))}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend xs $x
    }
    lappend xs [$box xMax]
    foreach y [list [$box yMin] [$box yMax]] {
        foreach x $xs {
            if {[inside $x $y $hard]} {
                continue
            }
            incr points
            if {$kinds eq "all"} {
                incr channel_points
            }
            set bound [lindex [dict get $worst [lindex $kinds end]] 0]
            lassign [lindex $centre_list $nearest] group centre_x centre_y
            if {hypot($x - $centre_x, $y - $centre_y) <= $bound} {
                continue
            }
            set least {}
            set index 0
            foreach centre $centre_list {
                lassign $centre group centre_x centre_y
                set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
                if {$least eq "" || $distance < $least} {
                    set least $distance
                    set nearest $index
                }
                incr index
            }
            foreach kind $kinds {
                if {$least > [lindex [dict get $worst $kind] 0]} {
                    dict set worst $kind [list $least [list $x $y [lindex $centre_list $nearest 0]]]
                }
            }
        }
    }
}
if {![llength $centre_list] || !$points} {
    fault "cannot check" "no group centres or no row sites to measure from"
} else {
    note [format "sites sampled %d on %d rows, every %.2f um or less along a row, at both row edges,\
        %d of them on channel rows, none under a hard blockage" \
        $points [llength [$block getRows]] $sample_step $channel_points]
    foreach {kind label} {all "every site" open "sites off the channel rows"} {
        lassign [dict get $worst $kind] distance at
        lassign $at x y group
        if {$at eq ""} {
            continue
        }
        note [format "largest distance to the nearest group centre, %s: %.1f um, at (%.1f, %.1f) to %s" \
            $label [um $distance] [um [expr {$x - $die_x}]] [um [expr {$y - $die_y}]] $group]
    }
}

# Spare table for the hand-off
# After a metal-only change a last column gives each spare's use, or free.
set lines_csv [list "instance,master,group,x_um,y_um,orient[expr {[dict size $used] ? ",use" : ""}]"]
foreach entry $plan {
    lassign $entry name master group
    if {![dict exists $found $name]} {
        continue
    }
    set inst [dict get $found $name]
    lassign [$inst getLocation] x y
    set line [format "%s,%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $group \
        [um [expr {$x - $die_x}]] [um [expr {$y - $die_y}]] [$inst getOrient]]
    if {[dict size $used]} {
        append line ,[expr {[dict exists $used $name] ? "\"[lindex [dict get $used $name] 3]\"" : "free"}]
    }
    lappend lines_csv $line
}
file mkdir [file dirname $table_file]
set file [open $table_file w]
puts $file [join $lines_csv \n]
close $file
note "spare table $table_file, [expr {[llength $lines_csv] - 1}] rows"

finish
