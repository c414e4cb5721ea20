// Windflower-ANC reference model, frame by frame and bit-exact.
//
// wf_model holds every filter, history and 48 kHz period state of the
// specification's frame algorithm and computes one frame per call. The testbench
// feeds it the samples that formed each frame and the settings in force, and
// compares the speaker and canceller samples and the read-back words with the
// design. wf_strobe_model turns per-cycle strobes into frame starts by the
// specification's strobe rules.
`timescale 1ns/1ps

package wf_model_pkg;

  localparam int SAMPLE_MAX = 32767;
  localparam int SAMPLE_MIN = -32768;
  localparam int COEF_MAX = 8388607;
  localparam int COEF_MIN = -8388608;
  localparam int UNITY_GAIN = 128;
  localparam int FBC_START_GAIN = 32;

  localparam int CONTROL_TAPS = 256;
  localparam int MODEL_TAPS = 128;
  localparam int CANCEL_TAPS = 128;
  localparam int PREFILTER_TAPS = 16;
  localparam int LANES = 4;
  localparam int SEGMENT = 32;
  localparam int SLICE_TAPS_PER_LANE = 4;

  // CTRL bits
  localparam int CTRL_ANC_EN = 0;
  localparam int CTRL_ADAPT_C = 1;
  localparam int CTRL_ADAPT_S = 2;
  localparam int CTRL_FBC_EN = 3;
  localparam int CTRL_ADAPT_B = 4;
  localparam int CTRL_ADAPT_P = 5;
  localparam int CTRL_NOISE_EN = 6;

  // readback filter codes
  localparam int RB_W0 = 0;
  localparam int RB_W1 = 1;
  localparam int RB_S = 2;
  localparam int RB_B = 3;
  localparam int RB_A = 4;

  typedef struct {
    bit [6:0] ctrl;
    bit [19:0] mu_c;
    bit [19:0] mu_s;
    bit [19:0] mu_b;
    bit [19:0] mu_p;
    bit [3:0] noise_shift;
    bit [31:0] tapen_c0;
    bit [31:0] tapen_c1;
    bit [15:0] tapen_s;
    bit [15:0] tapen_b;
    bit [15:0] tapen_p;
  } wf_config_t;

  typedef struct {
    int ref0;
    int ref1;
    int err;
    int fwd;
    int mic;
    bit mic_frame;
    bit bypass;
    // the set closed on the time-out without an error strobe
    bit err_missing;
  } wf_frame_in_t;

  typedef struct {
    int spk;
    bit fbc_valid;
    int fbc;
    bit p_frame;
    // the injected noise v, and whether a canceller slice ran
    int noise;
    bit b_slice;
  } wf_frame_out_t;

  function automatic wf_config_t reset_config();
    wf_config_t cfg;
    cfg.ctrl = '0;
    cfg.mu_c = '0;
    cfg.mu_s = '0;
    cfg.mu_b = '0;
    cfg.mu_p = '0;
    cfg.noise_shift = 4'hF;
    cfg.tapen_c0 = '1;
    cfg.tapen_c1 = '1;
    cfg.tapen_s = '1;
    cfg.tapen_b = '1;
    cfg.tapen_p = '1;
    return cfg;
  endfunction

  // Arithmetic primitives

  function automatic int sat16(longint value);
    if (value > SAMPLE_MAX) return SAMPLE_MAX;
    if (value < SAMPLE_MIN) return SAMPLE_MIN;
    return int'(value);
  endfunction

  function automatic int sat24(longint value);
    if (value > COEF_MAX) return COEF_MAX;
    if (value < COEF_MIN) return COEF_MIN;
    return int'(value);
  endfunction

  // Sums are kept modulo 2^48.
  function automatic longint wrap48(longint acc);
    bit [47:0] low;
    low = acc[47:0];
    return longint'($signed(low));
  endfunction

  function automatic int rnd22(longint acc);
    return sat16((wrap48(acc) + (64'sd1 <<< 21)) >>> 22);
  endfunction

  function automatic int step(int x, bit [19:0] mu);
    longint mant;
    int shift;
    mant = longint'(mu[15:0]);
    shift = int'(mu[19:16]);
    return sat16((longint'(x) * mant + (64'sd1 <<< (15 + shift))) >>> (16 + shift));
  endfunction

  function automatic longint delta(int me, int history, int gain);
    return (longint'(me) * longint'(history) * longint'(gain) + (64'sd1 <<< 22)) >>> 23;
  endfunction

  // canceller and prefilter, 2^8 times the step of delta
  function automatic longint fdelta(int me, int history, int gain);
    return (longint'(me) * longint'(history) * longint'(gain) + (64'sd1 <<< 14)) >>> 15;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int canceller_gain(int coef);
    int gain;
    gain = FBC_START_GAIN + (abs_int(coef) >> 14);
    return (gain > 255) ? 255 : gain;
  endfunction

  function automatic int to_signed16(bit [15:0] value);
    return int'($signed(value));
  endfunction

  class wf_model;

    // coefficients
    int w0[CONTROL_TAPS];
    int w1[CONTROL_TAPS];
    int s[MODEL_TAPS];
    int b[CANCEL_TAPS];
    int b_gain[CANCEL_TAPS];
    int a[PREFILTER_TAPS + 1];

    // 384 kHz histories, tap 0 newest
    int x0_hist[CONTROL_TAPS];
    int x1_hist[CONTROL_TAPS];
    int x0f_hist[CONTROL_TAPS];
    int x1f_hist[CONTROL_TAPS];
    int v_hist[MODEL_TAPS + 1];
    int x0f_next;
    int x1f_next;
    int err_prev;
    int f_prev;

    // hold(n) of the next frame to run
    bit hold;

    // 48 kHz histories and period state
    int u_hist[CANCEL_TAPS];
    int uw_hist[CANCEL_TAPS];
    int c_hist[PREFILTER_TAPS + 2];
    bit period_active;
    int period_frame;
    longint spk_sum;
    longint acc_b;
    int me_b;
    int qp_prev;
    int qb_last;
    int uwn_last;
    longint power_c;
    longint power_uw;
    longint recip_p;
    longint recip_b;

    // noise
    bit [22:0] lfsr;

    // frame bookkeeping
    longint frame_count;
    longint last_mic_frame;
    bit have_mic_frame;

    function new();
      core_reset();
    endfunction

    // The testbench follows two readings where the specification leaves an
    // order free, so it needs a deep copy.
    function wf_model clone();
      wf_model copy;
      copy = new();
      copy.w0 = w0;
      copy.w1 = w1;
      copy.s = s;
      copy.b = b;
      copy.b_gain = b_gain;
      copy.a = a;
      copy.x0_hist = x0_hist;
      copy.x1_hist = x1_hist;
      copy.x0f_hist = x0f_hist;
      copy.x1f_hist = x1f_hist;
      copy.v_hist = v_hist;
      copy.x0f_next = x0f_next;
      copy.x1f_next = x1f_next;
      copy.err_prev = err_prev;
      copy.f_prev = f_prev;
      copy.hold = hold;
      copy.u_hist = u_hist;
      copy.uw_hist = uw_hist;
      copy.c_hist = c_hist;
      copy.period_active = period_active;
      copy.period_frame = period_frame;
      copy.spk_sum = spk_sum;
      copy.acc_b = acc_b;
      copy.me_b = me_b;
      copy.qp_prev = qp_prev;
      copy.qb_last = qb_last;
      copy.uwn_last = uwn_last;
      copy.power_c = power_c;
      copy.power_uw = power_uw;
      copy.recip_p = recip_p;
      copy.recip_b = recip_b;
      copy.lfsr = lfsr;
      copy.frame_count = frame_count;
      copy.last_mic_frame = last_mic_frame;
      copy.have_mic_frame = have_mic_frame;
      return copy;
    endfunction

    // A weighted sum of the whole state, to find copies that have become equal
    function longint digest();
      longint sum;
      sum = 0;
      for (int k = 0; k < CONTROL_TAPS; k++)
        sum = sum * 3 + w0[k] + 5 * w1[k] + 7 * x0_hist[k] + 11 * x1_hist[k] + 13 * x0f_hist[k] + 17 * x1f_hist[k];
      for (int k = 0; k < MODEL_TAPS; k++)
        sum = sum * 3 + s[k] + 5 * b[k] + 7 * b_gain[k] + 11 * v_hist[k] + 13 * u_hist[k] + 17 * uw_hist[k];
      for (int i = 0; i < PREFILTER_TAPS + 2; i++) sum = sum * 3 + c_hist[i] + ((i <= PREFILTER_TAPS) ? 5 * a[i] : 0);
      sum = sum * 3 + x0f_next + 5 * x1f_next + 7 * err_prev + 11 * f_prev + 13 * period_frame + 17 * int'(period_active) + 19 * int'(hold);
      sum = sum * 3 + spk_sum + 5 * acc_b + 7 * me_b + 11 * qp_prev + 13 * qb_last + 17 * uwn_last;
      sum = sum * 3 + power_c + 5 * power_uw + 7 * lfsr + 11 * frame_count + 13 * last_mic_frame + 17 * int'(have_mic_frame);
      return sum;
    endfunction

    function void core_reset();
      lfsr = 23'h000001;
      frame_count = 0;
      have_mic_frame = 0;
      last_mic_frame = 0;
      hold = 0;
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < CONTROL_TAPS; k++) begin
        w0[k] = 0;
        w1[k] = 0;
        x0_hist[k] = 0;
        x1_hist[k] = 0;
        x0f_hist[k] = 0;
        x1f_hist[k] = 0;
      end
      for (int k = 0; k < MODEL_TAPS; k++) s[k] = 0;
      for (int k = 0; k <= MODEL_TAPS; k++) v_hist[k] = 0;
      for (int k = 0; k < CANCEL_TAPS; k++) begin
        b[k] = 0;
        b_gain[k] = FBC_START_GAIN;
        u_hist[k] = 0;
        uw_hist[k] = 0;
      end
      for (int i = 0; i <= PREFILTER_TAPS; i++) a[i] = 0;
      for (int i = 0; i < PREFILTER_TAPS + 2; i++) c_hist[i] = 0;
      x0f_next = 0;
      x1f_next = 0;
      err_prev = 0;
      f_prev = 0;
      period_active = 0;
      period_frame = 0;
      spk_sum = 0;
      acc_b = 0;
      me_b = 0;
      qp_prev = 0;
      qb_last = 0;
      uwn_last = 0;
      power_c = 0;
      power_uw = 0;
      recip_p = 0;
      recip_b = 0;
    endfunction

    // 16 LFSR steps, first new bit in bit 15
    function bit [15:0] lfsr_advance();
      bit [15:0] bits;
      bit fresh;
      for (int i = 0; i < 16; i++) begin
        fresh = lfsr[22] ^ lfsr[17];
        lfsr = {lfsr[21:0], fresh};
        bits[15 - i] = fresh;
      end
      return bits;
    endfunction

    // The frame start takes a latched mic strobe when the previous mic
    // frame, bypass frames included, lies at least two frames back. The
    // memory clear leaves this alone, like the rest of the sample path.
    function bit mic_allowed();
      return !have_mic_frame || (frame_count - last_mic_frame >= 2);
    endfunction

    function wf_frame_out_t frame(wf_frame_in_t in, wf_config_t cfg);
      wf_frame_out_t out;
      bit [15:0] noise_bits;
      int v;
      bit anc_en;
      bit held;

      // Every frame start, bypass frames included, takes the hold and sets
      // it from its own set. The memory clear leaves it alone.
      held = hold;
      hold = in.err_missing;

      noise_bits = lfsr_advance();
      v = cfg.ctrl[CTRL_NOISE_EN] ? (to_signed16(noise_bits) >>> cfg.noise_shift) : 0;
      out.fbc_valid = in.mic_frame;
      out.fbc = in.mic;
      out.p_frame = 0;
      out.noise = v;
      out.b_slice = 0;
      if (in.mic_frame) begin
        have_mic_frame = 1;
        last_mic_frame = frame_count;
      end
      frame_count++;

      if (in.bypass) begin
        out.spk = sat16(longint'(in.fwd) + v);
        return out;
      end

      shift_384k(in.ref0, in.ref1, v);
      if (in.mic_frame) out.fbc = boundary(in.mic, cfg);

      // C0 and C1
      begin
        longint acc;
        int y;
        int me_c;
        acc = 0;
        for (int k = 0; k < CONTROL_TAPS; k++) begin
          if (cfg.tapen_c0[k / 8]) acc += longint'(w0[k]) * x0_hist[k];
          if (cfg.tapen_c1[k / 8]) acc += longint'(w1[k]) * x1_hist[k];
        end
        y = rnd22(acc);
        anc_en = cfg.ctrl[CTRL_ANC_EN];
        out.spk = sat16(longint'(in.fwd) - (anc_en ? y : 0) + v);
        me_c = (anc_en && cfg.ctrl[CTRL_ADAPT_C] && !held) ? step(err_prev, cfg.mu_c) : 0;
        for (int k = 0; k < CONTROL_TAPS; k++) begin
          if (cfg.tapen_c0[k / 8]) w0[k] = sat24(w0[k] + delta(me_c, x0f_hist[k], UNITY_GAIN));
          if (cfg.tapen_c1[k / 8]) w1[k] = sat24(w1[k] + delta(me_c, x1f_hist[k], UNITY_GAIN));
        end
      end

      // F0 and F1, with the model before this frame's update
      begin
        longint acc0;
        longint acc1;
        acc0 = 0;
        acc1 = 0;
        for (int k = 0; k < MODEL_TAPS; k++) begin
          if (cfg.tapen_s[k / 8]) begin
            acc0 += longint'(s[k]) * x0_hist[k];
            acc1 += longint'(s[k]) * x1_hist[k];
          end
        end
        x0f_next = rnd22(acc0);
        x1f_next = rnd22(acc1);
      end

      // A: model on the injected noise; tap k pairs with the next tap's word
      begin
        longint acc;
        int f;
        int me_a;
        acc = 0;
        for (int k = 0; k < MODEL_TAPS; k++)
          if (cfg.tapen_s[k / 8]) acc += longint'(s[k]) * v_hist[k];
        f = sat16(longint'(in.err) - rnd22(acc));
        me_a = (cfg.ctrl[CTRL_ADAPT_S] && !held) ? step(f_prev, cfg.mu_s) : 0;
        for (int k = 0; k < MODEL_TAPS; k++)
          if (cfg.tapen_s[k / 8]) s[k] = sat24(s[k] + delta(me_a, v_hist[k + 1], UNITY_GAIN));
        err_prev = in.err;
        f_prev = f;
      end

      // B: one canceller slice a frame, first eight frames of a period
      if (period_active && period_frame < 8) begin
        bit fbc_en;
        int me;
        out.b_slice = 1;
        fbc_en = cfg.ctrl[CTRL_FBC_EN];
        me = (fbc_en && cfg.ctrl[CTRL_ADAPT_B]) ? me_b : 0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int i = 0; i < SLICE_TAPS_PER_LANE; i++) begin
            int k;
            k = SEGMENT * lane + SLICE_TAPS_PER_LANE * period_frame + i;
            if (cfg.tapen_b[k / 8]) begin
              if (fbc_en) acc_b += longint'(b[k]) * u_hist[k];
              b[k] = sat24(b[k] + fdelta(me, uw_hist[k], b_gain[k]));
              b_gain[k] = canceller_gain(b[k]);
            end
          end
        end
      end

      if (period_active && period_frame < 8) spk_sum += out.spk;

      // P: prefilter in the frame after the mic frame
      if (period_active && period_frame == 1) begin
        out.p_frame = 1;
        prefilter(cfg);
      end

      if (period_active) period_frame++;
      return out;
    endfunction

    function void shift_384k(int ref0, int ref1, int v);
      for (int k = CONTROL_TAPS - 1; k > 0; k--) begin
        x0_hist[k] = x0_hist[k - 1];
        x1_hist[k] = x1_hist[k - 1];
        x0f_hist[k] = x0f_hist[k - 1];
        x1f_hist[k] = x1f_hist[k - 1];
      end
      x0_hist[0] = ref0;
      x1_hist[0] = ref1;
      x0f_hist[0] = x0f_next;
      x1f_hist[0] = x1f_next;
      for (int k = MODEL_TAPS; k > 0; k--) v_hist[k] = v_hist[k - 1];
      v_hist[0] = v;
    endfunction

    // Period boundary at the start of a mic frame: cancelled sample, history
    // shift, power estimates, the next period's term and the reciprocals.
    function int boundary(int mic, wf_config_t cfg);
      int c;
      int u_new;
      longint square;
      c = cfg.ctrl[CTRL_FBC_EN] ? sat16(longint'(mic) - rnd22(acc_b)) : mic;
      square = longint'(c) * longint'(c);
      power_c = power_c - (power_c >>> 4) + (square >>> 4);
      for (int i = PREFILTER_TAPS + 1; i > 0; i--) c_hist[i] = c_hist[i - 1];
      c_hist[0] = c;

      u_new = sat16((spk_sum + 4) >>> 3);
      for (int k = CANCEL_TAPS - 1; k > 0; k--) begin
        u_hist[k] = u_hist[k - 1];
        uw_hist[k] = uw_hist[k - 1];
      end
      u_hist[0] = u_new;
      uw_hist[0] = uwn_last;
      square = longint'(uwn_last) * longint'(uwn_last);
      power_uw = power_uw - (power_uw >>> 7) + (square >>> 7);

      me_b = step(qb_last, cfg.mu_b);
      period_active = 1;
      period_frame = 0;
      spk_sum = 0;
      acc_b = 0;

      recip_p = (64'sd1 <<< 23) / ((power_c >> 15) + 16);
      recip_b = (64'sd1 <<< 23) / ((power_uw >> 15) + 16);
      return c;
    endfunction

    function void prefilter(wf_config_t cfg);
      longint acc_c;
      longint acc_u;
      int cw;
      int me_p;
      acc_c = 0;
      acc_u = 0;
      for (int i = 1; i <= PREFILTER_TAPS; i++) begin
        if (cfg.tapen_p[i - 1]) begin
          acc_c += longint'(a[i]) * c_hist[i];
          acc_u += longint'(a[i]) * u_hist[1 + i];
        end
      end
      cw = sat16(longint'(c_hist[0]) - rnd22(acc_c));
      uwn_last = sat16(longint'(u_hist[1]) - rnd22(acc_u));
      me_p = cfg.ctrl[CTRL_ADAPT_P] ? step(qp_prev, cfg.mu_p) : 0;
      for (int i = 1; i <= PREFILTER_TAPS; i++)
        if (cfg.tapen_p[i - 1]) a[i] = sat24(a[i] + fdelta(me_p, c_hist[1 + i], UNITY_GAIN));
      qp_prev = sat16((longint'(cw) * recip_p + (64'sd1 <<< 15)) >>> 16);
      qb_last = sat16((longint'(cw) * recip_b + (64'sd1 <<< 15)) >>> 16);
    endfunction

    // Control-filter sum of the next frame without its two new samples at tap 0, in the two
    // halves that the lane pairs add (lanes 0 and 1 hold taps 0 to 63 of each 128-tap block).
    function void control_pair_sums(wf_config_t cfg, output longint pair[2]);
      pair[0] = 0;
      pair[1] = 0;
      for (int k = 1; k < CONTROL_TAPS; k++) begin
        int p;
        p = (k % 128) / 64;
        if (cfg.tapen_c0[k / 8]) pair[p] += longint'(w0[k]) * x0_hist[k - 1];
        if (cfg.tapen_c1[k / 8]) pair[p] += longint'(w1[k]) * x1_hist[k - 1];
      end
    endfunction

    // Terms of the next boundary and P: the cancelled sample is c = sat16(mic - feedback), and
    // P whitens it to cw = sat16(c - prediction).
    function void cw_terms(wf_config_t cfg, output int feedback, output int prediction, output int first_tap);
      longint acc_c;
      acc_c = 0;
      for (int i = 1; i <= PREFILTER_TAPS; i++)
        if (cfg.tapen_p[i - 1]) acc_c += longint'(a[i]) * c_hist[i - 1];
      prediction = rnd22(acc_c);
      feedback = cfg.ctrl[CTRL_FBC_EN] ? rnd22(acc_b) : 0;
      first_tap = cfg.tapen_p[0] ? a[1] : 0;
    endfunction

    // The readback word {gain, coefficient} for the RB_SEL filter code and
    // 8-bit tap field. Prefilter tap t is a(t+1), and codes 5 to 7 read as 4.
    function bit [31:0] read_word(int filter, int tap);
      bit [23:0] coef;
      bit [7:0] gain;
      gain = 8'(UNITY_GAIN);
      case (filter)
        RB_W0: coef = 24'(w0[tap % CONTROL_TAPS]);
        RB_W1: coef = 24'(w1[tap % CONTROL_TAPS]);
        RB_S: coef = 24'(s[tap % MODEL_TAPS]);
        RB_B: begin
          coef = 24'(b[tap % CANCEL_TAPS]);
          gain = 8'(b_gain[tap % CANCEL_TAPS]);
        end
        default: coef = 24'(a[tap % PREFILTER_TAPS + 1]);
      endcase
      return {gain, coef};
    endfunction

    function int tap_count(int filter);
      case (filter)
        RB_W0, RB_W1: return CONTROL_TAPS;
        RB_S, RB_B: return MODEL_TAPS;
        default: return PREFILTER_TAPS;
      endcase
    endfunction

  endclass

  // Strobe rules at the ports. Call cycle() once per clk_core edge with the
  // strobes sampled at that edge. It reports a complete (or timed-out) set.
  class wf_strobe_model;
    localparam int SPREAD_LIMIT = 32;
    // last cycle of a set, counted from its first strobe
    localparam int SET_LAST = 47;

    int held[4];
    bit pending[4];
    bit collecting;
    longint first_cycle;
    int mic_held;
    bit mic_pending;
    bit ev_double;
    bit ev_missing;
    bit err_missing;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 4; i++) begin
        held[i] = 0;
        pending[i] = 0;
      end
      collecting = 0;
      mic_held = 0;
      mic_pending = 0;
      ev_double = 0;
      ev_missing = 0;
      err_missing = 0;
    endfunction

    // valid/data order: ref0, ref1, err, fwd. Returns 1 when a set is complete
    // in this cycle; the frame then starts in the next cycle. err_missing
    // then tells whether it closed on the time-out without an error strobe.
    function bit cycle(longint now, bit [3:0] valid, int data[4], bit mic_valid, int mic_data);
      bit complete;
      complete = 0;
      if (mic_valid) begin
        if (mic_pending) ev_double = 1;
        mic_pending = 1;
        mic_held = mic_data;
      end
      for (int i = 0; i < 4; i++) begin
        if (valid[i]) begin
          if (pending[i]) ev_double = 1;
          pending[i] = 1;
          held[i] = data[i];
          if (!collecting) begin
            collecting = 1;
            first_cycle = now;
          end
        end
      end
      if (collecting) begin
        if (pending[0] && pending[1] && pending[2] && pending[3]) begin
          complete = 1;
          err_missing = 0;
        end else if (now - first_cycle >= SET_LAST) begin
          complete = 1;
          ev_missing = 1;
          err_missing = !pending[2];
        end
      end
      if (complete) begin
        collecting = 0;
        for (int i = 0; i < 4; i++) pending[i] = 0;
      end
      return complete;
    endfunction

    // Called at a frame start: takes the latched mic strobe when allowed.
    function bit take_mic(bit allowed, output int mic);
      mic = mic_held;
      if (mic_pending && allowed) begin
        mic_pending = 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
