source [file join [file dirname [info script]] setup.tcl]

flow_load_stage $build_dir/2_floorplan.odb

# Timing-driven placement stays off (the default), since it once failed on IHP with the scan netlist.
global_placement -density $place_density -routability_driven

# Read-data registers at the macro pins
# The placer pulls each wrapper's read-data register toward its loads, up to 400 um from the macro, and the
# DOUT wire then breaks the read path. Each register and the bypass mux cells in front of it go back to
# their DOUT pins, the muxes in the first free row beyond the halo and the register in the row after it.
set block [flow_block]
set core_lly [flow_um [[$block getCoreArea] yMin]]
set core_llx [flow_um [[$block getCoreArea] xMin]]
set row_height [flow_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [flow_um [[[lindex [$block getRows] 0] getSite] getWidth]]

set read_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.rd_data_q\[(\d+)\]} [flow_plain_name $inst] -> wrapper bit]} {
        dict set read_flops $wrapper $bit $inst
    }
}

proc read_mux_cells {flop dout_nets} {
    set cells {}
    set frontier [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net in $dout_nets} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || $cell in $cells} {
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
            lappend cells $cell
        }
        set frontier $next
    }
    # Keep only cells with a DOUT net or another kept cell at an input.
    set kept {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach cell $cells {
            if {$cell in $kept} {
                continue
            }
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$net in $dout_nets || ($driver ne "NULL" && [$driver getInst] in $kept)} {
                    lappend kept $cell
                    set changed 1
                    break
                }
            }
        }
    }
    return $kept
}

proc place_at {inst x y} {
    global core_llx site_width
    set width [flow_um [[$inst getMaster] getWidth]]
    set x [expr {$core_llx + round(($x - $width / 2 - $core_llx) / $site_width) * $site_width}]
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus PLACED
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set wrapper [string range [flow_plain_name $macro] 0 end-[string length .u_macro]]
    if {![dict exists $read_flops $wrapper]} {
        flow_fail "no read-data registers found for $wrapper"
    }
    set box [$macro getBBox]
    dict for {bit flop} [dict get $read_flops $wrapper] {
        set dout_nets {}
        set xs {}
        set pin_y 0
        foreach port {A_DOUT B_DOUT} {
            set iterm [$macro findITerm "$port\[$bit\]"]
            lappend dout_nets [$iterm getNet]
            set pin [$iterm getBBox]
            lappend xs [flow_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            set pin_y [flow_um [$pin yMin]]
        }
        set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
        if {abs($pin_y - [flow_um [$box yMin]]) < abs($pin_y - [flow_um [$box yMax]])} {
            set row [expr {int(floor(([flow_um [$box yMin]] - $macro_halo - $core_lly) / $row_height + 1e-6)) - 1}]
            set step -1
        } else {
            set row [expr {int(ceil(([flow_um [$box yMax]] + $macro_halo - $core_lly) / $row_height - 1e-6))}]
            set step 1
        }
        foreach cell [read_mux_cells $flop $dout_nets] {
            place_at $cell $x [expr {$core_lly + $row * $row_height}]
            incr moved
        }
        place_at $flop $x [expr {$core_lly + ($row + $step) * $row_height}]
        incr moved
    }
}
puts "global_place: $moved read-data registers and mux cells moved to their macro pins"

# Lane-sum band halves
# The placer pulls the pair registers of lanes 2 and 3 into band A beside those of lanes 0 and 1, which
# puts a band crossing on the accumulator path. Each pair's registers and adder cells go back to the middle
# of their own band, under the two lanes' accumulators. At the west end of the rows, lane 3's accumulator
# was 800 um from its pair adder and missed by 1.27 ns at global route.
set lane_rows [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![regexp {^gen_lane\[(\d+)\]} [flow_plain_name $macro] -> lane]} {
        continue
    }
    set box [$macro getBBox]
    set extent [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box yMax]]]
    if {[dict exists $lane_rows $lane]} {
        lassign [dict get $lane_rows $lane] x y_low y_high
        set extent [list [expr {min($x, [lindex $extent 0])}] $y_low $y_high]
    }
    dict set lane_rows $lane $extent
}

# Synthesis flattens the pair arrays into one vector (high_sum[0][0] to [47]), so each register is given
# its pair from the lowest lane whose accumulator reaches it.
proc source_lanes {flop} {
    set lanes {}
    set seen {}
    set frontier [list [[$flop findITerm D] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            if {$cell in $seen} {
                continue
            }
            lappend seen $cell
            if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
                if {[regexp {^gen_lane\[(\d+)\]} [flow_plain_name $cell] -> lane]} {
                    lappend lanes $lane
                }
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return [lsort -integer -unique $lanes]
}

set pair_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_lane_sum\.(low|high)_sum\[} [flow_plain_name $inst]]} {
        set lanes [source_lanes $inst]
        if {[llength $lanes] == 0} {
            flow_fail "no lane accumulator reaches [flow_plain_name $inst]"
        }
        dict lappend pair_flops [expr {[lindex $lanes 0] / 2}] $inst
    }
}

# Combinational cells between the accumulators and the pair registers, kept only when every load is a pair
# register or another kept cell
proc pair_adder_cells {flops} {
    set cone {}
    set frontier {}
    foreach flop $flops {
        lappend frontier [[$flop findITerm D] getNet]
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master isBlock] || [$master isSequential] || $cell in $cone} {
                continue
            }
            lappend cone $cell
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    set kept $cone
    set changed 1
    while {$changed} {
        set changed 0
        foreach cell $kept {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {[$load isInputSignal] && $other ni $kept && $other ni $flops} {
                        set kept [lsearch -all -inline -not -exact $kept $cell]
                        set changed 1
                        break
                    }
                }
            }
        }
    }
    return $kept
}

