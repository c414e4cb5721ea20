Release 1.3: the frame after one whose set closed on the time-out without its error strobe holds w0, w1
and s (specification, section Reused error sample). The RTL, the reference model and the bench, applied
by make to a copy of the sources in build/release13/src.

--- a/design.json
+++ b/design.json
@@ -52,7 +52,8 @@
       "+test=impulse",
       "+test=bist",
       "+test=canceller",
-      "+test=readback"
+      "+test=readback",
+      "+test=errhold"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/wf_sample_in.sv
+++ b/rtl/wf_sample_in.sv
@@ -19,6 +19,7 @@
   input  logic        busy,
   output logic        frame_start,
   output logic        frame_mic,
+  output logic        frame_err_missing,
   output logic [15:0] smp_x0,
   output logic [15:0] smp_x1,
   output logic [15:0] smp_e,
@@ -39,6 +40,7 @@
   logic [5:0]  timer;
   logic        ready;
   logic        ready_missing;
+  logic        ready_err_missing;
   logic        complete;
   logic        timed_out;
 
@@ -83,15 +85,18 @@
       timer <= '0;
       ready <= 1'b0;
       ready_missing <= 1'b0;
+      ready_err_missing <= 1'b0;
     end else begin
       ready <= 1'b0;
       ready_missing <= 1'b0;
+      ready_err_missing <= 1'b0;
       if (complete || timed_out) begin
         got <= '0;
         open_q <= 1'b0;
         timer <= '0;
         ready <= 1'b1;
         ready_missing <= timed_out;
+        ready_err_missing <= timed_out & ~got_next[2];
       end else begin
         got <= got_next;
         if (open_q || |strobe) begin
@@ -103,6 +108,7 @@
   end
 
   assign frame_start = ready & ~busy;
+  assign frame_err_missing = ready_err_missing;
 
   // mic sample
   logic       mic_pending;
--- a/rtl/wf_sequencer.sv
+++ b/rtl/wf_sequencer.sv
@@ -15,6 +15,7 @@
 
   input  logic                  frame_start,
   input  logic                  frame_mic,
+  input  logic                  frame_err_missing,
   input  logic [15:0]           smp_x0,
   input  logic [15:0]           smp_x1,
   input  logic [15:0]           smp_e,
@@ -214,12 +215,26 @@
   assign adapt_b = ctrl[4];
   assign adapt_p = ctrl[5];
 
+  // error hold
+  // The frame after one whose set closed without its error strobe would adapt on that reused sample a
+  // second time, so it runs with ADAPT_C and ADAPT_S at 0. A discarded set gives no frame start and
+  // leaves the hold alone.
+  logic hold_adapt;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_adapt <= 1'b0;
+    end else if (accept) begin
+      hold_adapt <= frame_err_missing;
+    end
+  end
+
   // The frame's settings and samples follow their sources while the sequencer is idle and hold from
   // the frame start. That is the value at the frame start, and idle_q is a register, so the frame
   // start itself drives only the state below.
   always_ff @(posedge clk) begin
     if (idle_q) begin
-      ctrl <= cfg_ctrl;
+      ctrl <= {cfg_ctrl[6:3], cfg_ctrl[2:1] & ~{2{hold_adapt}}, cfg_ctrl[0]};
       mu_c <= cfg_mu_c;
       mu_s <= cfg_mu_s;
       mu_b <= cfg_mu_b;
--- a/rtl/windflower_anc.sv
+++ b/rtl/windflower_anc.sv
@@ -158,6 +158,7 @@
   // sample input and noise
   logic        frame_start;
   logic        frame_mic;
+  logic        frame_err_missing;
   logic [15:0] smp_x0;
   logic [15:0] smp_x1;
   logic [15:0] smp_e;
@@ -184,6 +185,7 @@
     .busy           (seq_busy),
     .frame_start    (frame_start),
     .frame_mic      (frame_mic),
+    .frame_err_missing (frame_err_missing),
     .smp_x0         (smp_x0),
     .smp_x1         (smp_x1),
     .smp_e          (smp_e),
@@ -510,6 +512,7 @@
     .rst_n             (group_rst_n[LANES]),
     .frame_start       (frame_start),
     .frame_mic         (frame_mic),
