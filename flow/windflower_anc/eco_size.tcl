source [file join [file dirname [info script]] setup.tcl]

# Electrical sizing on the routed database, after the ECO rounds, in one mode (ECO_MODE): from ECO_FROM to
# ECO_TO, on the parasitics that eco_extract.tcl wrote from ECO_FROM for each corner. The capture mode has its
# own session, since the timer leaves nets that the functional mode holds constant unchecked: on route-3 a
# scan-enable buffer (sg13g2_buf_1) drove 341 fF in capture mode only.
#
# The rounds' repair_design buffers a net on its own Steiner estimate. Nets that detour around the macro
# rows read far shorter there than routed, so it left them alone: after two functional rounds of route-3,
# the extraction still held 17 slew and 2 capacitance misses at the slow corner, the worst lane 2's
# reference-bank write word (2.72 ns against 2.51 ns), lane's rd_addr_q inputs behind antenna diodes, and
# new sg13g2_buf_1 fanout buffers at up to 0.42 pF. Here the driver of each net with a slew or capacitance
# miss is given the next drive strength of its own function, and the timer judges the same routed wires
# again, up to four passes. Only resized cells move, and only their nets are routed again.
flow_load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
flow_read_sdc $mode
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco_route_$corner.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [flow_block]
set size_buffer sg13g2_buf_8
# A failing setup path's last net that spans this far gets a buffer after a driver with no larger drive
set setup_buffer_span 80.0
set split_buffer sg13g2_buf_2

# Pins over the slew or capacitance limit at the slow corner, by the timer's report
proc size_violators {} {
    global build_dir
    set file $build_dir/eco_size_${::mode}_violators.rpt
    report_check_types -max_slew -max_capacitance -violators -corner slow > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}

# The database's instance for a timer's instance name, whose brackets the netlist escaped
proc size_find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# The next drive strength of the same function that repair may use, or nothing
proc size_next_master {master} {
    global dont_use_cells
    if {![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family drive]} {
        return ""
    }
    set db [ord::get_db]
    set best ""
    set best_drive 1000
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other] && $other > $drive && $other < $best_drive &&
                $name ni $dont_use_cells} {
                set best $candidate
                set best_drive $other
            }
        }
    }
    return $best
}

remove_fillers
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
set report [open $build_dir/eco_size_$mode.txt w]

# Setup by sizing and pin swaps on the extracted wires. The rounds judged the nets that they had just
# buffered without parasitics, so those buffers come out too weak: on the clean build's last round a
# sg13g2_buf_1 of lane_clear's tree drove 12 loads at 1.4 ns of slew, and this pass took setup from
# -1.159 to -0.543 ns. The hold cells keep their size, as in the rounds.
if {$mode in {func bist}} {
    puts $report [format "setup WNS before sizing: %.3f ns" [sta::worst_negative_slack -corner slow -max]]
    set hold_cells [get_cells -quiet hold*]
    if {[llength $hold_cells]} {
        set_dont_touch $hold_cells
    }
    repair_timing -setup -setup_margin $setup_margin -max_iterations 1000 -skip_buffer_removal -skip_buffering
    if {[llength $hold_cells]} {
        unset_dont_touch $hold_cells
    }
    puts $report [format "setup WNS after sizing: %.3f ns" [sta::worst_negative_slack -corner slow -max]]
}