# Each pair keeps the placer's own arrangement, moved and squeezed to 30% density, so the carry chain stays
# in order and the repair buffers still have room. At 40% the global route after the repairs on it
# overflowed by 31 on Metal2 to Metal4 over lane-sum pair 0, where both lanes' accumulator words meet.
set pair_density 0.3
set sum_moved 0
dict for {pair flops} $pair_flops {
    set lower [expr {2 * $pair}]
    set upper [expr {2 * $pair + 1}]
    if {![dict exists $lane_rows $upper]} {
        continue
    }
    set y_middle [expr {([lindex [dict get $lane_rows $lower] 2] + [lindex [dict get $lane_rows $upper] 1]) / 2}]
    set acc_xs {}
    foreach inst [$block getInsts] {
        if {[regexp "^gen_lane\\\[($lower|$upper)\\\]\\.u_lane\\.acc_q\\\[" [flow_plain_name $inst]]} {
            set box [$inst getBBox]
            lappend acc_xs [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {[llength $acc_xs] == 0} {
        flow_fail "no accumulator registers of lanes $lower and $upper"
    }
    set acc_x [expr {[tcl::mathfunc::max {*}$acc_xs] / 2.0 + [tcl::mathfunc::min {*}$acc_xs] / 2.0}]

    set cells [concat [pair_adder_cells $flops] $flops]
    set area 0.0
    set xs {}
    set ys {}
    foreach cell $cells {
        set box [$cell getBBox]
        set area [expr {$area + [flow_um [$box getDX]] * [flow_um [$box getDY]]}]
        lappend xs [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set side [expr {sqrt($area / $pair_density)}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set x_scale [expr {min(1.0, $side / max($x_high - $x_low, 1.0))}]
    set y_scale [expr {min(1.0, $side / max($y_high - $y_low, 1.0))}]
    set x_center $acc_x

    foreach cell $cells x $xs y $ys {
        set x [expr {$x_center + $x_scale * ($x - ($x_low + $x_high) / 2)}]
        set y [expr {$y_middle + $y_scale * ($y - ($y_low + $y_high) / 2)}]
        set row [expr {int(round(($y - $row_height / 2 - $core_lly) / $row_height))}]
        place_at $cell $x [expr {$core_lly + $row * $row_height}]
        incr sum_moved
    }
    puts [format "global_place: lane-sum pair %d, %d cells from %.0f x %.0f um to %.0f um square at x %.1f y %.1f um" \
        $pair [llength $cells] [expr {$x_high - $x_low}] [expr {$y_high - $y_low}] $side $x_center $y_middle]
}
if {$sum_moved == 0} {
    flow_fail "no lane-sum pair registers moved"
}

# Lane registers in their band
# Lanes 0 and 1 share the band between their macro rows, as do lanes 2 and 3. The placer put the top eight
# accumulator registers of lanes 2 and 3 (acc_q[40] to [47]) and their adder slice across the middle macro
# rows, beside the lane sum (clean-2). Their gated clock then crossed the rows too: the tree's nets there
# detoured around the macros to 2,060 um and reached those registers 0.9 ns below their clock gate, the
# latest of their groups. A lane's registers outside its band, with the combinational cells that feed only
# them, move into the band together, shifted by whole rows so that they keep their arrangement.
set band_moved 0
foreach lane [lsort -integer [dict keys $lane_rows]] {
    set pair [expr {$lane / 2}]
    if {![dict exists $lane_rows [expr {2 * $pair + 1}]]} {
        continue
    }
    set band_low [expr {[lindex [dict get $lane_rows [expr {2 * $pair}]] 2] + $macro_halo}]
    set band_high [expr {[lindex [dict get $lane_rows [expr {2 * $pair + 1}]] 1] - $macro_halo}]
    set below {}
    set above {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"
            || ![regexp "^gen_lane\\\[$lane\\\]\\." [flow_plain_name $inst]]} {
            continue
        }
        set box [$inst getBBox]
        if {[flow_um [$box yMin]] < $band_low} {
            lappend below $inst
        } elseif {[flow_um [$box yMax]] > $band_high} {
            lappend above $inst
        }
    }
    foreach side {below above} {
        set flops [set $side]
        if {![llength $flops]} {
            continue
        }
        set cells {}
        foreach cell [concat $flops [pair_adder_cells $flops]] {
            set box [$cell getBBox]
            if {[flow_um [$box yMin]] < $band_low || [flow_um [$box yMax]] > $band_high} {
                lappend cells $cell
            }
        }
        if {$side eq "below"} {
            set y_low [tcl::mathfunc::min {*}[lmap cell $cells {flow_um [[$cell getBBox] yMin]}]]
            set shift [expr {ceil(($band_low - $y_low) / $row_height - 1e-6) * $row_height}]
        } else {
            set y_high [tcl::mathfunc::max {*}[lmap cell $cells {flow_um [[$cell getBBox] yMax]}]]
            set shift [expr {floor(($band_high - $y_high) / $row_height + 1e-6) * $row_height}]
        }
        foreach cell $cells {
            set box [$cell getBBox]
            place_at $cell [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[flow_um [$box yMin]] + $shift}]
        }
        incr band_moved [llength $cells]
        puts [format "global_place: lane %d, %d registers and %d cells %s its band moved %.1f um" $lane \
            [llength $flops] [expr {[llength $cells] - [llength $flops]}] $side $shift]
    }
}
puts "global_place: $band_moved lane cells moved into their band"

source $flow_dir/scan.tcl
scan_stitch_chains
global_connect

# Spare cells after the chains, so that no chain takes a spare flop in
source $flow_dir/spares.tcl
spare_insert $flow_dir/spares.csv $build_dir/spares.txt

flow_write_stage 3_place_gp
