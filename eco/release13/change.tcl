# Release 1.3 on release 1.2's final layout: the frame after one whose set closed on the time-out without
# its error strobe holds w0, w1 and s (specification, section Reused error sample). Sourced by
# eco_metal.tcl, whose procedures take the spares nearest to the logic and reroute what changes.

proc expect_cell {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master]} {
        eco_fail "$what is [flow_plain_name $inst] ($master), expected $pattern"
    }
}

# Released registers that the change joins
set ready_missing [eco_inst {u_sample_in.ready_missing$_DFF_PN0_}]
set got_error [eco_inst {u_sample_in.got[2]$_DFF_PN0_}]
set error_sample [eco_inst {u_sample_in.smp_e[0]$_DFFE_PN0P_}]
set adapt_c [eco_inst {u_sequencer.ctrl[1]$_DFFE_PP_}]
set adapt_s [eco_inst {u_sequencer.ctrl[2]$_DFFE_PP_}]
set busy [eco_inst {u_sequencer.busy_q$_DFF_PN0_}]

# Sample path: ready_err_missing is set in the cycle after a set closes on the time-out (the D of
# ready_missing) without an error strobe, held or arriving (got[2] or the error strobe, the select of
# the smp_e load mux).
set timed_out [eco_pin_net $ready_missing D]
set error_load [eco_driver [eco_pin_net $error_sample D]]
expect_cell $error_load {^sg13g2_mux2_} "the load mux of smp_e[0]"
if {[eco_pin_net $error_load A0] ne [eco_pin_net $error_sample Q]} {
    eco_fail "the load mux of smp_e[0] does not hold the register on A0"
}
set error_valid [eco_pin_net $error_load S]
set sample_point [eco_center $ready_missing]
set no_error [eco_gate sg13g2_nor2_1 $sample_point [dict create A [eco_pin_net $got_error Q] B $error_valid] Y \
    eco_r13_no_error "u_sample_in: no error strobe in the closing set"]
set closed_without_error [eco_gate sg13g2_and2_1 $sample_point [dict create A $timed_out B $no_error] X \
    eco_r13_closed_without_error "u_sample_in: set closes on the time-out without the error strobe"]
lassign [eco_flop $ready_missing $sample_point u_sample_in.ready_err_missing "u_sample_in.ready_err_missing"] \
    error_flop ready_err_missing
eco_connect $error_flop D $closed_without_error
eco_scan_splice $error_flop

# Sequencer: hold_adapt takes ready_err_missing at each frame start, on the clock and reset of busy_q.
# The frame's copy of ADAPT_C and ADAPT_S is loaded through a mux whose A0 is the setting and A1 the
# register, and the setting is gated there.
set load_c [eco_driver [eco_pin_net $adapt_c D]]
set load_s [eco_driver [eco_pin_net $adapt_s D]]
foreach {mux register name} [list $load_c $adapt_c ctrl\[1\] $load_s $adapt_s ctrl\[2\]] {
    expect_cell $mux {^sg13g2_mux2_} "the load mux of u_sequencer.$name"
    if {[eco_pin_net $mux A1] ne [eco_pin_net $register Q]} {
        eco_fail "the load mux of u_sequencer.$name does not hold the register on A1"
    }
}
set frame_start [$block findNet frame_start]
if {$frame_start eq "NULL"} {
    eco_fail "no net frame_start"
}
# The frame start's driver also drives the sequencer's longest paths, through its buffer tree, so the
# hold register and its mux sit beside that driver and add no long wire to it (a mux 580 um away at the
# ctrl registers made busy_q to pass_q[0] 0.05 ns short). The inverter there drives the long wire.
set frame_point [eco_center [eco_driver $frame_start]]
lassign [eco_flop $busy $frame_point u_sequencer.hold_adapt "u_sequencer.hold_adapt"] hold_flop hold_adapt
set hold_next [eco_gate sg13g2_mux2_1 $frame_point [dict create A0 $hold_adapt A1 $ready_err_missing S $frame_start] X \
    eco_r13_hold_next "u_sequencer: hold_adapt loads at the frame start"]
eco_connect $hold_flop D $hold_next
eco_scan_splice $hold_flop
set adapt_n [eco_gate sg13g2_inv_2 $frame_point [dict create A $hold_adapt] Y \
    eco_r13_adapt_n "u_sequencer: not hold_adapt"]
foreach {mux name} [list $load_c ctrl_1 $load_s ctrl_2] {
    set setting [eco_pin_net $mux A0]
    set gated [eco_gate sg13g2_and2_1 [eco_center $mux] [dict create A $setting B $adapt_n] X \
        eco_r13_${name}_gated "u_sequencer: ADAPT bit of $name gated by hold_adapt"]
    eco_connect $mux A0 $gated
}