set unsized [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
    set violators [size_violators]
    puts $report "pass $pass: [llength $violators] pins over slew or capacitance at the slow corner"
    if {[llength $violators] == 0} {
        break
    }
    set resized_now [dict create]
    foreach name $violators {
        set slash [string last / $name]
        set inst [size_find_inst $block [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            flow_fail "no instance for the pin $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            dict set unsized $name "no driver"
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {[dict exists $resized_now [$driver getName]]} {
            continue
        }
        set next [size_next_master [$driver getMaster]]
        if {$next eq ""} {
            dict set unsized $name "[[$driver getMaster] getName] has no larger drive"
            continue
        }
        puts $report "  $name: [$driver getName] [[$driver getMaster] getName] to [$next getName]"
        replace_cell [get_cells [string map {\\ {}} [$driver getName]]] [$next getName]
        dict set resized_now [$driver getName] 1
    }
    if {[dict size $resized_now] == 0} {
        break
    }
}
# A driver with no larger drive gets a buffer at its output that drives the whole net: on route-3 two
# sg13g2_nor2b_2 cells drove lane 2's reference-bank write word across the macro rows.
set buffered 0
# A name that no cell of the database has yet, so that a stage run again on its own output cannot clash
proc size_new_name {prefix} {
    set index 0
    while {[[flow_block] findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

proc size_buffer_after {net} {
    global block size_buffer mode buffered report
    set output [$net getFirstOutput]
    set driver [$output getInst]
    lassign [$output getAvgXY] ok x y
    set name [size_new_name eco_size_${mode}_buffer]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size_buffer] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    incr buffered
    return "$size_buffer [$buffer getName] after [$driver getName] [[$driver getMaster] getName]"
}

proc size_pin_net {block name} {
    set slash [string last / $name]
    set inst [size_find_inst $block [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return "NULL"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

proc size_unbufferable {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        return 1
    }
    set driver [[$net getFirstOutput] getInst]
    return [expr {[size_next_master [$driver getMaster]] ne "" || [[$driver getMaster] isBlock]}]
}

set left [size_violators]
foreach name $left {
    set net [size_pin_net $block $name]
    if {[size_unbufferable $net]} {
        continue
    }
    puts $report "  $name: [size_buffer_after $net]"
}

# The same for the last net of a setup path under the margin that runs far from a driver with no larger
# drive: on the clean build a sg13g2_xnor2_1 of the lane sum drove 60 fF to its register, 0.76 ns and 0.79 ns of
# slew. Paths within the margin count too: there lane 0's product_s6[38] passed here and failed sign-off by
# 0.138 ns, its last sg13g2_xor2_1 driving 73 fF at 0.96 ns of slew. On paths within setup_buffer_window,
# earlier nets count too where their driver's slew is over setup_buffer_slew: on clean-3 the coefficient
# readback word (rb_data) failed sign-off by 0.094 ns behind two sg13g2_o21ai_1 cells that drove 104 and
# 135 fF alone, at 1.1 and 2.0 ns of slew. The window is wide because this extraction had read that path
# 0.19 ns or more faster than sign-off did.
set setup_buffer_slew 0.5
set setup_buffer_window 0.5
if {$mode in {func bist}} {
    set file $build_dir/eco_size_${mode}_setup.rpt
    report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
        -slack_max $setup_buffer_window -format end > $file
    set handle [open $file]
    set endpoints {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin slack]} {
            lappend endpoints [list $pin $slack]
        }
    }
    close $handle
    set done [dict create]
    foreach endpoint $endpoints {
        lassign $endpoint name slack
        # An endpoint without a slash is an output port (smp_spk_data[15] on the run eco-swap)
        if {[string first / $name] < 0} {
            set end_object [get_ports $name]
        } else {
            set end_object [get_pins $name]
        }
        set path [lindex [find_timing_paths -to $end_object -path_delay max -corner slow] 0]
        set nets {}
        if {$path ne ""} {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $setup_buffer_slew} {
                    lappend nets [list [size_pin_net $block [get_full_name $pin]] [get_full_name $pin]]
                }
            }
        }
        if {$slack < $setup_margin} {
            lappend nets [list [size_pin_net $block $name] $name]
        }
        foreach item $nets {
            lassign $item net pin_name
            if {[size_unbufferable $net] || [dict exists $done [$net getName]]} {
                continue
            }
            dict set done [$net getName] 1
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] ok x y
                lappend xs $x
                lappend ys $y
            }
            set span [flow_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            if {$span < $setup_buffer_span} {
                continue
            }
            puts $report [format "  %s: setup, %.0f um, %s" $pin_name $span [size_buffer_after $net]]
        }
    }
}
dict for {name reason} $unsized {
    puts $report "  not resized: $name ($reason)"
}
# Nets over the fanout limit: route-3 left two logic nets with nine loads each (_57288_/Y, _65727_/Y), which
# the rounds' repair_design passed over, and the clean build one with 32. The loads with the least setup
# slack stay on the net, as many as leave room for the buffers, and the rest go behind buffers in groups
# of at most the limit less one, each buffer at its group's centre, grouped by position. Antenna diodes are
# not counted, as sign-off does not count them.
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set split_now 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $max_fanout} {
            continue
        }
        set ranked {}
        foreach iterm $loads {
            set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set slack 1e9
            if {[llength $pin]} {
                set value [get_property $pin slack_max]
                if {[string is double -strict $value]} {
                    set slack $value
                }
            }
            lappend ranked [list $slack $iterm]
        }
        set group_size [expr {$max_fanout - 1}]
        set groups [expr {min($max_fanout, int(ceil(([llength $loads] - $max_fanout) / double($group_size))))}]
        set keep [expr {max(0, $max_fanout - $groups)}]
        set moving [lrange [lsort -real -increasing -index 0 $ranked] $keep end]
        set placed {}
        foreach item $moving {
            lassign [[lindex $item 1] getAvgXY] ok x y
            lappend placed [list $x $y [lindex $item 1]]
        }
        set placed [lsort -integer -index 0 $placed]
        set per_group [expr {int(ceil([llength $placed] / double($groups)))}]
        set made 0
        for {set first 0} {$first < [llength $placed]} {incr first $per_group} {
            set group [lrange $placed $first [expr {$first + $per_group - 1}]]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 0]}]
                set sum_y [expr {$sum_y + [lindex $item 1]}]
            }
            set name [size_new_name eco_size_${mode}_split]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] $name]
            set inner [odb::dbNet_create $block ${name}_net]
            $buffer setLocation [expr {round($sum_x / double([llength $group]))}] [expr {round($sum_y / double([llength $group]))}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $inner
            }
            incr split
            incr split_now
            incr made
        }
        puts $report "  [$net getName]: [llength $loads] loads, [llength $moving] behind $made buffers"
    }
    if {$split_now == 0} {
        break
    }
}
puts $report "$split split buffers on the nets over the fanout limit"

