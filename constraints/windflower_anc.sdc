# Windflower-ANC constraints, read through one of the mode files

if {![info exists sdc_mode]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift capture bist}} {
    error "windflower_anc.sdc: unknown mode '$sdc_mode'"
}
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $sdc_mode} {
    error "windflower_anc.sdc: $sdc_mode constraints read for mode $::env(SIGNOFF_MODE)"
}
set functional [expr {$sdc_mode in {func bist}}]

# Clocks

set core_period 7.142
set bus_period 20.0
set scan_period 40.0
set scan_stagger 3.0
set scan_clocks [llength [get_ports clk_scan*]]
set first_scan clk_scan0
set last_scan clk_scan[expr {$scan_clocks - 1}]

if {$functional} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name hclk -period $bus_period [get_ports hclk]
} else {
    for {set group 0} {$group < $scan_clocks} {incr group} {
        set rise [expr {$sdc_mode eq "shift" ? $scan_stagger * $group : 0.0}]
        create_clock -name clk_scan$group -period $scan_period \
            -waveform [list $rise [expr {$rise + $scan_period / 2}]] [get_ports clk_scan$group]
    }
}

# Setup uncertainty is 3% of the period, rounded up to the next picosecond.
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] $clock
    set_clock_uncertainty -hold 0.05 $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins

# test_mode selects the scan clock at every group clock mux and bypasses the reset synchronisers.
set_case_analysis [expr {$functional ? 0 : 1}] [get_ports test_mode]

if {$functional} {
    # Scan enable is low outside the scan modes, so flops and clock gates take their functional inputs.
    set_case_analysis 0 [get_ports test_se]
}

if {$sdc_mode eq "shift"} {
    # test_se stays high for the whole load and unload.
    set_case_analysis 1 [get_ports test_se]
}

if {!$functional} {
    # The tester holds both resets inactive in shift and capture, so no chain is cleared half loaded and
    # hresetn, which reaches its reset pins directly in test mode, needs no removal delay that its
    # functional recovery budget could not carry.
    set_case_analysis 1 [get_ports {rst_core_n hresetn}]
}

# OCV

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
if {$functional} {
    set_load 0.010 [get_ports -filter "direction == output" smp_*]
}

source /opt/signoff/sdc.tcl

