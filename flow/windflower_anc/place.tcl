source [file join [file dirname [info script]] setup.tcl]

flow_load_stage $build_dir/3_place_gp.odb
flow_read_sdc
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

proc report_slow_timing {label} {
    global build_dir
    estimate_parasitics -placement
    set report [open $build_dir/place_timing.txt a]
    puts $report [format "%-14s wns_ns %8.3f tns_ns %10.3f" $label \
        [sta::worst_negative_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    close $report
}
file delete $build_dir/place_timing.txt

# Tie cells
# Synthesis leaves one tie cell for each constant, so the tie-high net reached the RESET_B pin of every flop
# without a reset (5,700 loads) across the die, with a 14 ns slew. A tie cell beside each group of eight
# loads keeps to the fanout limit with an eighth of the cells.
repair_tie_fanout -max_fanout $max_fanout sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout $max_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own. buffer_ports skips the inputs held by case analysis
# here, so test_mode and test_se get theirs by hand. The scan clocks are no clocks in this mode and get one
# too, which goes again, because the clock tree stage builds every clock port's route from its own root
# buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode test_se} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port_buffer
}
set clock_port_buffers {}
foreach port [get_ports clk_scan*] {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $port_buffer} {
            lappend clock_port_buffers [get_full_name $cell]
        }
    }
}
if {[llength $clock_port_buffers]} {
    remove_buffers {*}$clock_port_buffers
}

# Bus reset in capture mode
# In capture mode hresetn reaches the reset pins of the bus-side registers directly, and the tester may move
# it 0 ns after the scan clock edge at the pin, about 3.1 ns before those registers see that edge. Hold
# repair after the tree judged three delay cells enough, and removal still missed by 0.78 ns at the slow
# corner and 0.40 ns at the fast one on the first route. Six fixed delay cells (about 3.2 ns at the slow
# corner) go on the branch to the bus-side reset pins, whose functional recovery check has 9 ns of the
# 20 ns bus period outside and about 7 ns to spare. The core-side synchroniser u_hreset_core_sync stays
# off that branch: its functional bound of 9 ns plus one core period from the hclk edge left 0.13 ns.
set reset_port_buffer [[lindex [[[flow_block] findNet hresetn] getITerms] 0] getInst]
set bus_reset_pins {}
foreach iterm [[[$reset_port_buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match u_hreset_core_sync* [flow_plain_name [$iterm getInst]]]} {
        lappend bus_reset_pins [get_pins [flow_plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
}
# insert_buffer appends a number to the name that it is given, so each cell is taken from its return value.
# They are held against repair once the chain is complete, since no buffer goes in after a held cell.
set delay_cell [insert_buffer -buffer_cell $reset_delay_cell -load_pins $bus_reset_pins -buffer_name hresetn_delay]
set delay_cells [list [get_full_name $delay_cell]]
for {set stage 2} {$stage <= $reset_delay_cells} {incr stage} {
    set chain_net [[[sta::sta_to_db_inst $delay_cell] findITerm X] getNet]
    set delay_cell [insert_buffer -buffer_cell $reset_delay_cell -net [flow_plain_name $chain_net] -buffer_name hresetn_delay]
    lappend delay_cells [get_full_name $delay_cell]
}
set_dont_touch [get_cells $delay_cells]
puts "flow: [llength $bus_reset_pins] bus-side reset pins behind $reset_delay_cells delay cells"

# Scan outputs
# A chain can end on a datapath flop, which then drove the wire to its test_so buffer at the die edge too
# (0.49 pF on lane 2's me_p[5], 1.4 ns). A buffer beside the flop takes that wire off the datapath net.
set block [flow_block]
foreach bterm [$block getBTerms] {
    if {![string match ${scan_out_port}* [$bterm getName]]} {
        continue
    }
    set port_driver [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set chain_net [[$port_driver findITerm A] getNet]
    if {[llength [$chain_net getITerms]] <= 2} {
        continue
    }
    lassign [[[$chain_net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [flow_plain_name $port_driver]/A] \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name [$bterm getName]_chain_buffer
}
estimate_parasitics -placement

# Electrical repair, then legal rows
repair_design -match_cell_footprint
detailed_placement
report_slow_timing repair_design

# A bounded setup repair: past about a thousand moves it gained little more at this stage.
repair_timing -setup -max_iterations 1000
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_slow_timing repair_timing

flow_write_stage 3_place

# Slow-corner paths
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $build_dir/place_endpoints.txt
report_design_area

# Picture without the grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
