// Canceller convergence on random decaying feedback paths, run on the reference model
`timescale 1ns/1ps

module canceller_paths;
  import wf_model_pkg::*;

  localparam int BOUND_PERIODS = 2515;
  localparam int FRAMES_PER_PERIOD = 8;
  localparam real TARGET_LEVEL = 0.01;
  localparam real COEF_SCALE = 4194304.0;
  localparam real DECAY = 24.0;
  localparam real PATH_NORM = 0.5;

  int seed = 1;
  int first_path = 0;
  int paths = 50;
  int adapt_p = 1;
  int amplitude = 12000;
  int period_limit = 60000;
  int report_every = 0;

  bit [63:0] random_state;
  int feedback_path[CANCEL_TAPS];

  // splitmix64, so that a path and its input do not depend on the simulator
  function automatic bit [63:0] next_random();
    bit [63:0] z;
    random_state += 64'h9E3779B97F4A7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  function automatic void seed_stream(int path, int stream);
    random_state = (64'(seed) * 64'h100000001B3) ^ (64'(path) << 8) ^ 64'(stream);
    void'(next_random());
  endfunction

  function automatic void make_path(int path);
    real value[CANCEL_TAPS];
    real energy;
    seed_stream(path, 1);
    energy = 0.0;
    for (int k = 0; k < CANCEL_TAPS; k++) begin
      value[k] = gaussian() * $exp(-k / DECAY);
      energy += value[k] ** 2;
    end
    for (int k = 0; k < CANCEL_TAPS; k++)
      feedback_path[k] = int'(value[k] * PATH_NORM / $sqrt(energy) * COEF_SCALE);
  endfunction

  // same measure as test=canceller
  function automatic real misalignment(wf_model model);
    real error;
    real energy;
    error = 0.0;
    energy = 0.0;
    for (int k = 0; k < CANCEL_TAPS; k++) begin
      error += (real'(feedback_path[k]) - real'(model.b[k])) ** 2;
      energy += real'(feedback_path[k]) ** 2;
    end
    return error / energy;
  endfunction

  // mic sample of a period: the path on u(q-2-k), taken before the mic frame shifts u in
  function automatic int mic_sample(wf_model model);
    longint acc;
    acc = 0;
    for (int k = 0; k < CANCEL_TAPS; k++) acc += longint'(feedback_path[k]) * model.u_hist[k];
    return sat16((acc + (64'sd1 <<< 21)) >>> 22);
  endfunction

  function automatic void run_path(int path, output int reached, output real level_at_bound);
    wf_model model;
    wf_config_t cfg;
    wf_frame_in_t in;
    wf_frame_out_t out;
    real level;

    model = new();
    cfg = reset_config();
    cfg.ctrl[CTRL_FBC_EN] = 1;
    cfg.ctrl[CTRL_ADAPT_B] = 1;
    cfg.ctrl[CTRL_ADAPT_P] = adapt_p[0];
    cfg.mu_b = 20'h0FFFF;
    cfg.mu_p = 20'h28000;
    make_path(path);
    seed_stream(path, 2);

    in.ref0 = 0;
    in.ref1 = 0;
    in.err = 0;
    in.bypass = 0;
    in.err_missing = 0;
    reached = 0;
    level_at_bound = 1.0;
    for (int period = 1; period <= period_limit; period++) begin
      in.fwd = int'(next_random() % 64'(2 * amplitude + 1)) - amplitude;
      for (int frame = 0; frame < FRAMES_PER_PERIOD; frame++) begin
        in.mic_frame = (frame == 0);
        in.mic = in.mic_frame ? mic_sample(model) : 0;
        out = model.frame(in, cfg);
      end
      level = misalignment(model);
      if (report_every > 0 && period % report_every == 0)
        $display("#   path %0d period %0d: %.2f dB", path, period, 10.0 * $log10(level));
      if (reached == 0 && level <= TARGET_LEVEL) reached = period;
      if (period == BOUND_PERIODS) level_at_bound = level;
      if (reached != 0 && period >= BOUND_PERIODS && report_every == 0) break;
    end
  endfunction

  initial begin
    int reached;
    real level_at_bound;
    int in_bound;
    int slowest;
    int slowest_path;
    real slowest_level;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first=%d", first_path));
    void'($value$plusargs("paths=%d", paths));
    void'($value$plusargs("adapt_p=%d", adapt_p));
    void'($value$plusargs("amplitude=%d", amplitude));
    void'($value$plusargs("limit=%d", period_limit));
    void'($value$plusargs("every=%d", report_every));

    $display("# seed %0d, paths %0d to %0d, ADAPT_P %0d, MU_B 0x0FFFF, MU_P 0x28000, u uniform +-%0d",
             seed, first_path, first_path + paths - 1, adapt_p, amplitude);
    $display("# path  periods_to_20dB  dB_at_%0d", BOUND_PERIODS);
    in_bound = 0;
    slowest = 0;
    slowest_path = -1;
    slowest_level = 0.0;
    for (int path = first_path; path < first_path + paths; path++) begin
      int periods;
      run_path(path, reached, level_at_bound);

      // a path that never gets there counts as one period past the limit
      periods = (reached == 0) ? period_limit + 1 : reached;
      if (reached == 0) $display("%6d  >%0d  %.2f", path, period_limit, 10.0 * $log10(level_at_bound));
      else $display("%6d  %6d  %.2f", path, reached, 10.0 * $log10(level_at_bound));
      if (reached != 0 && reached <= BOUND_PERIODS) in_bound++;
      if (periods > slowest) begin
        slowest = periods;
        slowest_path = path;
        slowest_level = level_at_bound;
      end
    end
    $display("SUMMARY adapt_p=%0d paths=%0d within_%0d=%0d slowest=%0d path=%0d dB_at_%0d=%.2f",
             adapt_p, paths, BOUND_PERIODS, in_bound, slowest, slowest_path, BOUND_PERIODS,
             10.0 * $log10(slowest_level));
    $finish;
  end

endmodule
