# Yosys synthesis of windflower_anc, run as: yosys -c flow/windflower_anc/synth.tcl
yosys -import

set top $::env(DESIGN_TOP)
set out_dir $::env(BUILD_DIR)
set slow_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set period_ps 7142

# Kit cells and macros as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
foreach macro $macros {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $sram_lib_dir/${macro}_slow_1p08V_125C.lib
}

# RTL
set slang_args [list --top $top --keep-hierarchy]
foreach dir [split [string trim $::env(RTL_INC)]] {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $top

# Generic synthesis, hierarchy kept. FSM recoding stays off: it turned each lane's multiplier-slot select into
# one-hot and merged the pass flag into one of its bits, so the netlist's registers no longer matched the RTL's
# for the equivalence proof. Adders map to Kogge-Stone carry trees: on a lane's multipliers and accumulator
# that was 2.0 ns faster at the slow corner than the default ripple carry, for 7% more area.
# The lane sum and the lanes' carry-propagate additions (the modules wf_add) map to Brent-Kung carry trees
# and stay out of the generic gate mapping inside synth (its abc pass), which had rebuilt their adders as
# carry chains: on the clean build clean-1 the band sum's 24-bit add ran through 30 gates, 5.9 ns of the
# -0.189 ns path from a lane accumulator. Mapped so, with no wires at the slow corner, a lane sum register
# input came at 2.62 ns instead of 3.78 ns, for 480 um2 less area, and a lane's product_s6, acc_q and coef_s7
# at 1.97, 2.95 and 2.73 ns instead of 4.22, 4.45 and 4.02 ns, for 1,170 um2 more a lane. Kogge-Stone trees
# there, or the lanes mapped whole without that pass, were as fast or faster for 7,000 to 14,000 um2 more a
# lane, which the outline's 53% starting utilization cannot hold.
synth -top $top -nofsm -run :fine
techmap wf_add* wf_lane_sum*
synth -top $top -noabc -run fine:check -extra-map +/choices/kogge-stone.v
abc * wf_add* %d wf_lane_sum* %d
opt -fast
chformal -remove
delete t:\$print

# Flops keep their register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Mapping to the kit
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dllrq_1 sg13g2_mux2_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps with map -B and sizing, not its default &nf script: on a lane's multipliers that was 1.9 ns faster at the
# slow corner for 1% more area. Booth encoding saved a fifth of the area but lost 1 ns, so it stays off.
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -D $period_ps -liberty $slow_lib -constr $out_dir/abc.constr -script $::env(FLOW_DIR)/abc_delay.script {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Per-module counts before flattening
set stat_args [list -liberty $slow_lib]
foreach macro $macros {
    lappend stat_args -liberty $sram_lib_dir/${macro}_slow_1p08V_125C.lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args -top $top

flatten
opt_clean -purge
check -assert -mapped
tee -q -o $out_dir/synth_stat_flat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
