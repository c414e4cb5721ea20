source [file join [file dirname [info script]] setup.tcl]

# Metal-only change on a released database: ECO_START to ECO_TO, with the connections of ECO_CHANGE
# built from the spare cells of the plan. No cell is added, removed, moved or resized.

proc eco_fail {message} {
    flow_fail "metal change: $message"
}

# Start
# The change is drawn for one layout, so the stage stops unless the start's DEF has the committed checksum.
flow_load_stage $::env(ECO_START)
set block [flow_block]
set start_def $build_dir/metal_start.def
write_def $start_def
set start_sum [lindex [exec sha256sum $start_def] 0]
set handle [open $::env(ECO_START_SUM)]
set committed_sum [lindex [read $handle] 0]
close $handle
if {$start_sum ne $committed_sum} {
    eco_fail "the start $::env(ECO_START) has DEF checksum $start_sum, the change was drawn on $committed_sum"
}
file delete $start_def
puts "metal change: start $::env(ECO_START), DEF checksum $start_sum as committed"

set ::clock_tree_built 1
flow_read_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare plan and the group clock of each spare flop
set spare_plan [dict create]
set handle [open $flow_dir/spares.csv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
        continue
    }
    lassign [split $line ,] name master group region
    dict set spare_plan $name [list $master $group $region]
}
close $handle

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[flow_plain_name $inst]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    eco_fail "[$net getName] has no driver"
}

proc eco_loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The group clock mux above a clock pin, through the tree's buffers
proc eco_clock_mux {inst} {
    set net [eco_pin_net $inst CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [eco_driver $net]
        set name [flow_plain_name $driver]
        foreach muxes $::scan_group_muxes {
            if {$name in $muxes} {
                return $name
            }
        }
        if {![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
            eco_fail "the clock of [flow_plain_name $inst] reaches $name, not a group clock mux"
        }
        set net [eco_pin_net $driver A]
    }
    eco_fail "the clock of [flow_plain_name $inst] is deeper than 40 buffers"
}

proc eco_scan_group {mux} {
    set group 0
    foreach muxes $::scan_group_muxes {
        if {$mux in $muxes} {
            return G$group
        }
        incr group
    }
    eco_fail "$mux is no group clock mux"
}

# A net to join a new load to: the net itself while it is under the fanout limit, else the copy of its
# signal on another net of the same buffer tree nearest to the point
proc eco_tap {net point} {
    if {[eco_loads $net] < $::max_fanout} {
        return $net
    }
    set root $net
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [eco_driver $root]
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            break
        }
        set root [eco_pin_net $driver A]
    }
    lassign $point x y
    set best ""
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[eco_loads $current] < $::max_fanout} {
            lassign [eco_center [eco_driver $current]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                lappend pending [eco_pin_net $load X]
            }
        }
    }
    if {$best eq ""} {
        eco_fail "every net of the buffer tree of [$net getName] is at the fanout limit of $::max_fanout"
    }
    puts "metal change: [$net getName] is at the fanout limit, its copy [$best getName] is joined"
    return $best
}

# Spares taken, and the nets whose pins change
set used [dict create]
set changed [dict create]
set new_nets [dict create]
set used_lines {}

proc eco_mark {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::changed [$net getName] $net
    }
}

# The nearest free spare of a cell to a point; a flop also needs the clock mux that is given.
proc eco_take {master point {mux ""}} {
    lassign $point x y
    set best ""
    set best_distance 0
    dict for {name entry} $::spare_plan {
        if {[lindex $entry 0] ne $master || [dict exists $::used $name]} {
            continue
        }
        set inst [eco_inst $name]
        if {$mux ne "" && [eco_clock_mux $inst] ne $mux} {
            continue
        }
        lassign [eco_center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_fail "no free spare $master [expr {$mux eq "" ? "" : "on $mux"}]"
    }
    dict set ::used [$best getName] 1
    $best setDoNotTouch 0
    return $best
}

# Moves a pin onto a net, releasing the tie net that it leaves
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[flow_plain_name $inst] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        eco_mark $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_mark $net
}

proc eco_output_net {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        eco_fail "cannot create net $name"
    }
    dict set ::new_nets $name 1
    eco_connect $inst $pin $net
    return $net
}

proc eco_record {inst use} {
    set name [$inst getName]
    lassign [dict get $::spare_plan $name] master group region
    lassign [$inst getLocation] x y
    lappend ::used_lines [format "%s %s %s %s %.2f %.2f %s" $name $master $group $region \
        [flow_um [expr {$x - [[$::block getDieArea] xMin]}]] [flow_um [expr {$y - [[$::block getDieArea] yMin]}]] $use]
}

# A spare gate: inputs as given (pin net ...), output on a new net of the given name, near a point
proc eco_gate {master point inputs output_pin output_name use} {
    set inst [eco_take $master $point]
    dict for {pin net} $inputs {
        if {![dict exists $::new_nets [$net getName]]} {
            set net [eco_tap $net [eco_center $inst]]
        }
        eco_connect $inst $pin $net
    }
    eco_record $inst $use
    return [eco_output_net $inst $output_pin $output_name]
}

# A spare flop on the clock mux and reset of a reference register of the same module, near a point.
# Its D pin is connected later, and its scan pins by eco_scan_splice.
proc eco_flop {reference point output_name use} {
    set mux [eco_clock_mux $reference]
    set inst [eco_take sg13g2_sdfrbpq_1 $point $mux]
    set reset [eco_tap [eco_pin_net $reference RESET_B] [eco_center $inst]]
    eco_connect $inst RESET_B $reset
    eco_record $inst "$use (clock $mux, reset [$reset getName])"
    return [list $inst [eco_output_net $inst Q $output_name]]
}