+    .frame_err_missing (frame_err_missing),
     .smp_x0            (smp_x0),
     .smp_x1            (smp_x1),
     .smp_e             (smp_e),
--- a/tb/wf_model.sv
+++ b/tb/wf_model.sv
@@ -63,6 +63,8 @@
     int mic;
     bit mic_frame;
     bit bypass;
+    // the set closed on the time-out without an error strobe
+    bit err_missing;
   } wf_frame_in_t;
 
   typedef struct {
@@ -165,6 +167,9 @@
     int err_prev;
     int f_prev;
 
+    // hold(n) of the next frame to run
+    bit hold;
+
     // 48 kHz histories and period state
     int u_hist[CANCEL_TAPS];
     int uw_hist[CANCEL_TAPS];
@@ -214,6 +219,7 @@
       copy.x1f_next = x1f_next;
       copy.err_prev = err_prev;
       copy.f_prev = f_prev;
+      copy.hold = hold;
       copy.u_hist = u_hist;
       copy.uw_hist = uw_hist;
       copy.c_hist = c_hist;
@@ -245,7 +251,7 @@
       for (int k = 0; k < MODEL_TAPS; k++)
         sum = sum * 3 + s[k] + 5 * b[k] + 7 * b_gain[k] + 11 * v_hist[k] + 13 * u_hist[k] + 17 * uw_hist[k];
       for (int i = 0; i < PREFILTER_TAPS + 2; i++) sum = sum * 3 + c_hist[i] + ((i <= PREFILTER_TAPS) ? 5 * a[i] : 0);
-      sum = sum * 3 + x0f_next + 5 * x1f_next + 7 * err_prev + 11 * f_prev + 13 * period_frame + 17 * int'(period_active);
+      sum = sum * 3 + x0f_next + 5 * x1f_next + 7 * err_prev + 11 * f_prev + 13 * period_frame + 17 * int'(period_active) + 19 * int'(hold);
       sum = sum * 3 + spk_sum + 5 * acc_b + 7 * me_b + 11 * qp_prev + 13 * qb_last + 17 * uwn_last;
       sum = sum * 3 + power_c + 5 * power_uw + 7 * lfsr + 11 * frame_count + 13 * last_mic_frame + 17 * int'(have_mic_frame);
       return sum;
@@ -256,6 +262,7 @@
       frame_count = 0;
       have_mic_frame = 0;
       last_mic_frame = 0;
+      hold = 0;
       clear();
     endfunction
 
@@ -320,6 +327,12 @@
       bit [15:0] noise_bits;
       int v;
       bit anc_en;
+      bit held;
+
+      // Every frame start, bypass frames included, takes the hold and sets
+      // it from its own set. The memory clear leaves it alone.
+      held = hold;
+      hold = in.err_missing;
 
       noise_bits = lfsr_advance();
       v = cfg.ctrl[CTRL_NOISE_EN] ? (to_signed16(noise_bits) >>> cfg.noise_shift) : 0;
@@ -353,7 +366,7 @@
         y = rnd22(acc);
         anc_en = cfg.ctrl[CTRL_ANC_EN];
         out.spk = sat16(longint'(in.fwd) - (anc_en ? y : 0) + v);
-        me_c = (anc_en && cfg.ctrl[CTRL_ADAPT_C]) ? step(err_prev, cfg.mu_c) : 0;
+        me_c = (anc_en && cfg.ctrl[CTRL_ADAPT_C] && !held) ? step(err_prev, cfg.mu_c) : 0;
         for (int k = 0; k < CONTROL_TAPS; k++) begin
           if (cfg.tapen_c0[k / 8]) w0[k] = sat24(w0[k] + delta(me_c, x0f_hist[k], UNITY_GAIN));
           if (cfg.tapen_c1[k / 8]) w1[k] = sat24(w1[k] + delta(me_c, x1f_hist[k], UNITY_GAIN));
@@ -385,7 +398,7 @@
         for (int k = 0; k < MODEL_TAPS; k++)
           if (cfg.tapen_s[k / 8]) acc += longint'(s[k]) * v_hist[k];
         f = sat16(longint'(in.err) - rnd22(acc));
-        me_a = cfg.ctrl[CTRL_ADAPT_S] ? step(f_prev, cfg.mu_s) : 0;
+        me_a = (cfg.ctrl[CTRL_ADAPT_S] && !held) ? step(f_prev, cfg.mu_s) : 0;
         for (int k = 0; k < MODEL_TAPS; k++)
           if (cfg.tapen_s[k / 8]) s[k] = sat24(s[k] + delta(me_a, v_hist[k + 1], UNITY_GAIN));
         err_prev = in.err;
@@ -561,6 +574,7 @@
     bit mic_pending;
     bit ev_double;
     bit ev_missing;
+    bit err_missing;
 
     function new();
       reset();
@@ -576,10 +590,12 @@
       mic_pending = 0;
       ev_double = 0;
       ev_missing = 0;
+      err_missing = 0;
     endfunction
 
     // valid/data order: ref0, ref1, err, fwd. Returns 1 when a set is complete
-    // in this cycle; the frame then starts in the next cycle.
+    // in this cycle; the frame then starts in the next cycle. err_missing
+    // then tells whether it closed on the time-out without an error strobe.
     function bit cycle(longint now, bit [3:0] valid, int data[4], bit mic_valid, int mic_data);
       bit complete;
       complete = 0;
@@ -602,9 +618,11 @@
       if (collecting) begin
         if (pending[0] && pending[1] && pending[2] && pending[3]) begin
           complete = 1;
+          err_missing = 0;
         end else if (now - first_cycle >= SET_LAST) begin
           complete = 1;
           ev_missing = 1;
+          err_missing = !pending[2];
         end
       end
       if (complete) begin
--- a/tb/windflower_anc_tb.sv
+++ b/tb/windflower_anc_tb.sv
@@ -307,6 +307,7 @@
   bit latency_reported = 0;
   int fbc_offset = -1;
   int discards = 0;
+  int held_frames = 0;
   bit expect_overrun = 0;
 
   // a set whose spacing leaves the decision to the design
@@ -353,6 +354,7 @@
     merge_candidates();
     apply_versions(start);
     mode = frame_mode(start);
+    if (cand[primary()].hold && mode == 0) held_frames++;
     foreach (bypass[c]) bypass[c] = (mode == 1);
     if (mode == 2) begin
       was_alive = alive;
@@ -414,6 +416,7 @@
     in.mic = 0;
     in.mic_frame = 0;
     in.bypass = 0;
+    in.err_missing = strobes.err_missing;
     if (deferred) begin
       fail("bench: a strobe set completed while the previous one is undecided");
       deferred = 0;
@@ -2220,14 +2223,7 @@
     string side;
 
     make_samples(sample);
-    with_mic = 0;
-    mic_value = 0;
-    if (frames_to_mic <= 0) begin
-      with_mic = 1;
-      mic_value = make_mic();
-      frames_to_mic = mic_every;
-    end
-    frames_to_mic--;
+    with_mic = mic_turn(mic_value);
     watch_start(filter, tap);
 
     @(posedge ahb.hclk);
@@ -2349,6 +2345,270 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Reused error sample
+  // ------------------------------------------------------------------
+  // inputs of a set, in the order ref0, ref1, err, fwd from bit 0
+  localparam bit [3:0] SET_FULL = 4'b1111;
+  localparam bit [3:0] SET_NO_ERROR = 4'b1011;
+  localparam bit [3:0] SET_NO_REF0 = 4'b1110;
+  localparam bit [3:0] SET_NO_REF1 = 4'b1101;
+  localparam bit [3:0] SET_NO_FWD = 4'b0111;
+  localparam int ERROR_STRONG = 20000;
+  localparam int HOLD_WARM_FRAMES = 120;
+  // spacing from a frame start to a set that must be discarded
+  localparam int OVERRUN_SPACING = 100;
+  localparam int OVERRUN_TIMEOUT_FIRST = 20;
+
+  // the mic strobe every mic_every frames, as run_frame sends it
+  function bit mic_turn(output int mic_value);
+    mic_value = 0;
+    frames_to_mic--;
+    if (frames_to_mic >= 0) return 0;
+    frames_to_mic = mic_every - 1;
+    mic_value = make_mic();
+    return 1;
+  endfunction
+
+  // the first input present, whose strobe opens the set
+  function bit opens_set(bit [3:0] present, int channel);
+    for (int i = 0; i < channel; i++) if (present[i]) return 0;
+    return present[channel];
+  endfunction
+
+  // One frame from the inputs set in `present`. A set that leaves one out
+  // closes on the time-out, and the frame starts 48 cycles after its first
+  // strobe. With strong_error the error sample is ERROR_STRONG.
+  task run_set(bit [3:0] present, bit strong_error);
+    int sample[4];
+    int mic_value;
+    bit with_mic;
+    longint start;
+    longint first;
+    start = pick_start(80);
+    make_samples(sample);
+    if (strong_error) sample[2] = ERROR_STRONG;
+    with_mic = mic_turn(mic_value);
+    if (present == SET_FULL) begin
+      first = start - 1;
+      for (int i = 0; i < 4; i++) schedule_strobe(i, first, sample[i]);
+    end else begin
+      first = start - 48;
+      for (int i = 0; i < 4; i++) if (present[i]) schedule_strobe(i, first + (opens_set(present, i) ? 0 : rand_range(0, 20)), sample[i]);
+    end
+    if (with_mic) schedule_strobe(4, first, mic_value);
+    wait_until(start + 1);
+    if (last_start != start) fail($sformatf("set with inputs 0x%0h from cycle %0d: no frame start at %0d", present, first, start));
+    if (stimulus == STIM_PLANT) plant_shift(last_spk, sample[0]);
+    next_start = start + frame_spacing;
+  endtask
+
+  // A set inside the busy window of the frame that has just started, all in
+  // one cycle when complete, or closing on the time-out inside the window.
+  task discarded_set(bit [3:0] present);
+    int sample[4];
+    int discards_before;
+    longint base;
+    longint first;
+    longint start;
+    base = last_start;
+    discards_before = discards;
+    make_samples(sample);
+    if (present == SET_FULL) begin
+      first = base + OVERRUN_SPACING;
+      start = first + 1;
+      for (int i = 0; i < 4; i++) schedule_strobe(i, first, sample[i]);
+    end else begin
+      first = base + OVERRUN_TIMEOUT_FIRST;
+      start = first + 48;
+      for (int i = 0; i < 4; i++) if (present[i]) schedule_strobe(i, first + (opens_set(present, i) ? 0 : rand_range(0, 10)), sample[i]);
+    end
+    wait_until(start + SPK_TIMEOUT + 2);
+    wait_outputs();
+    if (discards == discards_before) fail($sformatf("set with inputs 0x%0h at %0d cycles into a frame was not discarded", present, start - base));
+    next_start = cycle + 60;
+  endtask
+
+  // one word over the bus, also judged against the model
+  task read_word(int filter, int tap, output bit [31:0] word);
+    bit ok;
+    watch_start(filter, tap);
+    readback(filter, tap, word, ok);
+    if (ok) watch_judge($sformatf("errhold: readback filter %0d tap %0d", filter, tap), word);
+    else rb_watch = 0;
+  endtask
+
+  // error strobe of frame n, as a cycle of its set counted from t0
+  localparam int ERROR_NEVER = -1;
+  localparam int ERROR_LAST_IN_SET = 47;
+  localparam int ERROR_AFTER_SET = 48;
+
+  // A set that closes on the time-out in cycle t0+47, with the error strobe
+  // in cycle t0+error_cycle. With the error in the last cycle of the set,
+  // ref1 is the input left out. With the error after the set, the other
+  // three come early and the error strobe opens a set of its own, which times
+  // out inside the busy window and is discarded.
+  task run_edge_set(int error_cycle, bit strong_error);
+    int sample[4];
+    int mic_value;
+    bit with_mic;
+    int discards_before;
+    longint start;
+    longint first;
+    start = pick_start(80);
+    first = start - 48;
+    make_samples(sample);
+    if (strong_error) sample[2] = ERROR_STRONG;
+    with_mic = mic_turn(mic_value);
+    discards_before = discards;
+    schedule_strobe(0, first, sample[0]);
+    if (error_cycle > ERROR_LAST_IN_SET) schedule_strobe(1, first + rand_range(0, 20), sample[1]);
+    schedule_strobe(2, first + error_cycle, sample[2]);
+    schedule_strobe(3, first + rand_range(0, 20), sample[3]);
+    if (with_mic) schedule_strobe(4, first, mic_value);
+    wait_until(start + 1);
+    if (last_start != start) fail($sformatf("error strobe at t0+%0d: no frame start at t0+48 (cycle %0d)", error_cycle, start));
+    if (stimulus == STIM_PLANT) plant_shift(last_spk, sample[0]);
+    next_start = start + frame_spacing;
+
+    if (error_cycle > ERROR_LAST_IN_SET) begin
+      wait_until(first + error_cycle + 48);
+      wait_outputs();
+      if (discards != discards_before + 1) fail($sformatf("error strobe at t0+%0d: the set that it opened was not discarded", error_cycle));
+    end
+  endtask
+
+  // Frame n closes on the time-out after a frame with a strong error, so
+  // frame n adapts on e(n-1). Frame n+1 holds w0, w1 and s when the error
+  // strobe of frame n was missing from its set, and adapts otherwise. Frame
+  // n+2 adapts on the strong error of frame n+1. The words are read in the
+  // idle time between frames.
+  task check_hold_directly(int error_cycle);
+    int filters[3] = '{RB_W0, RB_W1, RB_S};
+    string names[3] = '{"w0", "w1", "s"};
+    // A tap stays put when its history word is close to zero, so each filter
+    // is judged on four taps and counts as moved when any of them moves.
+    int taps[3][4] = '{'{3, 17, 40, 101}, '{70, 9, 33, 88}, '{5, 21, 60, 117}};
+    // b tap 1 is in slice 0, which frame n+1 runs as a mic frame
+    int b_tap = 1;
+    bit [31:0] words[4][3][4];
+    bit [31:0] b_words[4];
+    bit hold_expected;
+    string where;
+    hold_expected = (error_cycle == ERROR_NEVER || error_cycle > ERROR_LAST_IN_SET);
+    where = (error_cycle == ERROR_NEVER) ? "no error strobe" : $sformatf("error strobe at t0+%0d", error_cycle);
+
+    while (frames_to_mic != 2) run_frame();
+    run_set(SET_FULL, 1);
+    for (int point = 0; point < 4; point++) begin
+      wait_outputs();
+      wait_until(last_start + WINDOW_LIMIT + 2);
+      for (int f = 0; f < 3; f++)
+        for (int i = 0; i < 4; i++) read_word(filters[f], taps[f][i], words[point][f][i]);
+      read_word(RB_B, b_tap, b_words[point]);
+
+      // frames n and n+1 are judged before frame n+2 starts
+      if (point >= 2) begin
+        for (int f = 0; f < 3; f++) begin
+          string message;
+          string tap_list;
+          int first_moved[4];
+          for (int p = 1; p <= point; p++) begin
+            first_moved[p] = -1;
+            for (int i = 3; i >= 0; i--) if (words[p][f][i] != words[p - 1][f][i]) first_moved[p] = i;
+          end
+          tap_list = $sformatf("taps %0d, %0d, %0d and %0d", taps[f][0], taps[f][1], taps[f][2], taps[f][3]);
+          message = "";
+          if (point == 2 && first_moved[1] < 0) message = $sformatf("%s did not move in frame n (%s)", names[f], tap_list);
+          if (point == 2 && hold_expected && first_moved[2] >= 0)
+            message = $sformatf("%s tap %0d moved from 0x%08h to 0x%08h in frame n+1, after a reused error sample", names[f], taps[f][first_moved[2]],
+                                words[1][f][first_moved[2]], words[2][f][first_moved[2]]);
+          if (point == 2 && !hold_expected && first_moved[2] < 0)
+            message = $sformatf("%s did not move in frame n+1, although frame n had its own error sample (%s)", names[f], tap_list);
+          if (point == 3 && first_moved[3] < 0) message = $sformatf("%s did not move in frame n+2 (%s)", names[f], tap_list);
+          if (message != "") begin
+            fail($sformatf("%s: %s", where, message));
+            $display("BENCH FAIL errhold, %s: %s", where, message);
+          end
+        end
+      end
+
+      if (point < 3) next_start = cycle + 60;
+      if (point == 0 && error_cycle == ERROR_NEVER) run_set(SET_NO_ERROR, 0);
+      else if (point == 0) run_edge_set(error_cycle, 1);
+      else if (point == 1) run_set(SET_FULL, 1);
+      else if (point == 2) run_set(SET_FULL, 0);
+    end
+
+    for (int f = 0; f < 3; f++)
+      for (int i = 0; i < 4; i++)
+        $display("%s: %s tap %0d before frame n and after frames n, n+1 and n+2: 0x%08h 0x%08h 0x%08h 0x%08h",
+                 where, names[f], taps[f][i], words[0][f][i], words[1][f][i], words[2][f][i], words[3][f][i]);
+    begin
+      string outcome;
+      outcome = (b_words[2] != b_words[1]) ? "moved" : "did not move";
+      $display("%s: b tap %0d %s in frame n+1", where, b_tap, outcome);
+    end
+  endtask
+
+  task test_errhold();
+    start_up();
+    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd0);
+    stimulus = STIM_PLANT;
+    frame_spacing = 365;
+    max_spread = 16;
+    next_start = cycle + 80;
+    run_frames(HOLD_WARM_FRAMES);
+
+    // error strobe never, in the last cycle of its set and just after it
+    check_hold_directly(ERROR_NEVER);
+    check_flags(0, 1, 0, "no error strobe");
+    check_hold_directly(ERROR_LAST_IN_SET);
+    check_flags(0, 1, 0, "error strobe at t0+47");
+    check_hold_directly(ERROR_AFTER_SET);
+    check_flags(0, 1, 1, "error strobe at t0+48");
+
+    // error strobe missing at points of the convergence run
+    for (int point = 0; point < 4; point++) begin
+      run_frames(30);
+      run_set(SET_NO_ERROR, 0);
+    end
+    run_frames(4);
+
+    // two in a row, and a miss followed by a set missing only a reference
+    run_set(SET_NO_ERROR, 0);
+    run_set(SET_NO_ERROR, 0);
+    run_frames(3);
+    run_set(SET_NO_ERROR, 0);
+    run_set(SET_NO_REF0, 0);
+    run_frames(3);
+
+    // only a reference or the forward input missing: no hold
+    run_set(SET_NO_REF1, 0);
+    run_frames(2);
+    run_set(SET_NO_FWD, 0);
+    run_frames(2);
+
+    // A discarded set between two frames neither sets nor clears the hold,
+    // whether it is complete or closes on the time-out.
+    run_set(SET_NO_ERROR, 0);
+    discarded_set(SET_FULL);
+    run_frames(3);
+    run_set(SET_NO_ERROR, 0);
+    discarded_set(SET_NO_REF0);
+    run_frames(3);
+    run_set(SET_NO_ERROR, 0);
+    discarded_set(SET_NO_ERROR);
+    run_frames(3);
+    run_set(SET_FULL, 1);
+    discarded_set(SET_NO_ERROR);
+    run_frames(3);
+    check_flags(0, 1, 1, "reused error sample");
+
+    wait_outputs();
+    check_coefficients("errhold", 2);
+  endtask
+
+  // ------------------------------------------------------------------
   // Run
   // ------------------------------------------------------------------
   task run();
@@ -2390,12 +2650,14 @@
       "bist": test_bist();
       "testmode": test_testmode();
       "readback": test_readback();
+      "errhold": test_errhold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_outputs();
     wait_cycles(20);
 
-    $display("frames %0d, speaker samples %0d, canceller samples %0d, discarded sets %0d, readbacks of a later frame %0d", frames_started, spk_seen, fbc_seen, discards, readback_later);
+    $display("frames %0d, speaker samples %0d, canceller samples %0d, discarded sets %0d, readbacks of a later frame %0d, frames held after a reused error sample %0d",
+             frames_started, spk_seen, fbc_seen, discards, readback_later, held_frames);
     $display("FIGURE frame_cycles %0d", frame_window);
     $display("FIGURE latency_cycles %0d", latency_max);
     $display("canceller sample %0d cycles after its frame start", fbc_offset);