if {$functional} {
    set core_clock [at_mean_arrival clk_core]
    set bus_clock [at_mean_arrival hclk]

    # Sample interface
    set sample_in [get_ports -filter "direction == input" smp_*]
    set sample_out [get_ports -filter "direction == output" smp_*]
    set_input_delay {*}$core_clock -max 3.2 $sample_in
    set_input_delay {*}$core_clock -min 0.0 $sample_in
    set_output_delay {*}$core_clock -max 3.2 $sample_out
    set_output_delay {*}$core_clock -min 0.0 $sample_out

    # AHB-Lite slave
    # hresetn leaves a fabric register on hclk, so it is timed like the other bus inputs.
    set bus_in [get_ports -filter "direction == input" {ahb_* hresetn}]
    set bus_out [get_ports -filter "direction == output" ahb_*]
    set_input_delay {*}$bus_clock -max 9.0 $bus_in
    set_input_delay {*}$bus_clock -min 0.0 $bus_in
    set_output_delay {*}$bus_clock -max 10.0 $bus_out
    set_output_delay {*}$bus_clock -min 0.0 $bus_out

    # Asynchronous inputs and outputs
    # rst_core_n and test_bist_start enter only through two-flop synchronisers on clk_core, and the
    # scan inputs reach only SCD pins, which test_se deselects here. The scan and BIST status outputs
    # are levels that nothing samples on an edge in these modes. Each path is bounded to one core
    # period and its hold check is dropped.
    set async_in [get_ports {rst_core_n test_bist_start test_si*}]
    set async_out [get_ports {test_so* test_bist_done test_bist_fail}]
    set_max_delay -ignore_clock_latency -from $async_in $core_period
    set_false_path -hold -from $async_in
    set_max_delay -ignore_clock_latency -to $async_out $core_period
    set_false_path -hold -to $async_out

    # Crossings between hclk and clk_core
    # A path between the two clocks may end only at a synchroniser's first stage, at a word that a
    # synchronised request or the synchronised BIST done level loads, or at a scan data pin, which
    # test_se deselects here. The D pins of hresetn's own synchroniser are bounded below, and its SCD
    # pins are scan ends like any other.
    proc crossing_ends {clock} {
        set ends {}
        foreach pin [all_registers -clock $clock -data_pins] {
            set name [get_full_name $pin]
            if {[string match u_hreset_core_sync*/D $name]} {
                continue
            }
            foreach pattern {
                *sync_meta_q*/D
                */SCD
                u_cdc_bus.u_settings.data_q*
                u_cdc_bus.u_rb_request.data_q*
                u_cdc_bus.u_rb_answer.data_q*
                u_cdc_bus.result_fail_q*
                u_cdc_bus.result_flags_q*
            } {
                if {[string match $pattern $name]} {
                    lappend ends $pin
                    break
                }
            }
        }
        return $ends
    }
    set core_ends [crossing_ends clk_core]
    set bus_ends [crossing_ends hclk]
    # hclk and clk_core are asynchronous. Each path to a listed end is bounded to one core period, so a
    # held word settles before its request or done level is through the synchroniser, and its hold check
    # is dropped. Any other path between the clocks keeps a synchronous check and fails, which points at
    # a missing synchroniser.
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $core_ends $core_period
    set_false_path -hold -from [get_clocks hclk] -to $core_ends
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $bus_ends $core_period
    set_false_path -hold -from [get_clocks clk_core] -to $bus_ends

    set reset_ends {}
    foreach pin [all_registers -clock clk_core -data_pins] {
        if {[string match u_hreset_core_sync*sync_meta_q*/D [get_full_name $pin]]} {
            lappend reset_ends $pin
        }
    }
    # hresetn reaches the core domain only at the first stage of u_hreset_core_sync. The bound counts
    # from the hclk edge, so it holds the fabric's 9 ns and one core period.
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $reset_ends [expr {9.0 + $core_period}]
    set_false_path -hold -from [get_clocks hclk] -to $reset_ends

    # Macro ports
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"]
    if {$sdc_mode eq "func"} {
        # wf_mbist holds BIST_MEN low on both ports of every macro while BIST is idle. The macro's
        # Liberty conditions every BIST pin check on it, so the idle BIST port drops out of func.
        set_case_analysis 0 [get_pins -of_objects $macros -filter "lib_pin_name =~ ?_BIST_MEN"]
    } else {
        # The sequencer is stopped and holds every functional MEN low while BIST runs, so only the
        # BIST port of each macro is timed in this mode.
        set_case_analysis 0 [get_pins -of_objects $macros -filter "lib_pin_name =~ ?_MEN"]
    }
} else {
    # Tester timing
    # The tester moves its inputs, test_se in capture among them, between 0 and 16 ns after the last
    # group's rising edge at the pins, and strobes the outputs 16 ns before the first group's next
    # edge. One timing then serves every group in both scan modes.
    set tester_in [get_ports -filter "direction == input" {smp_* ahb_* test_si* test_bist_start}]
    if {$sdc_mode eq "capture"} {
        lappend tester_in {*}[get_ports test_se]
    }
    set_input_delay -clock $last_scan -max 16.0 $tester_in
    set_input_delay -clock $last_scan -min 0.0 $tester_in
    set_output_delay -clock $first_scan -max 16.0 [all_outputs]
    set_output_delay -clock $first_scan -min 0.0 [all_outputs]
}

if {$sdc_mode eq "shift"} {
    set loaded_pins {}
    foreach cell [all_registers -cells] {
        set scan_in [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCD"]
        if {[llength $scan_in]} {
            lappend loaded_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
    set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
    lappend loaded_pins {*}[get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    # With SCE high a scan flop loads SCD and a clock gate passes every edge, so nothing that reaches
    # a D or GATE pin is captured while shifting. Untouched, the staggered clocks would time those
    # functional paths between groups in 3 ns steps. They are bounded to one scan period instead,
    # and their hold checks are dropped.
    set_max_delay -ignore_clock_latency -to $loaded_pins $scan_period
    set_false_path -hold -to $loaded_pins
}