# Scan chains of the start
set chains {}
set handle [open $::env(ECO_CHAINS)]
set chain_header [gets $handle]
set chain -1
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length ports]} {
        lappend chains [list $ports {}]
    } elseif {[regexp {^  (\S+) (.*)$} $line -> kind rest]} {
        lset chains $chain 1 [concat [lindex $chains $chain 1] [list [list $kind $rest]]]
    } elseif {$line ne ""} {
        eco_fail "cannot read line '$line' of $::env(ECO_CHAINS)"
    }
}
close $handle

# A spare flop goes into a chain just ahead of a flop of its own shift group whose scan input comes from
# another flop of that group, so it shifts on its group's phase with no lockup latch. The nearest such flop
# on the same clock net is taken, so that the new scan hop has no skew; then the nearest of the group.
proc eco_scan_splice {inst} {
    set group [eco_scan_group [eco_clock_mux $inst]]
    set clock [eco_pin_net $inst CLK]
    lassign [eco_center $inst] x y
    set best ""
    for {set chain 0} {$chain < [llength $::chains]} {incr chain} {
        set elements [lindex $::chains $chain 1]
        for {set index 1} {$index < [llength $elements]} {incr index} {
            lassign [lindex $elements [expr {$index - 1}]] previous_kind previous_name
            lassign [lindex $elements $index] kind name
            if {$kind ne $group || $previous_kind ne $group} {
                continue
            }
            set next [eco_inst $name]
            lassign [eco_center $next] next_x next_y
            set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
            set other_clock [expr {[eco_pin_net $next CLK] ne $clock}]
            set key [list $other_clock $distance]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best [list $chain $index $next]
                set best_key $key
            }
        }
    }
    if {$best eq ""} {
        eco_fail "no chain has two flops of $group in a row"
    }
    lassign $best chain index next
    set scan_net [eco_pin_net $next SCD]
    eco_connect $inst SCD $scan_net
    eco_connect $next SCD [eco_pin_net $inst Q]
    set elements [lindex $::chains $chain 1]
    lset ::chains $chain 1 [linsert $elements $index [list $group [$inst getName]]]
    puts [format "metal change: %s joins chain %d ahead of %s (%s, %s clock net, %.1f um apart)" [$inst getName] \
        $chain [flow_plain_name $next] $group [expr {[lindex $best_key 0] ? "another" : "the same"}] \
        [flow_um [lindex $best_key 1]]]
}

# Connections
# The change is a list of the spares' connections, found by query on the start's netlist. Every pin
# changed below is moved after the incremental route has started, which then reroutes those nets.
global_route -start_incremental
source $::env(ECO_CHANGE)

# Wires of the changed nets go, and only those nets are routed again.
set rerouted 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "metal change: [llength $used_lines] spares used, [dict size $new_nets] new nets, $rerouted nets to route"
global_route -end_incremental
set drc_file $build_dir/metal_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# Antennas
# A rerouted net that breaks the rule takes a free diode of the nearest group, and is routed again.
proc eco_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
    return $count
}

set antenna_report $build_dir/metal_antennas.txt
for {set round 1} {$round <= 3} {incr round} {
    set violating [check_antennas -report_file $antenna_report]
    if {$violating == 0} {
        break
    }
    set handle [open $antenna_report]
    set names [lsort -unique [regexp -all -inline -line {^Net:\s+\S+} [read $handle]]]
    close $handle
    global_route -start_incremental
    foreach entry $names {
        set net [$block findNet [lindex $entry 1]]
        set gate [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set diode [eco_take sg13g2_antennanp [eco_center $gate]]
        eco_connect $diode A $net
        eco_record $diode "diode on [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
}
set markers [eco_markers $drc_file]
set violating [check_antennas -report_file $antenna_report]
puts "metal change: $markers routing markers, $violating antenna nets"
if {$markers > 0 || $violating > 0} {
    eco_fail "$markers routing markers and $violating antenna nets left"
}

# Spares held again, and the tie nets that they leave
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Chain list and spare use of the change
set handle [open $build_dir/scan_chains.txt w]
set counts [dict create]
set flops 0
foreach entry $chains {
    foreach element [lindex $entry 1] {
        if {[lindex $element 0] ne "lockup"} {
            dict incr counts [lindex $element 0]
            incr flops
        }
    }
}
puts $handle "# chains [llength $chains], scan flops $flops, groups [lmap group [lsort [dict keys $counts]] {dict get $counts $group}]"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] ports elements
    set length [llength [lmap element $elements {expr {[lindex $element 0] eq "lockup" ? [continue] : 1}}]]
    puts $handle "chain $chain length $length $ports"
    foreach element $elements {
        puts $handle "  [join $element { }]"
    }
}
close $handle
# Nets routed again, diodes' nets among them
set handle [open $build_dir/metal_nets.txt w]
puts $handle [join [lsort [lmap name [dict keys $changed] {string map {\\ {}} $name}]] \n]
close $handle
set handle [open $build_dir/spares_used.txt w]
puts $handle "# instance master group region x y use"
puts $handle [join $used_lines \n]
close $handle
puts [join $used_lines \n]

flow_write_stage [file rootname [file tail $::env(ECO_TO)]]
