# Bypass fold of the ECO rounds. Sourced by eco.tcl.
#
# The fold of the earlier stages (flow_fold_at_pins) moves the loads of a pin register's own net onto the
# net at the macro pin. A repair after it can buffer the macro pin's branch again, and the wrapper's bypass
# load then sits on a net inside the chain, ahead of the new buffer: on route-2 the scan capture check found
# 3, 13, 13 and 8 macro pin nets of lanes 0 to 3 so; in the three that were traced, a load_slew buffer of
# the global route's second repair drove the macro pin, and the bypass XNOR sat on the net ahead of it,
# behind a hold delay cell or another load_slew buffer. This fold takes the loads of every
# net of the chain, from the register's net to the last buffer's input, with the same exceptions: repair
# cells on a path to a macro pin and scan inputs stay. It fills the macro pin's net only up to the fanout
# limit, XOR and XNOR cells (the wrappers' fold) first: unbounded, it gave one BIST data net of seven macro
# pins ten loads (route-3, first rounds), and the timing repair comes before it in a round.
proc eco_fold_at_pins {} {
    global max_fanout
    set moved 0
    set full 0
    set chain_pattern {^sg13g2_(buf|dlygate)}
    foreach macro [[flow_block] getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach pin [$macro getITerms] {
            set pin_net [$pin getNet]
            if {![$pin isInputSignal] || $pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
                continue
            }

            # Back through the repair cells to the register's own net, with every net on the way
            set chain_nets {}
            set source $pin_net
            while {[set driver [$source getFirstOutput]] ne "NULL"} {
                set cell [$driver getInst]
                if {![regexp $chain_pattern [[$cell getMaster] getName]]} {
                    break
                }
                set source [[$cell findITerm A] getNet]
                lappend chain_nets $source
            }
            if {[llength $chain_nets] == 0 || $driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
                continue
            }

            foreach net $chain_nets {
                # Repair cells on the way to any macro pin stay where they are.
                set keep {}
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || ![regexp $chain_pattern [[$cell getMaster] getName]]} {
                        continue
                    }
                    set frontier [list $cell]
                    set seen {}
                    while {[llength $frontier]} {
                        set cell [lindex $frontier 0]
                        set frontier [lrange $frontier 1 end]
                        if {$cell in $seen} {
                            continue
                        }
                        lappend seen $cell
                        foreach next [[[$cell findITerm X] getNet] getITerms] {
                            set other [$next getInst]
                            if {[$next isInputSignal] && [[$other getMaster] isBlock]} {
                                lappend keep [$load getInst]
                                set frontier {}
                                break
                            }
                            if {[$next isInputSignal] && [regexp $chain_pattern [[$other getMaster] getName]]} {
                                lappend frontier $other
                            }
                        }
                    }
                }
                set candidates {}
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || [[$cell getMaster] isBlock] || $cell in $keep ||
                        [[$load getMTerm] getName] eq "SCD"} {
                        continue
                    }
                    set first [expr {[regexp {^sg13g2_xn?or} [[$cell getMaster] getName]] ? 0 : 1}]
                    lappend candidates [list $first $load]
                }
                foreach candidate [lsort -integer -index 0 $candidates] {
                    set room [expr {$max_fanout - ([llength [$pin_net getITerms]] - 1)}]
                    if {$room <= 0} {
                        incr full
                        break
                    }
                    set load [lindex $candidate 1]
                    $load disconnect
                    $load connect $pin_net
                    incr moved
                }
            }
        }
    }
    puts "eco: $moved bypass-fold loads moved onto macro pin nets, $full times a full macro pin net left loads behind"
    return $moved
}