# Stronger drivers are faster: hold in this mode is repaired again where they took it below the margin.
# That repair can split a macro pin register's tree again, so the bypass fold follows it, as in the rounds.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
flow_fold_at_pins

# Hold cells on a BIST data branch go ahead of the branch's fan-out buffer. A background bit's tree ends in
# fan-out buffers, one branch of which the fold gives to scan, and the rest are left to BIST. Hold repair puts
# its delay cells on the branch that misses, after the buffer: on the clean build clean-1 two reference-bank
# data pins of lane 0 (B_BIST_DIN[14], [15]) hung on a sg13g2_dlygate4sd3_1 of their own, which no fold reaches
# and no fan-out buffer drives. Here the chain of single-load delay cells that drives only BIST data pins
# (and their antenna diodes) moves in front of the buffer that drove it, so that the buffer drives those pins
# and the delay holds for every branch of that buffer. A chain whose driver is no buffer stays and is listed.
set hoist_nets [dict create]
proc size_is_delay {inst} {
    return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}
proc size_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc size_hoist_bist_data_hold {} {
    global block report hoist_nets
    set moved 0
    set left 0
    foreach inst [$block getInsts] {
        if {![size_is_delay $inst]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [size_loads $net]
        set data 0
        set other 0
        foreach iterm $loads {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [string match {[AB]_BIST_DIN*} [[$iterm getMTerm] getName]]} {
                incr data
            } elseif {![string match sg13g2_antenna* [$master getName]]} {
                incr other
            }
        }
        if {$data == 0 || $other > 0} {
            continue
        }
        # The chain: single-load delay cells up to the first other driver
        set chain [list $inst]
        set top $inst
        while {1} {
            set in_net [[$top findITerm A] getNet]
            set output [$in_net getFirstOutput]
            if {$output eq "NULL"} {
                break
            }
            set driver [$output getInst]
            if {[size_is_delay $driver] && [llength [size_loads $in_net]] == 1} {
                set top $driver
                lappend chain $top
                continue
            }
            break
        }
        set in_net [[$top findITerm A] getNet]
        set output [$in_net getFirstOutput]
        set pins [llength $loads]
        if {$output eq "NULL" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
            puts $report "  BIST data hold chain left in place: [$net getName], $pins pins, driven through\
                [llength $chain] delay cells by [expr {$output eq "NULL" ? "nothing" : [[[$output getInst] getMaster] getName]}]"
            incr left
            continue
        }
        set buffer [$output getInst]
        set up_net [[$buffer findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in_net
        }
        [$top findITerm A] disconnect
        [$top findITerm A] connect $up_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        lassign [$buffer getLocation] x y
        foreach cell $chain {
            $cell setPlacementStatus PLACED
            $cell setLocation $x $y
        }
        foreach changed [list $net $in_net $up_net] {
            dict set hoist_nets [$changed getName] $changed
        }
        puts $report "  BIST data hold chain of [llength $chain] delay cells moved ahead of [$buffer getName]:\
            [$in_net getName] now drives $pins more pins"
        incr moved
    }
    puts $report "$moved BIST data hold chains moved ahead of their fan-out buffer, $left left in place"
}
size_hoist_bist_data_hold
puts $report [format "$mode hold WNS after sizing: %.3f ns at the fast corner, %.3f ns at the slow corner" \
    [sta::worst_negative_slack -corner fast -min] [sta::worst_negative_slack -corner slow -min]]
puts $report "$buffered buffers put in after the drivers with no larger drive"
close $report

# Resized cells may move; the rest stay. Nets that the fold gave or took loads are routed again too.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
dict for {name net} $hoist_nets {
    dict set touched $name $net
}
foreach inst $unchanged {
    set name [$inst getName]
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_size: [dict size $touched] nets to route again"

# As in the rounds (eco.tcl): the trunk-rule clock nets are routed again whole, then antennas.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_file $build_dir/eco_size_${mode}_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
source [file join [file dirname [info script]] eco_antennas.tcl]
lassign [eco_antenna_rounds $block $drc_file $build_dir/eco_size_${mode}_antennas.txt eco_size] antenna_rounds antenna_nets
set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}
puts "eco_size: $markers routing markers, $antenna_rounds antenna rounds, $antenna_nets antenna nets left"
if {$markers > 0 || $antenna_nets > 0} {
    flow_fail "sizing leaves $markers routing markers and $antenna_nets antenna nets"
}
filler_placement $fill_cells
check_placement -verbose
global_connect
flow_write_stage [file rootname [file tail $::env(ECO_TO)]]
