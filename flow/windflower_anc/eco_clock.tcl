# Clock-tree edits of the first ECO round, ahead of its timing repair. Sourced by eco.tcl.
#
# Far sinks: the tree builder left u_lane_sum.low_sum[0][33] on a level-6 net of clk_group[4], 711 um from
# that net's driver, with three leaf buffers 500 to 800 um out on the same net, and its clock pin read 173 ps
# of slew at the typical corner (route-2), over the limit of 150 ps. The next register clock pins out were
# 335 um or less from their drivers and within the limit. The nearest leaf nets with room under the fanout
# limit were 496 um away from it. A clock net with a register pin more than 400 um from its driver gets a
# repeater of the driver's size for its loads beyond 300 um, halfway out to them.
#
# Full nets: the builder gave the root buffer of u_fbc_norm's divided clock 16 loads (route-2), over the
# fanout limit of 8. The loads of a clock net over the limit are split by position into groups that fit,
# each behind a new buffer of the driver's size at the group's centre, so that every branch gains the same
# level.

set eco_far_sink_um 400.0
set eco_far_load_um 300.0

proc eco_clock_driver_pos {net} {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok x y
    return [list $x $y]
}

# The tree a clock net belongs to, by the name that the builder gives its buffers: clkbuf_<levels>_<root>
proc eco_clock_tree {inst_name} {
    set name [string map {\\ {}} $inst_name]
    if {[regexp {^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(.+)$} $name -> root]} {
        return $root
    }
    return ""
}

# A register's clock pin; clock gates stay where the gate lift of the tree stage put them.
proc eco_clock_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]}]
}

proc eco_clock_far_sinks {block} {
    global eco_far_sink_um eco_far_load_um
    set dbu [$block getDbUnitsPerMicron]
    set repeated 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        set driver_inst [$driver getInst]
        if {[eco_clock_tree [$driver_inst getName]] eq ""} {
            continue
        }
        lassign [eco_clock_driver_pos $net] dx dy
        set far_register 0
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$distance > $eco_far_load_um} {
                lappend far [list $iterm $x $y]
            }
            if {$distance > $eco_far_sink_um && [eco_clock_register $iterm]} {
                set far_register 1
            }
        }
        if {!$far_register} {
            continue
        }
        # The repeater stands halfway between the driver and the far loads' centre, so that each half of
        # the wire is about half as long as before.
        set sum_x [::tcl::mathop::+ {*}[lmap m $far {lindex $m 1}]]
        set sum_y [::tcl::mathop::+ {*}[lmap m $far {lindex $m 2}]]
        set cx [expr {round(($dx + $sum_x / double([llength $far])) / 2.0)}]
        set cy [expr {round(($dy + $sum_y / double([llength $far])) / 2.0)}]
        set inst [odb::dbInst_create $block [$driver_inst getMaster] eco_clk_repeat_$repeated]
        set out [odb::dbNet_create $block eco_clk_repeat_${repeated}_net]
        $out setSigType CLOCK
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        foreach member $far {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $out
        }
        puts [format "eco: %s: %d loads beyond %.0f um behind repeater %s at (%.1f, %.1f)" [$net getName] \
            [llength $far] $eco_far_load_um [$inst getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        incr repeated
    }
    return $repeated
}

proc eco_clock_split_full_nets {block} {
    global max_fanout
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        set driver_inst [$driver getInst]
        if {[eco_clock_tree [$driver_inst getName]] eq ""} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $max_fanout} {
            continue
        }
        # Groups along the wider side of the loads' box
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set master [$driver_inst getMaster]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set sum_x [::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]
            set sum_y [::tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]]
            set cx [expr {round($sum_x / double([llength $members]))}]
            set cy [expr {round($sum_y / double([llength $members]))}]
            set inst [odb::dbInst_create $block $master eco_clk_split_${split}_$group]
            set out [odb::dbNet_create $block eco_clk_split_${split}_${group}_net]
            $out setSigType CLOCK
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $out
            }
            puts [format "eco: %s split, group %d of %d loads behind %s" [$net getName] $group [llength $members] [$inst getName]]
        }
        incr split
    }
    return $split
}
