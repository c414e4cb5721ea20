source [file join [file dirname [info script]] setup.tcl]

# One ECO round on the routed database, in one mode: ECO_MODE, from ECO_FROM to ECO_TO, on the parasitics
# that eco_extract.tcl wrote from the routed database for each corner
set mode $::env(ECO_MODE)
flow_load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
flow_read_sdc $mode
# The nets that a round creates have no parasitics until the next round's extraction: in the first rounds
# of route-3 a new sg13g2_buf_1 drove four lanes' me_sel_q inputs (426 fF at sign-off, against 300). Placement
# estimates under the extraction, so that new nets would be estimated, stopped the repair (EST-0104,
# inconsistent parasitics state). A second functional round therefore repairs on the first round's wires.
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco_route_$corner.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_eco_timing {label} {
    global build_dir mode
    set report [open $build_dir/eco_timing.txt a]
    puts $report [format "%-8s %-8s setup_slow_wns %7.3f tns %9.3f  hold_fast_wns %7.3f hold_slow_wns %7.3f  slew %d cap %d" \
        $mode $label [sta::worst_negative_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_negative_slack -corner fast -min] [sta::worst_negative_slack -corner slow -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $report
}
report_eco_timing before

# Cells that the repair leaves alone stay where they are. The fill goes first, because locked fill stays.
remove_fillers
set block [flow_block]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}

# The first round takes out the rebuffer chains that the global route's setup repair left. On the clean
# build's global route a chain of 35 buffers within 60 um stood on lane 3's path into the lane sum (-1.37 ns);
# with the 389 chained cells out, the placement estimate went from -0.694 ns to met. This happens ahead of
# the incremental route, since taking buffers out inside it crashed the router (signal 11).
# A merged net can keep its pin count, so every net of a removed buffer is routed again.
set chain_nets [dict create]
if {$::env(ECO_FIRST)} {
    set rebuffer_nets [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            dict set rebuffer_nets [$inst getName] [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
        }
    }
    flow_remove_rebuffer_chains
    dict for {name nets} $rebuffer_nets {
        if {[$block findInst $name] eq "NULL"} {
            foreach net_name $nets {
                dict set chain_nets $net_name 1
            }
        }
    }
}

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

# The incremental route takes a net as changed only where its pins moved since the route started, and the
# chain removal came before that start: the merged nets would keep their old guides. In clean-5 the readback
# select (_047123_) lost two rebuffer cells, took over loads in both bands beyond the lane 1 and 2 macro rows,
# and kept guides that reached only its old loads in band A; the detailed route took it across two coefficient
# banks on Metal5 against the straps and left 28 shorts after 60 iterations. One load of each merged net is
# therefore held off it while the incremental route starts, and connected again inside it. A merged net with
# fewer than three pins cannot be held so (one pin is no net to the router), and is counted.
set held {}
set unheld 0
dict for {name unused} $chain_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$net getITerms]] < 3 || [llength $loads] == 0} {
        incr unheld
        continue
    }
    set iterm [lindex $loads end]
    $iterm disconnect
    lappend held $iterm $net
}
global_route -start_incremental
foreach {iterm net} $held {
    $iterm connect $net
}
if {$::env(ECO_FIRST)} {
    puts "eco: [expr {[llength $held] / 2}] merged nets given new global routes, $unheld with fewer than three pins kept their guides"
}
# The first round mends the clock tree's far sinks and full nets (eco_clock.tcl) ahead of its repair.
if {$::env(ECO_FIRST)} {
    source [file join [file dirname [info script]] eco_clock.tcl]
    puts "eco: [eco_clock_far_sinks $block] far clock pins moved, [eco_clock_split_full_nets $block] full clock nets split"
}
# Slew, capacitance and fanout first, then setup by sizing and swaps only, because buffering for timing
# needs global routes, which a routed database does not keep. The hold cells of every mode keep their size:
# upsized for functional setup, the input delay cells had left capture-mode hold at -1.86 ns.
if {$mode in {func bist}} {
    repair_design -slew_margin 10 -cap_margin 10
    set hold_cells [get_cells -quiet hold*]
    if {[llength $hold_cells]} {
        set_dont_touch $hold_cells
    }
    repair_timing -setup -setup_margin $setup_margin -max_iterations 500 -skip_buffer_removal -skip_buffering
    if {[llength $hold_cells]} {
        unset_dont_touch $hold_cells
    }
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
source [file join [file dirname [info script]] eco_fold.tcl]

# Resized cells may move too, or an upsized cell overlaps its locked neighbours.
foreach inst $unchanged {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed, moved or were resized are routed again.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]] ||
        [dict exists $chain_nets $name]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

# Nets with the clock trunk's non-default rule are routed again whole. Kept, their wires came out of the
# router cut (route-2: 19 trunk, macro clock and scan clock route nets open, with Metal4 and Metal5 stubs
# under the minimum area), whether or not the round had touched them; routed again, all 145 were whole.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr ndr_nets
    }
}
puts "eco: $ndr_nets nets with the clock trunk's rule to route again"
global_route -end_incremental
set drc_file $build_dir/eco_${mode}_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# Antennas on the new wires, as in the routing stage: rerouted long nets broke the rule (route-2: 5 nets).
# A net that a round's diodes did not mend is routed again whole (eco_antennas.tcl).
source [file join [file dirname [info script]] eco_antennas.tcl]
lassign [eco_antenna_rounds $block $drc_file $build_dir/eco_${mode}_antennas.txt eco] antenna_rounds antenna_nets
set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}
puts "eco: $markers routing markers, $antenna_rounds antenna rounds, $antenna_nets antenna nets left"
if {$markers > 0 || $antenna_nets > 0} {
    flow_fail "the $mode round leaves $markers routing markers and $antenna_nets antenna nets"
}
filler_placement $fill_cells
check_placement -verbose
global_connect
flow_write_stage [file rootname [file tail $::env(ECO_TO)]]
