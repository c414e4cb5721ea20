// Self-checking top-level testbench of windflower_anc against wf_model.
`timescale 1ns/1ps

interface wf_core_if (input logic clk_core);
  logic        rst_core_n;
  logic [15:0] smp_ref0_data;
  logic [15:0] smp_ref1_data;
  logic [15:0] smp_err_data;
  logic [15:0] smp_fwd_data;
  logic [15:0] smp_mic_data;
  logic        smp_ref0_valid;
  logic        smp_ref1_valid;
  logic        smp_err_valid;
  logic        smp_fwd_valid;
  logic        smp_mic_valid;
  logic [15:0] smp_spk_data;
  logic        smp_spk_valid;
  logic [15:0] smp_fbc_data;
  logic        smp_fbc_valid;
  logic        test_bist_start;
  logic        test_bist_done;
  logic        test_bist_fail;
  logic        test_mode;
  logic        scan_run;
endinterface

package wf_bench_pkg;
  import wf_model_pkg::*;
  import wf_ahb_pkg::*;

  // Register map
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_MU_C = 12'h010;
  localparam bit [11:0] A_MU_S = 12'h014;
  localparam bit [11:0] A_MU_B = 12'h018;
  localparam bit [11:0] A_MU_P = 12'h01C;
  localparam bit [11:0] A_NOISE = 12'h020;
  localparam bit [11:0] A_TAPEN_C0 = 12'h030;
  localparam bit [11:0] A_TAPEN_C1 = 12'h034;
  localparam bit [11:0] A_TAPEN_S = 12'h038;
  localparam bit [11:0] A_TAPEN_B = 12'h03C;
  localparam bit [11:0] A_TAPEN_P = 12'h040;
  localparam bit [11:0] A_RB_SEL = 12'h050;
  localparam bit [11:0] A_RB_DATA = 12'h054;
  localparam bit [11:0] A_BIST_CTRL = 12'h060;
  localparam bit [11:0] A_BIST_RESULT = 12'h064;
  localparam bit [31:0] ID_VALUE = 32'h5746_4131;

  localparam int ST_CLEAR_DONE = 0;
  localparam int ST_BIST_BUSY = 1;
  localparam int ST_BIST_DONE = 2;
  localparam int ST_BIST_FAIL = 3;
  localparam int ST_RB_READY = 4;
  localparam int ST_DOUBLE = 8;
  localparam int ST_MISSING = 9;
  localparam int ST_OVERRUN = 10;

  // Timing rules from the specification, in clk_core cycles
  localparam int LATENCY_LIMIT = 160;
  localparam int WINDOW_LIMIT = 260;
  // busy window of a frame that runs: without a canceller slice, with one, P frame
  localparam int WINDOW_NO_SLICE = 242;
  localparam int WINDOW_SLICE = 246;
  localparam int WINDOW_P_FRAME = 254;
  // closest frame starts with the decimators' strobes within 32 cycles
  localparam int START_SPACING_MIN = 364 - 32;
  localparam int SETTINGS_WINDOW = 64;
  // Frame starts this close to the end of a clear or a BIST request may go
  // either way, so the bench follows both outcomes until the outputs decide.
  localparam int CLEAR_SURE_BUSY = 240;
  localparam int CLEAR_SURE_DONE = 290;
  localparam int BIST_TAKE_MAX = 40;
  localparam int BIST_CYCLES_MAX = 11000;
  // BIST length from the grant, and from a pin edge with the sequencer idle: 3 cycles to
  // synchronise the pin and form the request, 2 more to the grant, measured on the RTL
  localparam int BIST_GRANT_TO_DONE = 10259;
  localparam int BIST_PIN_TO_GRANT = 5;
  localparam int BIST_PIN_TO_REQUEST = 3;
  localparam int BIST_STATUS_POLLS = 8;
  localparam int SPK_TIMEOUT = 200;
  // reset lengths: the specification's minimum (60 ns of rst_core_n, here 9 core cycles, and one hclk
  // period of hresetn), and the 1 us chip-level pulse
  localparam int CORE_RESET_MIN = 9;
  localparam int BUS_RESET_MIN = 1;
  localparam int CORE_RESET_LONG = 141;
  localparam int BUS_RESET_LONG = 50;
  // The settings are sent again after the core reset. The bench takes them
  // as written this many cycles after the release.
  localparam int RESEND_DELAY = 40;

  class wf_bench;
    virtual wf_core_if core;
    virtual wf_ahb_if ahb;
    wf_ahb_master master;

    function new(virtual wf_core_if core, virtual wf_ahb_if ahb);
      this.core = core;
      this.ahb = ahb;
      master = new(ahb);
    endfunction

  // Run state
  string test_name;
  int seed;
  int errors = 0;
  bit verbose = 0;
  bit trace = 0;
  int shown = 0;
  longint cycle = 0;

  function void fail(string message);
    errors++;
    if (shown < 40) $display("ERROR @%0d cycle %0d: %s", $time, cycle, message);
    else if (shown == 40) $display("ERROR: further errors not shown");
    shown++;
  endfunction

  function int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function int rand_sample(int amplitude);
    return rand_range(-amplitude, amplitude);
  endfunction

  // ------------------------------------------------------------------
  // Model candidates
  //
  // Where the specification lets an outcome go either way (a frame start
  // against the end of a clear or a BIST request, a settings write inside the
  // window before a frame start), the bench forks the model and drops each
  // copy that the design's outputs contradict. Candidate 0 is the primary one.
  // ------------------------------------------------------------------
  localparam int CANDIDATES = 4;
  wf_model cand[CANDIDATES];
  bit rb_watch = 0;
  int rb_filter;
  int rb_tap;
  bit [31:0] rb_words[CANDIDATES][$];
  bit alive[CANDIDATES];
  wf_config_t cand_cfg[CANDIDATES];
  int cand_version[CANDIDATES];
  string cand_tag[CANDIDATES];

  typedef struct {
    wf_config_t cfg;
    longint written;
  } version_t;
  version_t versions[$];
  wf_config_t shadow;

  typedef struct {
    longint start;
    longint number;
    int kind;
    bit has[CANDIDATES];
    int value[CANDIDATES];
  } expect_t;
  expect_t spk_expect[$];
  expect_t fbc_expect[$];

  localparam int KIND_PLAIN = 0;
  localparam int KIND_MIC = 1;
  localparam int KIND_P = 2;
  localparam int KIND_BYPASS = 3;
  string kind_name[4] = '{"plain", "mic", "P", "bypass"};

  function int primary();
    for (int c = 0; c < CANDIDATES; c++) if (alive[c]) return c;
    return 0;
  endfunction

  function int fork_candidate(int source, string tag);
    for (int c = 0; c < CANDIDATES; c++) begin
      if (!alive[c]) begin
        cand[c] = cand[source].clone();
        alive[c] = 1;
        cand_cfg[c] = cand_cfg[source];
        cand_version[c] = cand_version[source];
        cand_tag[c] = tag;
        rb_words[c] = rb_words[source];
        foreach (spk_expect[i]) begin
          spk_expect[i].has[c] = spk_expect[i].has[source];
          spk_expect[i].value[c] = spk_expect[i].value[source];
        end
        foreach (fbc_expect[i]) begin
          fbc_expect[i].has[c] = fbc_expect[i].has[source];
          fbc_expect[i].value[c] = fbc_expect[i].value[source];
        end
        return c;
      end
    end
    fail($sformatf("bench: no free model candidate for %s", tag));
    return -1;
  endfunction

  // Drop candidates that disagree with an observed value. When none agrees
  // the primary one is kept so that checking goes on.
  function bit judge(string what, bit has[CANDIDATES], int value[CANDIDATES], int observed);
    int first;
    bit any;
    first = primary();
    any = 0;
    for (int c = 0; c < CANDIDATES; c++)
      if (alive[c] && has[c] && value[c] == observed) any = 1;
    if (!any) begin
      fail($sformatf("%s: design %0d, model %0d (%s)", what, observed, value[first], cand_tag[first]));
      return 0;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      if (alive[c] && !(has[c] && value[c] == observed)) begin
        alive[c] = 0;
        if (verbose) $display("cycle %0d: %s decided against candidate %s", cycle, what, cand_tag[c]);
      end
    end
    return 1;
  endfunction

  function void merge_candidates();
    longint digest[CANDIDATES];
    for (int c = 0; c < CANDIDATES; c++) if (alive[c]) digest[c] = cand[c].digest();
    for (int c = 1; c < CANDIDATES; c++) begin
      if (!alive[c]) continue;
      for (int d = 0; d < c; d++) begin
        if (alive[d] && cand_cfg[d] == cand_cfg[c] && digest[d] == digest[c]) begin
          alive[c] = 0;
          if (cand_version[c] > cand_version[d]) cand_version[d] = cand_version[c];
          break;
        end
      end
    end
  endfunction

  function void models_core_reset();
    for (int c = 0; c < CANDIDATES; c++) if (alive[c]) cand[c].core_reset();
  endfunction

  // A lone candidate keeps no tag of a fork that was decided before the clear.
  function void models_clear();
    int count;
    for (int c = 0; c < CANDIDATES; c++) if (alive[c]) cand[c].clear();
    merge_candidates();
    count = 0;
    for (int c = 0; c < CANDIDATES; c++) if (alive[c]) count++;
    if (count == 1) cand_tag[primary()] = "spec";
  endfunction

  // ------------------------------------------------------------------
  // Settings
  //
  // Every register write makes a new version of the settings. A frame start
  // applies those written at least SETTINGS_WINDOW cycles before it and forks
  // the model on any written closer.
  // ------------------------------------------------------------------
  function void push_version(longint written);
    version_t entry;
    entry.cfg = shadow;
    entry.written = written;
    versions.push_back(entry);
  endfunction

  function void apply_versions(longint start);
    int newest_sure;
    int newest;
    newest = versions.size() - 1;
    newest_sure = 0;
    for (int v = 0; v <= newest; v++) if (versions[v].written <= start - SETTINGS_WINDOW) newest_sure = v;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (alive[c] && cand_version[c] < newest_sure) begin
        cand_version[c] = newest_sure;
        cand_cfg[c] = versions[newest_sure].cfg;
      end
    end
    if (newest > newest_sure) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (alive[c] && cand_version[c] < newest) begin
          int other;
          other = fork_candidate(c, "settings-now");
          if (other >= 0) begin
            cand_version[other] = newest;
            cand_cfg[other] = versions[newest].cfg;
          end
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Strobe schedule and the core-side monitor
  // ------------------------------------------------------------------
  typedef struct {
    bit [4:0] valid;
    int data[5];
  } drive_t;
  drive_t schedule[longint];

  wf_strobe_model strobes;
  bit core_in_reset = 0;
  bit random_drive = 0;
  bit reset_seen = 0;
  bit reset_held = 0;
  longint core_release = -1000000;
  bit bist_requested = 0;
  longint bist_request_cycle = 0;
  bit bist_done_seen = 0;
  longint bist_done_cycle = -1000000;
  bit bist_done_last = 0;
  int bist_done_count = 0;

  longint last_start = -1000000;
  int last_kind = KIND_PLAIN;
  longint frames_started = 0;
  int spk_seen = 0;
  int fbc_seen = 0;
  int latency_max = 0;
  int latency_min = 1000000;
  bit latency_reported = 0;
  int fbc_offset = -1;
  int discards = 0;
  int held_frames = 0;
  bit expect_overrun = 0;

  // a set whose spacing leaves the decision to the design
  bit deferred = 0;
  longint deferred_start;
  wf_frame_in_t deferred_in;
  int deferred_base_kind;
  int min_accepted[4] = '{1000000, 1000000, 1000000, 1000000};
  int max_discarded[4] = '{0, 0, 0, 0};

  task schedule_strobe(int channel, longint at, int value);
    drive_t entry;
    if (at <= cycle + 1) fail($sformatf("bench: strobe scheduled for past cycle %0d", at));
    if (schedule.exists(at)) entry = schedule[at];
    else entry.valid = '0;
    entry.valid[channel] = 1;
    entry.data[channel] = value;
    schedule[at] = entry;
  endtask

  function int frame_mode(longint start);
    // 0 normal, 1 bypass, 2 either
    if (start <= core_release + CLEAR_SURE_BUSY) return 1;
    if (start < core_release + CLEAR_SURE_DONE) return 2;
    if (bist_requested && start <= bist_request_cycle + BIST_TAKE_MAX) return 2;
    if (bist_requested) return 1;
    if (start <= bist_done_cycle + CLEAR_SURE_BUSY) return 1;
    if (start < bist_done_cycle + CLEAR_SURE_DONE) return 2;
    return 0;
  endfunction

  int last_spk = 0;
  // speaker sample of the last frame as a frame that runs and as a bypass
  // frame, and its busy window from the specification
  int last_run_spk = 0;
  int last_bypass_spk = 0;
  int last_window = 0;

  function void start_frame(longint start, wf_frame_in_t base);
    expect_t spk_entry;
    expect_t fbc_entry;
    int mode;
    int mic_value;
    bit mic_taken;
    int kind;
    bit bypass[CANDIDATES];
    bit was_alive[CANDIDATES];
    bit run_seen;

    merge_candidates();
    apply_versions(start);
    mode = frame_mode(start);
    if (cand[primary()].hold && mode == 0) held_frames++;
    foreach (bypass[c]) bypass[c] = (mode == 1);
    if (mode == 2) begin
      was_alive = alive;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (was_alive[c]) begin
          int other;
          other = fork_candidate(c, "bypass");
          if (other >= 0) bypass[other] = 1;
        end
      end
    end

    mic_taken = strobes.take_mic(cand[primary()].mic_allowed(), mic_value);
    spk_entry.start = start;
    spk_entry.number = frames_started;
    fbc_entry.start = start;
    fbc_entry.number = frames_started;
    kind = KIND_PLAIN;
    run_seen = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      wf_frame_in_t in;
      wf_frame_out_t out;
      spk_entry.has[c] = 0;
      fbc_entry.has[c] = 0;
      if (!alive[c]) continue;
      in = base;
      in.mic_frame = mic_taken;
      in.mic = mic_value;
      in.bypass = bypass[c];
      if (trace && c == primary())
        $display("TRACE %0d %0d %0d %0d %0d %0d %0d %0d %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h", start, in.ref0, in.ref1, in.err, in.fwd,
                 in.mic_frame, in.mic, in.bypass, cand_cfg[c].ctrl, cand_cfg[c].mu_c, cand_cfg[c].mu_s, cand_cfg[c].mu_b, cand_cfg[c].mu_p,
                 cand_cfg[c].noise_shift, cand_cfg[c].tapen_c0, cand_cfg[c].tapen_c1, cand_cfg[c].tapen_s, cand_cfg[c].tapen_b, cand_cfg[c].tapen_p);
      out = cand[c].frame(in, cand_cfg[c]);
      spk_entry.has[c] = 1;
      spk_entry.value[c] = out.spk;
      fbc_entry.has[c] = out.fbc_valid;
      fbc_entry.value[c] = out.fbc;
      if (rb_watch) rb_words[c].push_back(cand[c].read_word(rb_filter, rb_tap));
      last_bypass_spk = sat16(longint'(in.fwd) + out.noise);
      if (!in.bypass && !run_seen) begin
        run_seen = 1;
        last_run_spk = out.spk;
        last_window = out.p_frame ? WINDOW_P_FRAME : out.b_slice ? WINDOW_SLICE : WINDOW_NO_SLICE;
      end
      if (c == primary()) begin
        kind = in.bypass ? KIND_BYPASS : out.fbc_valid ? KIND_MIC : out.p_frame ? KIND_P : KIND_PLAIN;
        last_spk = out.spk;
      end
    end
    spk_entry.kind = kind;
    spk_expect.push_back(spk_entry);
    if (verbose) $display("cycle %0d: frame %0d starts at %0d, %s, spk %0d", cycle, frames_started, start, kind_name[kind], spk_entry.value[primary()]);
    if (fbc_entry.has[primary()]) fbc_expect.push_back(fbc_entry);
    last_start = start;
    last_kind = kind;
    frames_started++;
  endfunction

  function void set_complete(longint start);
    wf_frame_in_t in;
    in.ref0 = strobes.held[0];
    in.ref1 = strobes.held[1];
    in.err = strobes.held[2];
    in.fwd = strobes.held[3];
    in.mic = 0;
    in.mic_frame = 0;
    in.bypass = 0;
    in.err_missing = strobes.err_missing;
    if (deferred) begin
      fail("bench: a strobe set completed while the previous one is undecided");
      deferred = 0;
    end
    if (start - last_start <= WINDOW_LIMIT) begin
      deferred = 1;
      deferred_start = start;
      deferred_in = in;
      deferred_base_kind = last_kind;
    end else begin
      start_frame(start, in);
    end
  endfunction

  function void record_spacing(bit accepted);
    int spacing;
    spacing = int'(deferred_start - last_start);
    if (accepted) begin
      if (spacing < min_accepted[deferred_base_kind]) min_accepted[deferred_base_kind] = spacing;
    end else begin
      if (spacing > max_discarded[deferred_base_kind]) max_discarded[deferred_base_kind] = spacing;
    end
  endfunction

  function void check_spk(int observed);
    expect_t entry;
    int latency;
    if (spk_expect.size() == 0 && deferred) begin
      record_spacing(1);
      deferred = 0;
      start_frame(deferred_start, deferred_in);
    end
    if (spk_expect.size() == 0) begin
      fail($sformatf("core.smp_spk_valid with no frame started (data %0d)", observed));
      return;
    end
    entry = spk_expect.pop_front();
    latency = int'(cycle - entry.start);
    void'(judge($sformatf("speaker sample of frame %0d (%s, start %0d%s)", entry.number, kind_name[entry.kind], entry.start,
                          (impulse_frame >= 0 && entry.number >= impulse_frame && entry.number < impulse_frame + CONTROL_TAPS)
                            ? $sformatf(", impulse at tap %0d", entry.number - impulse_frame) : ""),
                entry.has, entry.value, observed));
    if (latency < 1 || latency > LATENCY_LIMIT)
      fail($sformatf("frame %0d latency %0d cycles", entry.number, latency));
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (latency_max != latency_min && !latency_reported) begin
      fail($sformatf("latency not fixed: %0d to %0d cycles (frame %0d, %s)", latency_min, latency_max, entry.number, kind_name[entry.kind]));
      latency_reported = 1;
    end
    spk_seen++;
  endfunction

  function void check_fbc(int observed);
    expect_t entry;
    if (fbc_expect.size() == 0) begin
      fail($sformatf("core.smp_fbc_valid with no mic frame (data %0d)", observed));
      return;
    end
    entry = fbc_expect.pop_front();
    void'(judge($sformatf("canceller sample of frame %0d (start %0d)", entry.number, entry.start), entry.has, entry.value, observed));
    if (cycle < entry.start + 1 || cycle > entry.start + LATENCY_LIMIT)
      fail($sformatf("canceller sample of frame %0d left %0d cycles after its start", entry.number, cycle - entry.start));
    if (fbc_offset < 0) fbc_offset = int'(cycle - entry.start);
    else if (fbc_offset != int'(cycle - entry.start))
      fail($sformatf("canceller sample offset changed from %0d to %0d cycles", fbc_offset, cycle - entry.start));
    fbc_seen++;
  endfunction

  task monitor();
    forever begin
    @(negedge core.clk_core);
    begin
    drive_t entry;
    int data[4];
    bit complete;
    cycle++;

    // outputs produced at the last rising edge
    if (!core_in_reset) begin
      if (core.smp_spk_valid) check_spk(to_signed16(core.smp_spk_data));
      if (core.smp_fbc_valid) check_fbc(to_signed16(core.smp_fbc_data));
      if (deferred && cycle > deferred_start + SPK_TIMEOUT) begin
        record_spacing(0);
        deferred = 0;
        discards++;
        expect_overrun = 1;
      end
      if (spk_expect.size() > 0 && cycle > spk_expect[0].start + SPK_TIMEOUT) begin
        fail($sformatf("no speaker sample for frame %0d (start %0d)", spk_expect[0].number, spk_expect[0].start));
        void'(spk_expect.pop_front());
      end
      if (fbc_expect.size() > 0 && cycle > fbc_expect[0].start + 400) begin
        fail($sformatf("no canceller sample for frame %0d (start %0d)", fbc_expect[0].number, fbc_expect[0].start));
        void'(fbc_expect.pop_front());
      end
    end

    if (!core.rst_core_n && reset_held && reset_seen && !random_drive) begin
      if (core.smp_spk_valid || core.smp_fbc_valid || core.test_bist_done || core.test_bist_fail || core.smp_spk_data != 0 || core.smp_fbc_data != 0)
        fail("outputs not at rest while core.rst_core_n is low");
    end

    // BIST end seen at the pin
    if (core.test_bist_done && !bist_done_last && !core_in_reset) begin
      bist_done_count++;
      bist_done_cycle = cycle;
      if (bist_requested) begin
        bist_requested = 0;
        models_clear();
      end
    end
    bist_done_last = core.test_bist_done;
    reset_held = !core.rst_core_n;

    // strobes for this cycle; data lines carry noise between strobes
    if (schedule.exists(cycle)) begin
      entry = schedule[cycle];
      schedule.delete(cycle);
    end else begin
      entry.valid = '0;
    end
    if (random_drive) entry.valid = 5'($urandom);
    core.smp_ref0_valid = entry.valid[0];
    core.smp_ref1_valid = entry.valid[1];
    core.smp_err_valid = entry.valid[2];
    core.smp_fwd_valid = entry.valid[3];
    core.smp_mic_valid = entry.valid[4];
    core.smp_ref0_data = entry.valid[0] ? 16'(entry.data[0]) : 16'($urandom);
    core.smp_ref1_data = entry.valid[1] ? 16'(entry.data[1]) : 16'($urandom);
    core.smp_err_data = entry.valid[2] ? 16'(entry.data[2]) : 16'($urandom);
    core.smp_fwd_data = entry.valid[3] ? 16'(entry.data[3]) : 16'($urandom);
    core.smp_mic_data = entry.valid[4] ? 16'(entry.data[4]) : 16'($urandom);

    if (core_in_reset || !core.rst_core_n) begin
      strobes.reset();
    end else begin
      for (int i = 0; i < 4; i++) data[i] = entry.valid[i] ? to_signed16(16'(entry.data[i])) : 0;
      complete = strobes.cycle(cycle, entry.valid[3:0], data, entry.valid[4], entry.valid[4] ? to_signed16(16'(entry.data[4])) : 0);
      if (complete) set_complete(cycle + 1);
    end
    end
    end
  endtask

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------
  task wait_cycles(int count);
    repeat (count) @(negedge core.clk_core);
  endtask

  task wait_until(longint at);
    while (cycle < at) @(negedge core.clk_core);
  endtask

  task wait_outputs();
    int guard;
    guard = 0;
    while ((spk_expect.size() > 0 || fbc_expect.size() > 0 || deferred) && guard < 2000) begin
      @(negedge core.clk_core);
      guard++;
    end
  endtask

  // ------------------------------------------------------------------
  // Bus access
  // ------------------------------------------------------------------
  task bus_access(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size,
                            output bit [31:0] rdata, output bit error);
    bit protocol_error;
    master.single(addr, write, wdata, size, rdata, error, protocol_error);
    if (protocol_error) fail($sformatf("AHB protocol: %s 0x%03h took too long or a one-cycle ERROR", write ? "write" : "read", addr));
    check_stray_rdata($sformatf("%s 0x%03h", write ? "write" : "read", addr));
  endtask

  function void check_stray_rdata(string where);
    if (master.stray_rdata != 0 && !random_drive)
      fail($sformatf("ahb.hrdata 0x%08h outside a read data phase (%0d cycles, %s)", master.stray_value, master.stray_rdata, where));
    master.stray_rdata = 0;
  endfunction

  task reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    bus_access(addr, 0, 0, 3'd2, data, error);
    if (error) fail($sformatf("read 0x%03h got ERROR", addr));
  endtask

  function void shadow_store(bit [11:0] addr, bit [31:0] data);
    case (addr)
      A_CTRL: shadow.ctrl = data[6:0];
      A_MU_C: shadow.mu_c = data[19:0];
      A_MU_S: shadow.mu_s = data[19:0];
      A_MU_B: shadow.mu_b = data[19:0];
      A_MU_P: shadow.mu_p = data[19:0];
      A_NOISE: shadow.noise_shift = data[3:0];
      A_TAPEN_C0: shadow.tapen_c0 = data;
      A_TAPEN_C1: shadow.tapen_c1 = data;
      A_TAPEN_S: shadow.tapen_s = data[15:0];
      A_TAPEN_B: shadow.tapen_b = data[15:0];
      A_TAPEN_P: shadow.tapen_p = data[15:0];
      default: ;
    endcase
  endfunction

  task reg_write(bit [11:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] unused;
    bus_access(addr, 1, data, 3'd2, unused, error);
    if (error) fail($sformatf("write 0x%03h got ERROR", addr));
    shadow_store(addr, data);
    push_version(cycle);
  endtask

  task expect_error(bit [11:0] addr, bit write, bit [2:0] size, string why);
    bit error;
    bit [31:0] data;
    bus_access(addr, write, 32'hFFFF_FFFF, size, data, error);
    if (!error) fail($sformatf("%s 0x%03h size %0d (%s) got OKAY", write ? "write" : "read", addr, size, why));
  endtask

  function bit [31:0] shadow_word(bit [11:0] addr);
    case (addr)
      A_CTRL: return 32'(shadow.ctrl);
      A_MU_C: return 32'(shadow.mu_c);
      A_MU_S: return 32'(shadow.mu_s);
      A_MU_B: return 32'(shadow.mu_b);
      A_MU_P: return 32'(shadow.mu_p);
      A_NOISE: return 32'(shadow.noise_shift);
      A_TAPEN_C0: return shadow.tapen_c0;
      A_TAPEN_C1: return shadow.tapen_c1;
      A_TAPEN_S: return 32'(shadow.tapen_s);
      A_TAPEN_B: return 32'(shadow.tapen_b);
      A_TAPEN_P: return 32'(shadow.tapen_p);
      default: return 0;
    endcase
  endfunction

  task configure(bit [6:0] ctrl, bit [19:0] mu_c, bit [19:0] mu_s, bit [19:0] mu_b, bit [19:0] mu_p, bit [3:0] noise);
    reg_write(A_MU_C, 32'(mu_c));
    reg_write(A_MU_S, 32'(mu_s));
    reg_write(A_MU_B, 32'(mu_b));
    reg_write(A_MU_P, 32'(mu_p));
    reg_write(A_NOISE, 32'(noise));
    reg_write(A_CTRL, 32'(ctrl));
  endtask

  // STATUS sticky flags against what the bench caused, then cleared
  task check_flags(bit double_expected, bit missing_expected, bit overrun_expected, string where);
    bit [31:0] status;
    reg_read(A_STATUS, status);
    if (status[ST_DOUBLE] != double_expected) fail($sformatf("%s: STATUS.DOUBLE %0d, expected %0d", where, status[ST_DOUBLE], double_expected));
    if (status[ST_MISSING] != missing_expected) fail($sformatf("%s: STATUS.MISSING %0d, expected %0d", where, status[ST_MISSING], missing_expected));
    if (status[ST_OVERRUN] != overrun_expected) fail($sformatf("%s: STATUS.OVERRUN %0d, expected %0d", where, status[ST_OVERRUN], overrun_expected));
    reg_write_status(32'h0000_0700);
    reg_read(A_STATUS, status);
    if (status[10:8] != 0) fail($sformatf("%s: STATUS flags 0x%0h left after W1C", where, status[10:8]));
    strobes.ev_double = 0;
    strobes.ev_missing = 0;
    expect_overrun = 0;
  endtask

  task reg_write_status(bit [31:0] data);
    bit error;
    bit [31:0] unused;
    bus_access(A_STATUS, 1, data, 3'd2, unused, error);
    if (error) fail("STATUS write got ERROR");
  endtask

  // ------------------------------------------------------------------
  // Coefficient readback
  // ------------------------------------------------------------------
  task readback(int filter, int tap, output bit [31:0] word, output bit ok);
    bit [31:0] status;
    bit error;
    bit [31:0] unused;
    int polls;
    bus_access(A_RB_SEL, 1, {16'd0, 8'(tap), 5'd0, 3'(filter)}, 3'd2, unused, error);
    ok = 0;
    if (error) begin
      fail($sformatf("RB_SEL write (filter %0d tap %0d) got ERROR", filter, tap));
      return;
    end
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (!status[ST_RB_READY] && polls < 200);
    if (!status[ST_RB_READY]) begin
      fail($sformatf("RB_READY did not rise for filter %0d tap %0d", filter, tap));
      return;
    end
    reg_read(A_RB_DATA, word);
    ok = 1;
  endtask

  int readback_later = 0;

  // The word is the one left by any frame between the request and RB_READY,
  // so the bench keeps the model's word after each of them.
  function void watch_start(int filter, int tap);
    rb_watch = 1;
    rb_filter = filter;
    rb_tap = tap;
    for (int c = 0; c < CANDIDATES; c++) begin
      rb_words[c].delete();
      if (alive[c]) rb_words[c].push_back(cand[c].read_word(filter, tap));
    end
  endfunction

  function void watch_judge(string what, bit [31:0] word);
    bit any;
    bit match[CANDIDATES];
    int first;
    first = primary();
    any = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      match[c] = 0;
      if (!alive[c]) continue;
      foreach (rb_words[c][i]) if (rb_words[c][i] == word) match[c] = 1;
      if (match[c]) any = 1;
      if (match[c] && c == first && rb_words[c][0] != word) readback_later++;
    end
    rb_watch = 0;
    if (!any) begin
      fail($sformatf("%s is 0x%08h, model 0x%08h (%s)", what, word, rb_words[first][0], cand_tag[first]));
      return;
    end
    for (int c = 0; c < CANDIDATES; c++) if (alive[c] && !match[c]) alive[c] = 0;
  endfunction

  task check_readback(int filter, int tap, string where);
    bit [31:0] word;
    bit ok;
    watch_start(filter, tap);
    readback(filter, tap, word, ok);
    if (!ok) begin
      rb_watch = 0;
      return;
    end
    watch_judge($sformatf("%s: readback filter %0d tap %0d", where, filter, tap), word);
  endtask

  // every segment end and lane boundary, and a few random taps
  task check_coefficients(string where, int extra);
    int taps[$];
    for (int filter = RB_W0; filter <= RB_A; filter++) begin
      int count;
      count = cand[primary()].tap_count(filter);
      taps.delete();
      if (filter == RB_A) begin
        for (int t = 0; t < count; t++) taps.push_back(t);
      end else begin
        for (int t = 0; t < count; t += SEGMENT) begin
          taps.push_back(t);
          taps.push_back(t + SEGMENT - 1);
        end
        if (filter == RB_B) begin
          taps.push_back(3);
          taps.push_back(7);
          taps.push_back(32 + 28);
        end
        for (int i = 0; i < extra; i++) taps.push_back(rand_range(0, count - 1));
      end
      foreach (taps[i]) check_readback(filter, taps[i], where);
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------
  longint next_start = 0;
  int frame_spacing = 280;
  int max_spread = 16;
  int mic_every = 8;
  int frames_to_mic = 0;
  int stimulus = 0;

  localparam int STIM_BROADBAND = 0;
  localparam int STIM_PLANT = 1;
  localparam int STIM_QUIET = 2;
  localparam int STIM_FEEDBACK = 3;
  // white forward input, uniform, 6,928 rms (-13.5 dBFS)
  localparam int FEEDBACK_INPUT = 12000;
  localparam int STIM_BOUNDARY = 4;
  localparam int STIM_BELOW = 5;
  localparam int STIM_FILL = 6;
  localparam int BOUNDARY_FRAMES = 12;
  localparam int FAR_PAIR_TAP = 64;
  localparam int FILL_FRAMES = FAR_PAIR_TAP + 1;

  bit saturate_cw = 0;
  int cw_hits = 0;
  int boundary_hits = 0;
  int below_hits = 0;
  int fill_frame = 0;

  // bench acoustics: error mic hears a delayed primary and secondary path
  int plant_spk[8];
  int plant_ref0[8];
  int feedback_path[CANCEL_TAPS];
  int impulse_ref0 = 0;
  longint impulse_frame = -1;
  int impulse_ref1 = 0;

  function void plant_shift(int spk, int ref0);
    for (int i = 7; i > 0; i--) begin
      plant_spk[i] = plant_spk[i - 1];
      plant_ref0[i] = plant_ref0[i - 1];
    end
    plant_spk[0] = spk;
    plant_ref0[0] = ref0;
  endfunction

  function void make_samples(output int sample[4]);
    case (stimulus)
      STIM_PLANT: begin
        sample[0] = rand_sample(16000);
        sample[1] = rand_sample(2000);
        sample[2] = sat16((longint'(plant_spk[1]) + plant_ref0[3]) / 2 + rand_sample(200));
        sample[3] = 0;
      end
      STIM_QUIET: begin
        sample[0] = impulse_ref0;
        sample[1] = impulse_ref1;
        sample[2] = 0;
        sample[3] = 0;
        impulse_ref0 = 0;
        impulse_ref1 = 0;
      end
      STIM_FEEDBACK: begin
        sample[0] = 0;
        sample[1] = 0;
        sample[2] = 0;
        sample[3] = rand_sample(FEEDBACK_INPUT);
      end
      STIM_BOUNDARY: begin
        sample[0] = rand_sample(32767);
        sample[1] = rand_sample(32767);
        sample[2] = 0;
        sample[3] = 0;
        if (find_boundary_samples(0, sample[0], sample[1])) boundary_hits++;
      end
      STIM_BELOW: begin
        sample[0] = rand_sample(32767);
        sample[1] = rand_sample(32767);
        sample[2] = 0;
        sample[3] = 0;
        if (find_boundary_samples(1, sample[0], sample[1])) below_hits++;
      end
      STIM_FILL: begin
        sample[0] = rand_sample(32767);
        sample[1] = rand_sample(32767);
        sample[2] = 0;
        sample[3] = 0;
        if (fill_frame >= FILL_FRAMES - FAR_PAIR_TAP && fill_frame < FILL_FRAMES - FAR_PAIR_TAP + BOUNDARY_FRAMES)
          plan_far_pair(sample[0], sample[1]);
        fill_frame++;
      end
      default: begin
        sample[0] = rand_sample(32767);
        sample[1] = rand_sample(32767);
        sample[2] = rand_sample(24000);
        sample[3] = rand_sample(12000);
      end
    endcase
  endfunction

  // Picks ref0 and ref1 so that the next control-filter sum S lies at most 63 above a rounding
  // boundary ((S + 2^21) mod 2^22 < 64) with bit 6 set in both lane-pair sums. An error of 64 in
  // either pair sum then moves y by one LSB. It gives up when the far pair's bit 6 is clear.
  // With below set, S lies 1 to 8 below a boundary instead, with no condition on the pairs, so a
  // sum that comes out 8 or more too high in any lane moves y up by one LSB.
  // Tap 0 alone can miss every window when its two coefficients share a large factor, so among
  // the hits we take one that leaves the frame after it a reachable window through tap 1.
  function bit find_boundary_samples(bit below, inout int ref0, inout int ref1);
    localparam longint BELOW_SPAN = 8;
    longint pair[2];
    longint next_pair[2];
    longint w0_first;
    longint w1_first;
    longint w0_second;
    longint w1_second;
    longint near_sum;
    longint floor_offset;
    longint ceiling_offset;
    longint next_floor;
    bit steer;
    bit found;
    int p;
    wf_config_t cfg;
    p = primary();
    cfg = cand_cfg[p];
    cand[p].control_pair_sums(cfg, pair);
    if (!below && !pair[1][6]) return 0;
    floor_offset = below ? (64'sd1 <<< 22) - BELOW_SPAN : (pair[1] & 63);
    ceiling_offset = below ? (64'sd1 <<< 22) : 64;
    w0_first = control_tap(0, 0);
    w1_first = control_tap(1, 0);
    if (w0_first == 0) return 0;

    // window of the frame after, with the filters still
    known_pair_sums(1, next_pair);
    w0_second = control_tap(0, 1);
    w1_second = control_tap(1, 1);
    next_floor = below ? (64'sd1 <<< 22) - BELOW_SPAN : (next_pair[1] & 63);
    steer = (cand[p].err_prev == 0) && (below || next_pair[1][6]);

    found = 0;
    for (int trial = 0; trial < 64; trial++) begin
      int x1;
      longint offset;
      x1 = (trial == 0) ? ref1 : rand_sample(32767);
      near_sum = pair[0] + pair[1] + w1_first * x1 + w0_first * SAMPLE_MIN;
      offset = (near_sum + (64'sd1 <<< 21)) & ((64'sd1 <<< 22) - 1);
      for (int x0 = SAMPLE_MIN; x0 <= SAMPLE_MAX; x0++) begin
        if (offset >= floor_offset && offset < ceiling_offset) begin
          longint near_pair;
          longint y;
          near_pair = near_sum - pair[1];
          y = (near_sum + (64'sd1 <<< 21)) >>> 22;
          if ((below || near_pair[6]) && y > -30000 && y < 30000) begin
            longint next_sum;
            if (!found) begin
              ref0 = x0;
              ref1 = x1;
              found = 1;
            end
            next_sum = next_pair[0] + next_pair[1] + w0_second * x0 + w1_second * x1;
            if (!steer || window_reachable(next_sum, next_floor, below ? (64'sd1 <<< 22) : 64)) begin
              ref0 = x0;
              ref1 = x1;
              return 1;
            end
          end
        end
        near_sum += w0_first;
        offset = (offset + w0_first) & ((64'sd1 <<< 22) - 1);
      end
    end
    return found;
  endfunction

  // enabled control-filter coefficient, 0 when its block is off
  function longint control_tap(bit second, int tap);
    wf_config_t cfg;
    cfg = cand_cfg[primary()];
    if (second) return cfg.tapen_c1[tap / 8] ? longint'(cand[primary()].w1[tap]) : 0;
    return cfg.tapen_c0[tap / 8] ? longint'(cand[primary()].w0[tap]) : 0;
  endfunction

  // The pair sums that the frame `later` frames after the next one will add from taps
  // later + 1 on, which hold samples already sent. They hold only while the filters stay put.
  function void known_pair_sums(int later, output longint pair[2]);
    int p;
    p = primary();
    pair[0] = 0;
    pair[1] = 0;
    for (int k = later + 1; k < CONTROL_TAPS; k++) begin
      int half;
      half = (k % 128) / 64;
      if (cand_cfg[p].tapen_c0[k / 8]) pair[half] += longint'(cand[p].w0[k]) * cand[p].x0_hist[k - 1 - later];
      if (cand_cfg[p].tapen_c1[k / 8]) pair[half] += longint'(cand[p].w1[k]) * cand[p].x1_hist[k - 1 - later];
    end
  endfunction

  // Whether tap 0 can still put a sum in the offset window [low, high) of some boundary. Its
  // terms step in multiples of the coefficients' common factor, within half their full reach.
  function bit window_reachable(longint sum, longint low, longint high);
    longint a;
    longint b;
    longint step_size;
    longint reach;
    longint first;
    longint last;
    a = (control_tap(0, 0) < 0) ? -control_tap(0, 0) : control_tap(0, 0);
    b = (control_tap(1, 0) < 0) ? -control_tap(1, 0) : control_tap(1, 0);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    step_size = a;
    if (step_size == 0) return 0;
    if (step_size <= high - low) return 1;
    reach = (((control_tap(0, 0) < 0) ? -control_tap(0, 0) : control_tap(0, 0)) +
             ((control_tap(1, 0) < 0) ? -control_tap(1, 0) : control_tap(1, 0))) * 16384;
    first = (sum - reach + (64'sd1 <<< 21)) >>> 22;
    last = (sum + reach + (64'sd1 <<< 21)) >>> 22;
    if (last - first > 4096) return 1;
    for (longint j = first; j <= last; j++) begin
      longint window_start;
      longint candidate;
      window_start = (j <<< 22) - (64'sd1 <<< 21) + low;
      candidate = window_start + (((sum - window_start) % step_size) + step_size) % step_size;
      if (candidate < window_start + high - low) return 1;
    end
    return 0;
  endfunction

  // A fill sample reaches tap 64 exactly 64 frames later, where it is the newest term of the
  // far pair sum. It is picked so that this sum has bit 6 set and its low six bits as small as
  // can be, which widens the boundary window of that frame. The filters must not move in
  // between, so the fill frames carry no error sample.
  function void plan_far_pair(inout int ref0, inout int ref1);
    longint pair[2];
    longint w0_far;
    longint w1_far;
    longint best_low;
    if (cand[primary()].err_prev != 0) return;
    known_pair_sums(FAR_PAIR_TAP, pair);
    w0_far = control_tap(0, FAR_PAIR_TAP);
    w1_far = control_tap(1, FAR_PAIR_TAP);
    best_low = 64;
    for (int trial = 0; trial < 4 && best_low > 0; trial++) begin
      int x1;
      int start;
      x1 = (trial == 0) ? ref1 : rand_sample(32767);
      start = rand_range(SAMPLE_MIN, SAMPLE_MAX - 127);
      for (int x0 = start; x0 < start + 128; x0++) begin
        longint far_sum;
        far_sum = pair[1] + w0_far * x0 + w1_far * x1;
        if (far_sum[6] && (far_sum & 63) < best_low) begin
          best_low = far_sum & 63;
          ref0 = x0;
          ref1 = x1;
        end
      end
    end
  endfunction

  // With saturate_cw set, a mic sample at full scale drives cw past full scale when the
  // prediction allows it. Otherwise the sample is chosen so that the next prediction will.
  function int make_mic();
    if (saturate_cw) begin
      int feedback;
      int prediction;
      int first_tap;
      int c;
      cand[primary()].cw_terms(cand_cfg[primary()], feedback, prediction, first_tap);
      c = sat16(longint'(SAMPLE_MAX) - feedback);
      if (longint'(c) - prediction > SAMPLE_MAX) begin
        cw_hits++;
        return SAMPLE_MAX;
      end
      c = sat16(longint'(SAMPLE_MIN) - feedback);
      if (longint'(c) - prediction < SAMPLE_MIN) begin
        cw_hits++;
        return SAMPLE_MIN;
      end
      return (first_tap > 0) ? SAMPLE_MIN : SAMPLE_MAX;
    end
    if (stimulus == STIM_FEEDBACK) begin
      longint acc;
      int p;
      p = primary();
      acc = 0;
      for (int k = 0; k < CANCEL_TAPS; k++) acc += longint'(feedback_path[k]) * cand[p].u_hist[k];
      return sat16((acc + (64'sd1 <<< 21)) >>> 22);
    end
    return rand_sample(20000);
  endfunction

  // Schedules one strobe set whose last strobe lies in the cycle before
  // start, spread over up to `spread` cycles.
  task send_set(longint start, int spread, bit with_mic, int sample[4], int mic_value);
    int offset[4];
    int last;
    last = rand_range(0, 3);
    for (int i = 0; i < 4; i++) offset[i] = (i == last || spread == 0) ? 0 : rand_range(0, spread);
    for (int i = 0; i < 4; i++) schedule_strobe(i, start - 1 - offset[i], sample[i]);
    if (with_mic) schedule_strobe(4, start - 1 - spread - rand_range(1, 8), mic_value);
  endtask

  // One frame of traffic at frame_spacing, mic every mic_every frames.
  task run_frame();
    int sample[4];
    bit with_mic;
    int mic_value;
    longint start;
    start = next_start;
    if (start < cycle + max_spread + 20) start = cycle + max_spread + 20;
    if (start <= last_start + WINDOW_LIMIT) start = last_start + WINDOW_LIMIT + 1;
    wait_until(start - max_spread - 14);
    make_samples(sample);
    with_mic = 0;
    mic_value = 0;
    if (frames_to_mic <= 0) begin
      with_mic = 1;
      mic_value = make_mic();
      frames_to_mic = mic_every;
    end
    frames_to_mic--;
    send_set(start, rand_range(0, max_spread), with_mic, sample, mic_value);
    wait_until(start + 1);
    if (stimulus == STIM_PLANT) plant_shift(last_spk, sample[0]);
    next_start = start + frame_spacing;
  endtask

  // the next frame start at least `ahead` cycles from now and clear of the busy window
  function longint pick_start(int ahead);
    longint start;
    start = next_start;
    if (start < cycle + ahead) start = cycle + ahead;
    if (start <= last_start + WINDOW_LIMIT) start = last_start + WINDOW_LIMIT + 1;
    return start;
  endfunction

  task run_frames(int count);
    repeat (count) run_frame();
  endtask

  // ------------------------------------------------------------------
  // Busy window from the ports: a set all in one cycle at a chosen
  // spacing after a frame of each kind
  // ------------------------------------------------------------------
  task spacing_trial(int kind, int spacing, output bit accepted);
    int sample[4];
    longint base;
    int seen_before;

    // base frame of the wanted kind at a safe spacing
    if (kind == KIND_P || kind == KIND_MIC) begin
      frames_to_mic = 2;
      while (!cand[primary()].mic_allowed() || strobes.mic_pending) run_frame();
      frames_to_mic = 0;
      run_frame();
      if (kind == KIND_P) run_frame();
    end else begin
      if (last_kind == KIND_MIC) run_frame();
      frames_to_mic = (frames_to_mic < 2) ? 2 : frames_to_mic;
      run_frame();
    end
    base = last_start;
    if (last_kind != kind) fail($sformatf("bench: spacing trial wanted a %s frame, got %s", kind_name[kind], kind_name[last_kind]));
    make_samples(sample);
    seen_before = spk_seen + spk_expect.size();
    send_set(base + spacing, 0, 0, sample, 0);
    wait_until(base + spacing + SPK_TIMEOUT + 2);
    wait_outputs();
    accepted = (spk_seen > seen_before);
    next_start = cycle + 40;
    frames_to_mic = (frames_to_mic < 2) ? 2 : frames_to_mic;
  endtask

  int frame_window = 0;

  task measure_window();
    int worst;
    worst = 0;
    for (int kind = KIND_PLAIN; kind <= KIND_P; kind++) begin
      int low;
      int high;
      bit accepted;
      high = WINDOW_LIMIT + 1;
      low = 120;
      spacing_trial(kind, high, accepted);
      if (!accepted) begin
        fail($sformatf("a set %0d cycles after a %s frame was discarded", high, kind_name[kind]));
        high = WINDOW_LIMIT + 100;
      end else begin
        spacing_trial(kind, low, accepted);
      end
      if (accepted) begin
        high = low;
      end else begin
        while (high - low > 1) begin
          int middle;
          middle = (low + high) / 2;
          spacing_trial(kind, middle, accepted);
          if (accepted) high = middle;
          else low = middle;
        end
      end
      $display("busy window after a %s frame: %0d cycles (set at %0d discarded)", kind_name[kind], high, low);
      if (high > worst) worst = high;
    end
    for (int kind = KIND_PLAIN; kind <= KIND_P; kind++) begin
      if (max_discarded[kind] >= min_accepted[kind])
        fail($sformatf("after a %s frame a set at %0d was discarded but one at %0d accepted", kind_name[kind], max_discarded[kind], min_accepted[kind]));
    end
    frame_window = worst;
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  task core_reset_assert();
    @(negedge core.clk_core);
    core.rst_core_n = 0;
    core_in_reset = 1;
    reset_seen = 1;
    if (verbose) $display("cycle %0d: core.rst_core_n falls", cycle);
    spk_expect.delete();
    fbc_expect.delete();
    deferred = 0;
    bist_requested = 0;
  endtask

  task core_reset_release();
    @(negedge core.clk_core);
    core.rst_core_n = 1;
    core_in_reset = 0;
    core_release = cycle;
    last_start = -1000000;
    strobes.reset();
    models_core_reset();
    for (int c = 0; c < CANDIDATES; c++) cand_cfg[c] = reset_config();
    push_version(cycle + RESEND_DELAY);
    next_start = cycle + CLEAR_SURE_DONE + 10;
  endtask

  task core_reset(int length);
    core_reset_assert();
    wait_cycles(length - 1);
    core_reset_release();
  endtask

  realtime bus_fall_time = 0;
  realtime bus_release_time = 0;
  longint bus_release_cycle = 0;

  task bus_reset(int length);
    @(posedge ahb.hclk);
    #1;
    ahb.hresetn = 0;
    bus_fall_time = $realtime;
    repeat (length) begin
      @(negedge ahb.hclk);
      if (!ahb.hreadyout || ahb.hresp) fail("HREADYOUT low or HRESP high during ahb.hresetn");
      @(posedge ahb.hclk);
    end
    #1;
    ahb.hresetn = 1;
    bus_release_time = $realtime;
    bus_release_cycle = cycle;
    shadow = reset_config();
    push_version(cycle);
  endtask

  task start_up();
    core.rst_core_n = 0;
    ahb.hresetn = 0;
    core_in_reset = 1;
    wait_cycles(8);
    @(posedge ahb.hclk);
    #1;
    ahb.hresetn = 1;
    core_reset_release();
    wait_until(core_release + CLEAR_SURE_DONE);
  endtask

  // ------------------------------------------------------------------
  // BIST
  // ------------------------------------------------------------------
  task bist_from_register();
    bit [31:0] status;
    reg_write_bist();
    bist_requested = 1;
    bist_request_cycle = cycle;
    reg_read(A_STATUS, status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_DONE]) fail($sformatf("STATUS 0x%08h after a BIST start", status));
  endtask

  task reg_write_bist();
    bit error;
    bit [31:0] unused;
    bus_access(A_BIST_CTRL, 1, 32'h1, 3'd2, unused, error);
    if (error) fail("BIST_CTRL write got ERROR");
  endtask

  task wait_bist_done(int limit);
    int count_before;
    count_before = bist_done_count;
    // no break here: Verilator leaves a timed task at a break or continue
    for (int n = 0; n < limit && bist_done_count == count_before; n++) run_frame();
    if (bist_done_count == count_before) fail("core.test_bist_done did not rise");
  endtask

  // The done level reaches STATUS a few bus cycles after the pin, so the
  // bench polls STATUS.BIST_DONE first, as software does.
  task wait_bist_status(output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (!status[ST_BIST_DONE] && polls < BIST_STATUS_POLLS);
  endtask

  task check_bist_result(string where);
    bit [31:0] result;
    bit [31:0] status;
    if (core.test_bist_fail) fail($sformatf("%s: core.test_bist_fail is high", where));
    if (!core.test_bist_done) fail($sformatf("%s: core.test_bist_done is low", where));
    wait_bist_status(status);
    reg_read(A_BIST_RESULT, result);
    if (result[14:0] != 0 || !result[16]) fail($sformatf("%s: BIST_RESULT 0x%08h", where, result));
    reg_read(A_STATUS, status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] || status[ST_BIST_BUSY]) fail($sformatf("%s: STATUS 0x%08h after BIST", where, status));
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  localparam bit [6:0] CTRL_ALL = 7'h7F;
  localparam bit [19:0] MU_C_WORK = {4'd0, 16'h8000};
  localparam bit [19:0] MU_S_WORK = {4'd0, 16'hFFFF};
  localparam bit [19:0] MU_B_WORK = {4'd0, 16'hFFFF};
  localparam bit [19:0] MU_P_WORK = {4'd0, 16'h8000};

  task test_workload();
    int frames;
    if (!$value$plusargs("frames=%d", frames)) frames = 800;
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd0);
    stimulus = STIM_BROADBAND;
    max_spread = 24;
    next_start = cycle + 80;
    for (int n = 0; n < frames; n++) begin
      frame_spacing = (n % 12 < 7) ? 365 : 364;
      run_frame();
      if (n == 24) measure_window();
    end
    wait_outputs();
    check_flags(0, 0, discards > 0, "workload");
    check_coefficients("workload", 4);
  endtask

  task test_impulse();
    start_up();
    measure_window();

    // train every tap away from zero
    configure(7'b0000111, {4'd0, 16'hFFFF}, {4'd0, 16'hFFFF}, 0, 0, 4'd0);
    reg_write(A_CTRL, 32'h47);
    stimulus = STIM_BROADBAND;
    frame_spacing = 270;
    next_start = cycle + 80;
    run_frames(120);

    // reference samples that put the anti-noise sum just above a rounding boundary, without noise
    reg_write(A_CTRL, 32'h07);
    run_frames(2);
    stimulus = STIM_FILL;
    run_frames(FILL_FRAMES);
    stimulus = STIM_BOUNDARY;
    run_frames(BOUNDARY_FRAMES);
    $display("frames with y next to a rounding boundary: %0d of %0d", boundary_hits, BOUNDARY_FRAMES);
    if (boundary_hits < BOUNDARY_FRAMES / 2)
      fail($sformatf("bench: only %0d of %0d frames put y next to a rounding boundary", boundary_hits, BOUNDARY_FRAMES));

    // and just below one
    stimulus = STIM_BELOW;
    run_frames(12);
    $display("frames with y just below a rounding boundary: %0d of 12", below_hits);
    if (below_hits < 6) fail($sformatf("bench: only %0d of 12 frames put y just below a rounding boundary", below_hits));

    // impulse on each reference with the control filters frozen
    reg_write(A_CTRL, 32'h05);
    stimulus = STIM_QUIET;
    run_frames(2);
    for (int ref_index = 0; ref_index < 2; ref_index++) begin
      if (ref_index == 0) impulse_ref0 = 32767;
      else impulse_ref1 = -32768;
      impulse_frame = frames_started;
      run_frames(CONTROL_TAPS + 2);
    end
    wait_outputs();
    impulse_frame = -1;
    check_coefficients("impulse", 2);
  endtask

  // s toward a known secondary path and w0 toward primary over secondary
  task test_converge();
    bit [31:0] word;
    bit ok;
    int previous;
    localparam int TARGET = 1 << 21;
    stimulus = STIM_PLANT;
    foreach (plant_spk[i]) begin
      plant_spk[i] = 0;
      plant_ref0[i] = 0;
    end
    start_up();
    configure(7'h47, {4'd0, 16'hFFFF}, {4'd0, 16'hFFFF}, 0, 0, 4'd0);
    frame_spacing = 270;
    next_start = cycle + 80;
    previous = 0;
    for (int block = 0; block < 3; block++) begin
      run_frames(100);
      wait_outputs();
      readback(RB_S, 2, word, ok);
      if (ok) begin
        int value;
        value = int'($signed(word[23:0]));
        $display("secondary-path tap 2 after %0d frames: %0d of %0d", 100 * (block + 1), value, TARGET);
        if (value <= previous || value > TARGET) fail($sformatf("secondary-path tap 2 does not converge (%0d after %0d)", value, previous));
        previous = value;
      end
    end
    if (previous < TARGET / 5) fail("secondary-path model below a fifth of its target after 300 frames");
  endtask

  // A speaker-to-mic path with a delay of three taps, a decaying ringing main response and a
  // diffuse tail, so that every tap from the fourth on is non-zero
  localparam int PATH_DELAY = 3;
  localparam real PATH_PEAK = 0.28;

  function void make_feedback_path();
    bit [31:0] hash;
    hash = 1;
    for (int k = 0; k < CANCEL_TAPS; k++) begin
      real value;
      hash = hash * 1103515245 + 12345;
      value = 0.0;
      if (k >= PATH_DELAY)
        value = PATH_PEAK * $exp(-(k - PATH_DELAY) / 8.0) * $cos(0.7 * (k - PATH_DELAY))
                + 0.004 * $exp(-(k - PATH_DELAY) / 64.0) * (hash[16] ? 1.0 : -1.0);
      feedback_path[k] = int'(value * 4194304.0);
    end
  endfunction

  function real misalignment();
    real error;
    real energy;
    error = 0;
    energy = 0;
    for (int k = 0; k < CANCEL_TAPS; k++) begin
      error += (real'(feedback_path[k]) - real'(cand[primary()].b[k])) ** 2;
      energy += real'(feedback_path[k]) ** 2;
    end
    return error / energy;
  endfunction

  // periods allowed for a 20 dB fall
  localparam int CONVERGE_PERIODS = 2515;

  task test_canceller();
    int periods;
    real level;
    int lengths[6] = '{8, 8, 7, 8, 9, 8};
    start_up();
    make_feedback_path();

    // white forward path, largest MU_B, prefilter held
    configure(7'b0011000, 0, 0, 20'h0FFFF, 0, 4'd0);
    stimulus = STIM_FEEDBACK;
    frame_spacing = START_SPACING_MIN;
    mic_every = 8;
    frames_to_mic = 0;
    next_start = cycle + 80;
    periods = 0;
    level = 1.0;
    while (periods < CONVERGE_PERIODS && level > 0.01) begin
      run_frames(mic_every);
      periods++;
      level = misalignment();
      if (periods % 200 == 0) $display("canceller misalignment after %0d periods: %.2f dB", periods, 10.0 * $log10(level));
      if (periods % 400 == 0) check_readback(RB_B, PATH_DELAY + periods / 400, "canceller");
    end
    $display("canceller misalignment after %0d periods: %.2f dB", periods, 10.0 * $log10(level));
    if (level > 0.01) fail($sformatf("canceller misalignment fell only %.2f dB in %0d periods", -10.0 * $log10(level), periods));
    else $display("FIGURE canceller_periods_20db %0d", periods);
    wait_outputs();
    for (int k = 0; k < CANCEL_TAPS; k++) check_readback(RB_B, k, "canceller");

    // short and long periods with the prefilter adapting
    reg_write(A_MU_P, 32'(MU_P_WORK));
    reg_write(A_CTRL, 32'h38);
    for (int q = 0; q < 24; q++) begin
      mic_every = lengths[q % 6];
      run_frames(mic_every);
    end

    // mic samples that saturate the whitened error cw, whose qB and qP the next periods use
    saturate_cw = 1;
    for (int q = 0; q < 12 && cw_hits < 3; q++) begin
      mic_every = 8;
      run_frames(mic_every);
    end
    saturate_cw = 0;
    $display("mic samples that saturate cw: %0d", cw_hits);
    if (cw_hits < 3) fail($sformatf("bench: only %0d mic samples saturated cw", cw_hits));
    repeat (3) run_frames(mic_every);
    wait_outputs();
    for (int k = 0; k < CANCEL_TAPS; k++) check_readback(RB_B, k, "canceller");
    check_coefficients("canceller", 2);
  endtask

  task test_strobes();
    int sample[4];
    longint start;
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd3);
    stimulus = STIM_BROADBAND;
    frame_spacing = 280;
    max_spread = 32;
    next_start = cycle + 80;
    run_frames(12);
    measure_window();
    check_flags(0, 0, 1, "window measurement");

    // spread at the bound: first strobe 32 cycles before the last
    for (int n = 0; n < 8; n++) begin
      make_samples(sample);
      start = pick_start(60);
      wait_until(start - 40);
      for (int i = 0; i < 4; i++) schedule_strobe(i, start - 1 - ((i == n % 4) ? 32 : (i == (n + 1) % 4) ? 0 : rand_range(0, 32)), sample[i]);
      wait_until(start + 1);
      next_start = start + frame_spacing;
    end
    run_frames(2);
    check_flags(0, 0, 0, "spread of 32");

    // two strobes in one cycle, all four in one cycle
    for (int n = 0; n < 4; n++) begin
      make_samples(sample);
      start = pick_start(60);
      wait_until(start - 20);
      schedule_strobe(0, start - 9, sample[0]);
      schedule_strobe(1, start - 9, sample[1]);
      schedule_strobe(2, start - 1, sample[2]);
      schedule_strobe(3, start - ((n == 0) ? 9 : 1), sample[3]);
      wait_until(start + 1);
      next_start = start + frame_spacing;
    end
    check_flags(0, 0, 0, "strobes sharing a cycle");

    // late within the time-out: the set completes at 40 cycles
    make_samples(sample);
    start = pick_start(60);
    wait_until(start - 50);
    schedule_strobe(0, start - 41, sample[0]);
    schedule_strobe(1, start - 30, sample[1]);
    schedule_strobe(2, start - 20, sample[2]);
    schedule_strobe(3, start - 1, sample[3]);
    wait_until(start + 1);
    next_start = start + frame_spacing;
    run_frames(1);
    check_flags(0, 0, 0, "late strobe within the time-out");

    // missing: one input never comes, the frame starts on the time-out
    for (int n = 0; n < 4; n++) begin
      make_samples(sample);
      start = pick_start(60);
      wait_until(start - 20);
      for (int i = 0; i < 4; i++) if (i != n) schedule_strobe(i, start - 1 - ((i == (n + 1) % 4) ? 10 : 0), sample[i]);
      wait_until(start + 60);
      next_start = start + frame_spacing;
      run_frames(1);
    end
    check_flags(0, 1, 0, "missing strobe");

    // late past the time-out: the frame starts without it and the late
    // strobe opens the next set
    make_samples(sample);
    start = pick_start(60);
    wait_until(start - 20);
    schedule_strobe(0, start - 1, sample[0]);
    schedule_strobe(1, start - 1, sample[1]);
    schedule_strobe(2, start - 1, sample[2]);
    schedule_strobe(3, start + 320, sample[3]);
    wait_until(start + 300);
    make_samples(sample);
    schedule_strobe(0, start + 340, sample[0]);
    schedule_strobe(1, start + 345, sample[1]);
    schedule_strobe(2, start + 350, sample[2]);
    wait_until(start + 352);
    next_start = start + 351 + frame_spacing;
    run_frames(2);
    check_flags(0, 1, 0, "strobe after the time-out");

    // last strobe in each cycle around the time-out. From t0+48 on the set
    // closes at t0+47 without it, and the late strobe opens a set that
    // times out inside the busy window and is discarded.
    for (int late = 46; late <= 49; late++) begin
      longint first;
      int missing;
      missing = late % 4;
      make_samples(sample);
      first = pick_start(120);
      wait_until(first - 10);
      for (int i = 0; i < 4; i++) schedule_strobe(i, first + ((i == missing) ? late : 0), sample[i]);
      wait_until(first + late + 1);
      if (late < 48 && last_start != first + late + 1) fail($sformatf("last strobe at t0+%0d: no frame start at t0+%0d", late, late + 1));
      if (late >= 48 && last_start != first + 48) fail($sformatf("last strobe at t0+%0d: no frame start at t0+48", late));
      next_start = first + 420;
      run_frames(1);
      check_flags(0, late >= 48, late >= 48, $sformatf("last strobe at t0+%0d", late));
    end

    // doubled strobe replaces the held sample
    for (int n = 0; n < 4; n++) begin
      make_samples(sample);
      start = pick_start(60);
      wait_until(start - 30);
      schedule_strobe(n, start - 20, rand_sample(30000));
      for (int i = 0; i < 4; i++) schedule_strobe(i, start - 1 - ((i == n) ? 5 : 0), sample[i]);
      wait_until(start + 1);
      next_start = start + frame_spacing;
    end
    run_frames(1);
    check_flags(1, 0, 0, "doubled strobe");

    // doubled mic strobe
    frames_to_mic = 1;
    run_frame();
    make_samples(sample);
    start = pick_start(60);
    wait_until(start - 40);
    schedule_strobe(4, start - 30, rand_sample(20000));
    send_set(start, 0, 1, sample, make_mic());
    wait_until(start + 1);
    next_start = start + frame_spacing;
    frames_to_mic = 8;
    run_frames(3);
    check_flags(1, 0, 0, "doubled mic strobe");

    // overrun: a complete set well inside the busy window
    for (int n = 0; n < 3; n++) begin
      bit accepted;
      spacing_trial(n == 0 ? KIND_PLAIN : n == 1 ? KIND_MIC : KIND_P, 60 + 40 * n, accepted);
      if (accepted) fail("a set inside the busy window was not discarded");
    end
    run_frames(2);
    check_flags(0, 0, 1, "overrun");

    // mic strobes two frames apart
    mic_every = 2;
    run_frames(8);
    mic_every = 8;
    run_frames(4);
    wait_outputs();
    check_coefficients("strobes", 1);
  endtask

  task test_ahb();
    bit [31:0] data;
    bit [31:0] word;
    bit error;
    bit [11:0] rw_regs[$] = '{A_CTRL, A_MU_C, A_MU_S, A_MU_B, A_MU_P, A_NOISE, A_TAPEN_C0, A_TAPEN_C1, A_TAPEN_S, A_TAPEN_B, A_TAPEN_P};
    bit [31:0] rw_masks[$] = '{32'h7F, 32'hFFFFF, 32'hFFFFF, 32'hFFFFF, 32'hFFFFF, 32'hF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    bit [11:0] unmapped[$] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h044, 12'h048, 12'h058, 12'h05C, 12'h068, 12'h070, 12'h100, 12'h800, 12'hFFC};
    start_up();

    // reset values
    reg_read(A_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID 0x%08h", data));
    foreach (rw_regs[i]) begin
      reg_read(rw_regs[i], data);
      if (data != shadow_word(rw_regs[i])) fail($sformatf("reset value of 0x%03h is 0x%08h, expected 0x%08h", rw_regs[i], data, shadow_word(rw_regs[i])));
    end
    reg_read(A_STATUS, data);
    if (data != 32'h1) fail($sformatf("STATUS after reset and clear 0x%08h", data));
    reg_read(A_RB_SEL, data);
    if (data != 0) fail($sformatf("RB_SEL reset value 0x%08h", data));
    reg_read(A_BIST_RESULT, data);
    if (data != 0) fail($sformatf("BIST_RESULT reset value 0x%08h", data));
    reg_read(A_RB_DATA, data);
    if (data != 0) fail($sformatf("RB_DATA reset value 0x%08h", data));
    reg_read(A_BIST_CTRL, data);
    if (data != 0) fail($sformatf("BIST_CTRL read 0x%08h", data));

    // read and write, unused bits read zero
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_regs[i]) begin
        bit [31:0] value;
        value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
        reg_write(rw_regs[i], value);
        reg_read(rw_regs[i], data);
        if (data != (value & rw_masks[i])) fail($sformatf("0x%03h wrote 0x%08h read 0x%08h", rw_regs[i], value, data));
      end
    end

    // back to back: write then read the same register with no idle cycle
    master.queue.delete();
    master.queue.push_back(make_transfer(A_MU_C, 1, 32'h0003_1234, 3'd2));
    master.queue.push_back(make_transfer(A_MU_C, 0, 0, 3'd2));
    master.queue.push_back(make_transfer(A_MU_S, 1, 32'h000A_5678, 3'd2));
    master.queue.push_back(make_transfer(A_MU_S, 0, 0, 3'd2));
    master.queue.push_back(make_transfer(A_ID, 0, 0, 3'd2));
    master.run();
    check_stray_rdata("back-to-back transfers");
    if (master.queue[1].rdata != 32'h0003_1234 || master.queue[3].rdata != 32'h000A_5678 || master.queue[4].rdata != ID_VALUE)
      fail($sformatf("back-to-back reads 0x%08h 0x%08h 0x%08h", master.queue[1].rdata, master.queue[3].rdata, master.queue[4].rdata));
    foreach (master.queue[i]) if (master.queue[i].error || master.queue[i].protocol_error) fail("back-to-back transfer got ERROR");
    shadow_store(A_MU_C, 32'h0003_1234);
    shadow_store(A_MU_S, 32'h000A_5678);
    push_version(cycle);

    // ERROR responses
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 0, 3'd2, "unmapped");
      expect_error(unmapped[i], 1, 3'd2, "unmapped");
    end
    expect_error(A_CTRL, 0, 3'd0, "byte");
    expect_error(A_CTRL, 1, 3'd1, "halfword");
    expect_error(A_ID, 0, 3'd1, "halfword");
    expect_error(A_MU_C, 1, 3'd0, "byte");
    expect_error(A_ID, 1, 3'd2, "read-only");
    expect_error(A_RB_DATA, 1, 3'd2, "read-only");
    expect_error(A_BIST_RESULT, 1, 3'd2, "read-only");
    expect_error(12'h006, 0, 3'd2, "unaligned");
    expect_error(12'h011, 1, 3'd2, "unaligned");
    reg_read(A_CTRL, data);
    if (data != shadow_word(A_CTRL)) fail("a failed write changed CTRL");
    reg_read(A_MU_C, data);
    if (data != shadow_word(A_MU_C)) fail("a failed write changed MU_C");

    // core in reset: RB_SEL and BIST_CTRL get ERROR, plain registers work
    core_reset_assert();
    wait_cycles(20);
    expect_error(A_RB_SEL, 1, 3'd2, "core in reset");
    expect_error(A_BIST_CTRL, 1, 3'd2, "core in reset");
    reg_write(A_MU_P, 32'h0000_4321);
    reg_read(A_MU_P, data);
    if (data != 32'h4321) fail("MU_P write during core reset lost");
    core_reset_release();
    wait_until(core_release + CLEAR_SURE_DONE);
    reg_read(A_STATUS, data);
    if (!data[ST_CLEAR_DONE]) fail("CLEAR_DONE low after the clear");

    // traffic with every filter adapting, readback against running passes
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    reg_write(A_TAPEN_C0, 32'hFFFF_FFFF);
    reg_write(A_TAPEN_C1, 32'hFFFF_FFFF);
    reg_write(A_TAPEN_S, 32'hFFFF);
    reg_write(A_TAPEN_B, 32'hFFFF);
    reg_write(A_TAPEN_P, 32'hFFFF);
    stimulus = STIM_BROADBAND;
    frame_spacing = 280;
    next_start = cycle + 80;
    run_frames(10);
    measure_window();
    check_flags(0, 0, 1, "ahb window");
    fork
      run_frames(40);
      begin
        for (int i = 0; i < 24; i++) begin
          int filter;
          filter = i % 5;
          check_readback(filter, rand_range(0, cand[primary()].tap_count(filter) - 1), "against passes");
          wait_cycles(rand_range(0, 90));
        end
      end
    join

    // tap masks and enables, written just after a frame start so that each
    // set lands whole at the next one
    for (int round = 0; round < 8; round++) begin
      wait_outputs();
      wait_until(last_start + 2);
      reg_write(A_TAPEN_C0, $urandom);
      reg_write(A_TAPEN_C1, $urandom);
      reg_write(A_TAPEN_S, $urandom);
      reg_write(A_TAPEN_B, $urandom);
      reg_write(A_TAPEN_P, $urandom);
      reg_write(A_CTRL, (round == 7) ? 32'(CTRL_ALL) : $urandom);
      run_frames(12);
    end
    check_coefficients("tap masks and enables", 1);

    // RB_SEL written again before RB_READY: the second selection is read
    for (int i = 0; i < 4; i++) begin
      bit has[CANDIDATES];
      int value[CANDIDATES];
      int polls;
      wait_outputs();
      bus_access(A_RB_SEL, 1, {16'd0, 8'(5 + i), 8'(RB_W0)}, 3'd2, data, error);
      wait_cycles(i);
      watch_start(RB_S, 40 + i);
      bus_access(A_RB_SEL, 1, {16'd0, 8'(40 + i), 8'(RB_S)}, 3'd2, data, error);
      polls = 0;
      do begin
        reg_read(A_STATUS, data);
        polls++;
      end while (!data[ST_RB_READY] && polls < 200);
      if (!data[ST_RB_READY]) fail("RB_READY did not rise after RB_SEL was written twice");
      reg_read(A_RB_DATA, word);
      watch_judge("RB_SEL written twice", word);
    end

    // W1C against a new event: STATUS cleared while a doubled strobe lands
    reg_write_status(32'h700);
    strobes.ev_double = 0;
    begin
      int sample[4];
      longint start;
      make_samples(sample);
      start = cycle + 300;
      schedule_strobe(0, start - 30, sample[0]);
      send_set(start, 0, 0, sample, 0);
      wait_until(start + 1);
      next_start = start + frame_spacing;
    end
    run_frames(2);
    check_flags(1, 0, 0, "W1C");
    wait_outputs();
    check_coefficients("ahb", 1);
  endtask

  // RB_READY within one frame period of the RB_SEL data phase (interface, Readback)
  localparam real RB_READY_NS = 2600.0;

  // A write to RB_SEL or BIST_CTRL whose address phase is sampled at hclk edge `edge_number` after
  // hresetn rises, with the core running throughout. The core is never in reset here, so the write
  // must get OKAY and be carried out.
  task write_after_bus_reset(int length, bit bist, int edge_number, int filter, int tap);
    string where;
    bit [31:0] data;
    bit [31:0] unused;
    bit error;
    realtime released;

    // A ternary of two string literals comes out padded to the longer one in Verilator, so this is an if.
    if (bist) where = "BIST_CTRL";
    else where = "RB_SEL";
    where = $sformatf("%s write at hclk edge %0d after a %0d ns ahb.hresetn", where, edge_number, length * 20);
    bus_reset(length);
    released = $realtime;
    strobes.ev_double = 0;
    strobes.ev_missing = 0;
    expect_overrun = 0;
    repeat (edge_number - 1) @(posedge ahb.hclk);

    // readback: RB_READY in its usual time, RB_DATA from the model
    if (!bist) begin
      check_readback(filter, tap, where);
      // The time runs to the end of the RB_DATA read, so the idle edges, the write and the last two
      // reads (edge_number + 8 hclk periods) come on top of the figure.
      if ($realtime - released > RB_READY_NS + (edge_number + 8) * 20.0)
        fail($sformatf("%s: RB_DATA read %0.0f ns after the release", where, $realtime - released));
      reg_read(A_RB_SEL, data);
      if (data != {16'd0, 8'(tap), 5'd0, 3'(filter)}) fail($sformatf("%s: RB_SEL reads 0x%08h", where, data));
    end

    // BIST: granted, then done with a passing result
    if (bist) begin
      bus_access(A_BIST_CTRL, 1, 32'h1, 3'd2, unused, error);
      if (error) fail($sformatf("%s got ERROR", where));
      if (!error) begin
        bist_requested = 1;
        bist_request_cycle = cycle;
        reg_read(A_STATUS, data);
        if (!data[ST_BIST_BUSY] || data[ST_BIST_DONE]) fail($sformatf("%s: STATUS 0x%08h after the start", where, data));
        wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
        check_bist_result(where);
      end
    end

    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    run_frames(3);
  endtask

  // Bus reset of `length` hclk periods, then two reads back to back whose address phases are on the
  // first and second hclk edge after ahb.hresetn rises.
  task reads_after_bus_reset(int length, bit [11:0] first_addr, bit [11:0] second_addr, output bit [31:0] first_data, output bit [31:0] second_data);
    bus_reset(length);
    master.queue.delete();
    master.queue.push_back(make_transfer(first_addr, 0, 0, 3'd2));
    master.queue.push_back(make_transfer(second_addr, 0, 0, 3'd2));
    master.run();
    check_stray_rdata("reads on the first two hclk edges after ahb.hresetn");
    foreach (master.queue[i])
      if (master.queue[i].error || master.queue[i].protocol_error) fail($sformatf("read 0x%03h at hclk edge %0d after ahb.hresetn got ERROR", master.queue[i].addr, i + 1));
    first_data = master.queue[0].rdata;
    second_data = master.queue[1].rdata;
    strobes.ev_double = 0;
    strobes.ev_missing = 0;
    expect_overrun = 0;
  endtask

  function void check_status_bits(string where, bit [31:0] status, bit [3:0] expected);
    if (status[4:0] != {1'b0, expected})
      fail($sformatf("%s: STATUS 0x%08h, expected CLEAR_DONE %0d BIST_BUSY %0d BIST_DONE %0d BIST_FAIL %0d RB_READY 0",
                     where, status, expected[0], expected[1], expected[2], expected[3]));
  endfunction

  // CLEAR_DONE and BIST_BUSY follow the core across a bus reset, and BIST_DONE, BIST_FAIL and the
  // flags are taken again on the first hclk edge after it, so reads on that edge already show them.
  task status_after_bus_reset();
    bit [31:0] status;
    bit [31:0] result;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] result_before;
    bit [3:0] expected;
    string where;

    // no BIST since the last clear
    wait_outputs();
    wait_until(last_start + 40);
    reg_read(A_STATUS, status);
    if (status[3:0] != 4'b0001) fail($sformatf("STATUS 0x%08h before a bus reset with no BIST since the clear", status));
    reads_after_bus_reset(BUS_RESET_MIN, A_STATUS, A_BIST_RESULT, first, second);
    check_status_bits("hclk edge 1 after ahb.hresetn with no BIST since the clear", first, 4'b0001);
    if (second != 0) fail($sformatf("BIST_RESULT 0x%08h at hclk edge 2 after ahb.hresetn with no BIST since the clear", second));
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    run_frames(3);

    // bus reset while BIST runs
    bist_from_register();
    run_frames(4);
    wait_until(last_start + 30);
    reg_read(A_STATUS, status);
    if (status[3:0] != 4'b0010) fail($sformatf("STATUS 0x%08h before a bus reset during BIST", status));
    reads_after_bus_reset(BUS_RESET_MIN, A_STATUS, A_STATUS, first, second);
    check_status_bits("hclk edge 1 after ahb.hresetn during BIST", first, 4'b0010);
    check_status_bits("hclk edge 2 after ahb.hresetn during BIST", second, 4'b0010);
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
    check_bist_result("BIST run across a bus reset");
    run_frames(3);

    // bus reset after the run has ended, STATUS first and then BIST_RESULT first
    for (int order = 0; order < 2; order++) begin
      wait_until(last_start + 30 + 100 * order);
      expected = {core.test_bist_fail, 1'b1, 1'b0, 1'b1};
      reg_read(A_STATUS, status);
      if (status[3:0] != expected) fail($sformatf("STATUS 0x%08h before a bus reset after BIST", status));
      reg_read(A_BIST_RESULT, result_before);
      if (!result_before[16]) fail($sformatf("BIST_RESULT 0x%08h before a bus reset after BIST", result_before));
      if (order == 0) reads_after_bus_reset(BUS_RESET_MIN, A_STATUS, A_BIST_RESULT, status, result);
      else reads_after_bus_reset(BUS_RESET_MIN, A_BIST_RESULT, A_STATUS, result, status);
      where = $sformatf("hclk edge %0d after ahb.hresetn with BIST ended", order + 1);
      check_status_bits(where, status, expected);
      where = $sformatf("hclk edge %0d after ahb.hresetn with BIST ended", 2 - order);
      if (result != result_before) fail($sformatf("%s: BIST_RESULT 0x%08h, expected 0x%08h", where, result, result_before));
      configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
      run_frames(3);
    end
    wait_outputs();
    check_coefficients("bus resets around BIST", 0);
  endtask

  // A START write waits in the core for the end of a frame's busy window, so a bus reset can come
  // between the write and the grant. BIST_BUSY and the hidden result must then come back from the
  // core on the first hclk edge after the release, not from the run before.
  // 300 ns, so that even a reset from 450 ns after the write ends well before the grant
  localparam int BUS_RESET_MID = 15;

  longint grant_cycle = -1;

  // core.test_bist_done falls in the cycle after the grant
  task watch_grant(int count_before, longint limit);
    while (core.test_bist_done && bist_done_count == count_before && cycle < limit) @(negedge core.clk_core);
    grant_cycle = core.test_bist_done ? -1 : cycle - 1;
  endtask

  // Until core.test_bist_done rises, every read must show the run as requested or running. Each
  // register is reported once, with its first wrong read and the number of wrong reads.
  task poll_bist_run(string where, int count_before, longint limit);
    bit [31:0] status;
    bit [31:0] result;
    int polls;
    int wrong_status;
    int wrong_result;
    string first_status;
    string first_result;

    polls = 0;
    wrong_status = 0;
    wrong_result = 0;
    while (bist_done_count == count_before && cycle < limit) begin
      reg_read(A_STATUS, status);
      if (bist_done_count == count_before && status[4:1] != 4'b0001) begin
        if (wrong_status == 0) first_status = $sformatf("0x%08h at %0.0f ns", status, $realtime - 10.0 - bus_release_time);
        wrong_status++;
      end
      reg_read(A_BIST_RESULT, result);
      if (bist_done_count == count_before && result != 0) begin
        if (wrong_result == 0) first_result = $sformatf("0x%08h at %0.0f ns", result, $realtime - 10.0 - bus_release_time);
        wrong_result++;
      end
      polls++;
    end
    if (wrong_status > 0)
      fail($sformatf("%s: STATUS %s after the release, expected BIST_BUSY 1 with BIST_DONE, BIST_FAIL and RB_READY 0 until the run ends (%0d of %0d polls wrong)",
                     where, first_status, wrong_status, polls));
    if (wrong_result > 0)
      fail($sformatf("%s: BIST_RESULT %s after the release, expected 0 until the run ends (%0d of %0d polls wrong)",
                     where, first_result, wrong_result, polls));
  endtask

  // START written in the cycle after a mic frame starts, then ahb.hresetn for `length` hclk periods
  // from `delay_ns` after the write's data phase, or after the grant when `after_grant` is set.
  task bist_start_across_bus_reset(int length, int delay_ns, bit result_first, bit after_grant);
    bit [31:0] status;
    bit [31:0] result;
    realtime mark;
    longint start;
    longint limit;
    int count_before;
    string where;

    if (after_grant) where = "the grant";
    else where = "the START write";
    where = $sformatf("%0d ns ahb.hresetn %0d ns after %s", length * 20, delay_ns, where);

    // the last run ended and passed
    reg_read(A_STATUS, status);
    reg_read(A_BIST_RESULT, result);
    if (status[3:1] != 3'b010 || result != 32'h0001_0000)
      fail($sformatf("bench: %s: STATUS 0x%08h and BIST_RESULT 0x%08h before the start, expected the last run passed", where, status, result));

    // mic frame, then START
    frames_to_mic = 2;
    while (!cand[primary()].mic_allowed() || strobes.mic_pending) run_frame();
    frames_to_mic = 0;
    run_frame();
    start = last_start;
    count_before = bist_done_count;
    limit = cycle + BIST_CYCLES_MAX + 2 * WINDOW_LIMIT;
    reg_write_bist();
    // the master returns half a period after the data phase ends
    mark = $realtime - 10.0;
    bist_requested = 1;
    bist_request_cycle = cycle;
    reg_read(A_STATUS, status);
    if (status[3:1] != 3'b001) fail($sformatf("%s: STATUS 0x%08h after the START write", where, status));

    // bus reset, then reads on the first two hclk edges after it
    grant_cycle = -1;
    if (after_grant) begin
      watch_grant(count_before, limit);
      mark = $realtime;
    end
    if ($realtime < mark + delay_ns - 1.0) #(mark + delay_ns - 1.0 - $realtime);
    if (result_first) reads_after_bus_reset(length, A_BIST_RESULT, A_STATUS, result, status);
    else reads_after_bus_reset(length, A_STATUS, A_BIST_RESULT, status, result);
    $display("%s: frame start at cycle %0d, mark at %0.1f ns, ahb.hresetn low from %0.1f to %0.1f ns, reads at cycle %0d",
             where, start, mark, bus_fall_time, bus_release_time, cycle);
    if (bus_fall_time - mark < delay_ns || bus_fall_time - mark > delay_ns + 20.0)
      fail($sformatf("bench: %s: ahb.hresetn fell %0.1f ns after the mark", where, bus_fall_time - mark));
    if (!after_grant && !core.test_bist_done)
      fail($sformatf("bench: %s: the grant came before the reads after the release", where));
    if (after_grant && (grant_cycle < 0 || bist_done_count != count_before))
      fail($sformatf("bench: %s: the run was not running across the bus reset", where));
    if (status[4:1] != 4'b0001)
      fail($sformatf("%s: STATUS 0x%08h at hclk edge %0d after the release, expected BIST_BUSY 1 with BIST_DONE, BIST_FAIL and RB_READY 0",
                     where, status, result_first ? 2 : 1));
    if (result != 0)
      fail($sformatf("%s: BIST_RESULT 0x%08h at hclk edge %0d after the release, expected 0 until the run ends",
                     where, result, result_first ? 1 : 2));

    // poll to the end of the run
    fork
      wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
      poll_bist_run(where, count_before, limit);
      if (!after_grant) watch_grant(count_before, limit);
    join
    if (grant_cycle < 0) fail($sformatf("%s: core.test_bist_done did not fall", where));
    else if (!after_grant) $display("%s: grant %0d cycles after the frame start and %0d after the release", where, grant_cycle - start, grant_cycle - bus_release_cycle);
    check_bist_result(where);
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    wait_until(bist_done_cycle + CLEAR_SURE_DONE);
    run_frames(3);
  endtask

  task test_resets();
    bit [31:0] data;
    bit error;
    // random start: clocks and inputs run with neither reset asserted
    core.rst_core_n = 1;
    ahb.hresetn = 1;
    core_in_reset = 1;
    random_drive = 1;
    fork
      repeat (10) begin
        bit [31:0] unused;
        bit unused_error;
        bus_access(12'(($urandom % 32) * 4), $urandom, $urandom, 3'd2, unused, unused_error);
      end
      wait_cycles(300);
    join
    random_drive = 0;
    start_up();

    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    stimulus = STIM_BROADBAND;
    frame_spacing = 280;
    next_start = cycle + 80;
    run_frames(12);
    measure_window();
    check_flags(0, 0, 1, "resets window");
    run_frames(4);

    // core reset alone, mid-frame, at 1 us and at its minimum length; registers keep their values
    for (int at = 0; at < 3; at++) begin
      wait_until(last_start + 20 + 60 * at);
      core_reset((at == 0) ? CORE_RESET_LONG : CORE_RESET_MIN);
      begin
        bit [31:0] unused;
        bus_access(A_RB_SEL, 1, {16'd0, 8'd33, 8'(RB_W1)}, 3'd2, unused, error);
      end
      reg_read(A_CTRL, data);
      if (data != shadow_word(A_CTRL)) fail("CTRL changed by the core reset");
      if (at == 1) begin
        next_start = core_release + 150;
        run_frame();
        next_start = core_release + CLEAR_SURE_DONE + 10;
      end
      configure(shadow.ctrl, shadow.mu_c, shadow.mu_s, shadow.mu_b, shadow.mu_p, shadow.noise_shift);
      run_frames(3);
    end

    // bus reset alone at 1 us and at its minimum length; the first transfer after it must complete
    for (int at = 0; at < 3; at++) begin
      wait_until(last_start + 30 + 70 * at);
      bus_reset((at == 0) ? BUS_RESET_LONG : BUS_RESET_MIN);
      // NONSEQ in the first cycle after the release
      reg_write(A_CTRL, 32'(CTRL_ALL));
      reg_read(A_CTRL, data);
      if (data != 32'(CTRL_ALL)) fail($sformatf("first write after ahb.hresetn lost: CTRL 0x%08h", data));
      reg_read(A_MU_C, data);
      if (data != 0) fail("MU_C not at its reset value after ahb.hresetn");
      reg_read(A_RB_DATA, data);
      if (data != 0) fail("RB_DATA not 0 after ahb.hresetn");
      reg_read(A_STATUS, data);
      if (data[ST_RB_READY] || data[10:8] != 0) fail($sformatf("STATUS 0x%08h after ahb.hresetn", data));
      strobes.ev_double = 0;
      strobes.ev_missing = 0;
      expect_overrun = 0;
      configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
      run_frames(3);
    end

    // STATUS and BIST_RESULT on the first two hclk edges after a bus reset
    status_after_bus_reset();

    // bus reset while a START waits for the grant, and just after the grant
    bist_start_across_bus_reset(BUS_RESET_MIN, 150, 1, 0);
    bist_start_across_bus_reset(BUS_RESET_MIN, 430, 0, 0);
    bist_start_across_bus_reset(BUS_RESET_MID, 150, 0, 0);
    bist_start_across_bus_reset(BUS_RESET_MID, 430, 1, 0);
    bist_start_across_bus_reset(BUS_RESET_MID, 150, 1, 1);

    // RB_SEL and BIST_CTRL writes on the first and second hclk edge after a bus reset
    for (int round = 0; round < 2; round++) begin
      int length;
      length = (round == 0) ? BUS_RESET_MIN : BUS_RESET_LONG;
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        wait_until(last_start + 40 + 90 * edge_number);
        write_after_bus_reset(length, 0, edge_number, (edge_number == 1) ? RB_W1 : RB_B, 60 + 40 * round + edge_number);
      end
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        wait_until(last_start + 60 + 70 * edge_number);
        write_after_bus_reset(length, 1, edge_number, 0, 0);
      end
    end

    // both together, at 1 us and at the minimum lengths
    for (int round = 0; round < 2; round++) begin
      wait_until(last_start + 50);
      fork
        core_reset((round == 0) ? CORE_RESET_LONG : CORE_RESET_MIN);
        bus_reset((round == 0) ? BUS_RESET_LONG : BUS_RESET_MIN);
      join
      reg_write(A_CTRL, 32'(CTRL_ALL));
      configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
      wait_until(core_release + CLEAR_SURE_DONE);
      run_frames(3);
    end

    // each reset in each cycle of a settings write and of a readback
    for (int offset = 0; offset < 24; offset++) begin
      for (int which = 0; which < 2; which++) begin
        wait_outputs();
        wait_until(last_start + 40);
        fork
          begin
            bit [31:0] unused;
            bus_access(A_NOISE, 1, 32'(offset % 4), 3'd2, unused, error);
          end
          begin
            wait_cycles(offset);
            if (which == 0) core_reset(CORE_RESET_MIN);
            else bus_reset(BUS_RESET_MIN);
          end
        join
        // the write either landed or was lost: learn which from the register
        reg_read(A_NOISE, data);
        shadow.noise_shift = data[3:0];
        configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
        if (which == 0) wait_until(core_release + CLEAR_SURE_DONE);
        run_frames(2);
        wait_outputs();
        fork
          begin
            bit [31:0] word;
            bit ok;
            bit [31:0] unused;
            bus_access(A_RB_SEL, 1, {16'd0, 8'(offset), 8'(RB_W0)}, 3'd2, unused, error);
          end
          begin
            wait_cycles(offset * 2);
            if (which == 0) core_reset(CORE_RESET_MIN);
            else bus_reset(BUS_RESET_MIN);
          end
        join
        configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
        if (which == 0) wait_until(core_release + CLEAR_SURE_DONE);
        check_readback(RB_W0, offset, "after a reset during readback");
        run_frames(2);
      end
    end
    wait_outputs();
    check_coefficients("resets", 1);
  endtask

  task test_bist();
    bit [31:0] word;
    bit ok;
    int offsets;
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    stimulus = STIM_BROADBAND;
    frame_spacing = 280;
    next_start = cycle + 80;
    run_frames(12);
    measure_window();
    check_flags(0, 0, 1, "bist window");
    run_frames(16);

    // from the pin, mid-frame
    wait_until(last_start + 50);
    core.test_bist_start = 1;
    bist_requested = 1;
    bist_request_cycle = cycle + 3;
    wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
    core.test_bist_start = 0;
    check_bist_result("pin");
    run_frames(2);
    check_readback(RB_W0, 31, "after BIST");
    check_readback(RB_B, 32, "after BIST");
    run_frames(30);
    check_coefficients("after pin BIST", 0);

    // from the pin with the sequencer idle: the length is exact
    wait_outputs();
    wait_until(last_start + WINDOW_LIMIT + 20);
    begin
      longint pin_cycle;
      int count_before;
      count_before = bist_done_count;
      @(negedge core.clk_core);
      #0.25;
      core.test_bist_start = 1;
      pin_cycle = cycle;
      bist_requested = 1;
      bist_request_cycle = cycle + 3;
      wait_cycles(8);
      core.test_bist_start = 0;
      while (bist_done_count == count_before && cycle < pin_cycle + BIST_CYCLES_MAX) @(negedge core.clk_core);
      if (bist_done_count == count_before) fail("core.test_bist_done did not rise after a pin start");
      else if (bist_done_cycle - pin_cycle != BIST_PIN_TO_GRANT + BIST_GRANT_TO_DONE)
        fail($sformatf("pin start to core.test_bist_done took %0d cycles, expected %0d", bist_done_cycle - pin_cycle, BIST_PIN_TO_GRANT + BIST_GRANT_TO_DONE));
      $display("pin start to core.test_bist_done with the sequencer idle: %0d cycles", bist_done_cycle - pin_cycle);
      check_bist_result("idle pin");
      next_start = cycle + CLEAR_SURE_DONE;
    end

    // from the register at offsets across a frame: every cycle around the
    // end of the busy window and the frame start, every eighth elsewhere
    for (int offset = 0; offset < frame_spacing; offset++) begin
      if (offset < 8 || (offset > frame_window - 16 && offset < frame_window + 12) || offset > frame_spacing - 6 || offset % 8 == 0) begin
        run_frames(1);
        wait_until(last_start + offset);
        bist_from_register();
        wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
        check_bist_result($sformatf("register at offset %0d", offset));
      end
    end
    run_frames(40);
    wait_outputs();
    check_coefficients("after register BIST", 2);

    // a core reset clears the done level, and one during a run ends it without a result
    for (int round = 0; round < 2; round++) begin
      bit [31:0] status;
      bit [31:0] result;
      if (round == 1) begin
        run_frames(1);
        bist_from_register();
        wait_cycles(2000);
        reg_read(A_STATUS, status);
        if (status[ST_CLEAR_DONE] || !status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h during BIST", status));
      end else if (!core.test_bist_done) begin
        fail("core.test_bist_done low before the core reset");
      end
      core_reset(CORE_RESET_MIN);
      if (core.test_bist_done || core.test_bist_fail) fail($sformatf("BIST pins high after a core reset (round %0d)", round));
      // the status levels cross with two hclk cycles of latency
      wait_cycles(12);
      reg_read(A_STATUS, status);
      reg_read(A_BIST_RESULT, result);
      if (status[ST_BIST_DONE] || status[ST_BIST_FAIL] || status[ST_BIST_BUSY] || result != 0)
        fail($sformatf("STATUS 0x%08h, BIST_RESULT 0x%08h after a core reset (round %0d)", status, result, round));
      configure(shadow.ctrl, shadow.mu_c, shadow.mu_s, shadow.mu_b, shadow.mu_p, shadow.noise_shift);
      wait_until(core_release + CLEAR_SURE_DONE);
      run_frames(20);
      if (core.test_bist_done) fail($sformatf("core.test_bist_done rose after the core reset (round %0d)", round));
    end
    wait_outputs();
    check_coefficients("after a core reset during BIST", 1);
  endtask

  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Test mode
  // ------------------------------------------------------------------
  localparam int TEST_BIST_PERIODS_MAX = 12000;
  localparam int CLEAR_POLLS = 400;
  // STATUS reads from a core reset in test mode until CLEAR_DONE, measured on the RTL
  localparam int CLEAR_TEST_READS = 258;

  task enter_test_mode();
    wait_outputs();
    core.test_mode = 1;
    wait_cycles(8);
    core.scan_run = 1;
    repeat (2) @(posedge ahb.hclk);
  endtask

  task leave_test_mode();
    core.scan_run = 0;
    wait_cycles(16);
    core.test_mode = 0;
    wait_cycles(8);
  endtask

  // The BIST group and the bus side run on clk_scan5 in test mode, so the
  // BIST pins move only in the first half of its period. They are sampled
  // 18 ns after each rising edge and 2 ns before the next one.
  // With reset_at_end the core reset pulses in the period in which
  // core.test_bist_done rises, between two clk_scan5 edges.
  task test_mode_bist(bit reset_at_end, output bit fail_level);
    bit done_rise;
    bit fail_rise;
    int periods;
    @(posedge ahb.hclk);
    core.test_bist_start = 1;
    periods = 0;
    done_rise = 0;
    while (!done_rise && periods < TEST_BIST_PERIODS_MAX) begin
      @(posedge ahb.hclk);
      #18.0;
      done_rise = core.test_bist_done;
      fail_rise = core.test_bist_fail;
      if (done_rise && reset_at_end) begin
        core.rst_core_n = 0;
        @(negedge core.clk_core);
        #1.0;
        core.rst_core_n = 1;
      end else begin
        #20.0;
        if (core.test_bist_done !== done_rise || core.test_bist_fail !== fail_rise)
          fail($sformatf("BIST pins moved in the second half of the clk_scan5 period (done %0d to %0d, fail %0d to %0d)",
                         done_rise, core.test_bist_done, fail_rise, core.test_bist_fail));
      end
      if (periods == 4) core.test_bist_start = 0;
      periods++;
    end
    core.test_bist_start = 0;
    fail_level = fail_rise;
    if (!done_rise) fail("core.test_bist_done did not rise in test mode");
    $display("BIST in test mode: %0d clk_scan5 periods, core.test_bist_fail %0d", periods, fail_level);
  endtask

  // STATUS read back to back until CLEAR_DONE, in clk_scan5 periods
  task clear_periods(output int periods);
    master.queue.delete();
    repeat (CLEAR_POLLS) master.queue.push_back(make_transfer(A_STATUS, 0, 0, 3'd2));
    master.run();
    check_stray_rdata("STATUS polls");
    periods = -1;
    foreach (master.queue[i]) if (periods < 0 && master.queue[i].rdata[ST_CLEAR_DONE]) periods = i;
  endtask

  task test_testmode();
    bit [31:0] status;
    bit [31:0] result;
    bit [31:0] unused;
    bit fail_level;
    bit error;
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    stimulus = STIM_BROADBAND;
    next_start = cycle + 80;
    run_frames(4);
    wait_outputs();
    check_readback(RB_B, 32, "before test mode");

    // BIST on the scan clocks; bypassed read data make it fail
    enter_test_mode();
    test_mode_bist(0, fail_level);
    if (!fail_level) fail("BIST in test mode passed although the SRAM wrappers are in bypass");
    wait_bist_status(status);
    reg_read(A_BIST_RESULT, result);
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] != fail_level || status[ST_BIST_BUSY])
      fail($sformatf("STATUS 0x%08h after BIST in test mode, core.test_bist_fail %0d", status, fail_level));
    if (!result[16] || (result[14:0] != 0) != fail_level)
      fail($sformatf("BIST_RESULT 0x%08h after BIST in test mode, core.test_bist_fail %0d", result, fail_level));

    // Core reset in the data phase of an RB_SEL write. Test mode passes the
    // pulse on unsynchronized, so it falls between two clk_scan5 edges. The
    // request then waits for the clear after the reset, and RB_READY must
    // not rise before CLEAR_DONE.
    begin
      int periods;
      int early;
      fork
        bus_access(A_RB_SEL, 1, {16'd0, 8'd33, 5'd0, 3'(RB_B)}, 3'd2, unused, error);
        begin
          @(negedge ahb.hclk);
          @(posedge ahb.hclk);
          @(negedge core.clk_core);
          core.rst_core_n = 0;
          @(negedge core.clk_core);
          core.rst_core_n = 1;
        end
      join
      if (core.test_bist_done || core.test_bist_fail) fail("BIST pins high after a core reset in test mode");
      clear_periods(periods);
      early = 0;
      for (int i = 0; i < periods; i++) if (master.queue[i].rdata[ST_RB_READY]) early++;
      status = master.queue[0].rdata;
      if (status[ST_BIST_DONE] || status[ST_BIST_FAIL]) fail($sformatf("STATUS 0x%08h after a core reset in test mode", status));
      if (periods < 0) fail("CLEAR_DONE did not rise after a core reset in test mode");
      if (early > 0) fail($sformatf("RB_READY in %0d STATUS reads before CLEAR_DONE after a core reset in test mode", early));
      $display("RB_SEL write %0s, CLEAR_DONE at read %0d after a core reset in its data phase", error ? "ERROR" : "OKAY", periods);
    end

    // A core reset in the period that ends BIST replaces the clear after
    // BIST with the clear after the reset, which has a fixed length.
    begin
      int periods;
      repeat (8) @(posedge ahb.hclk);
      test_mode_bist(1, fail_level);
      clear_periods(periods);
      $display("CLEAR_DONE after a core reset at the end of BIST in test mode: read %0d", periods);
      if (periods != CLEAR_TEST_READS) fail($sformatf("CLEAR_DONE after a core reset in test mode at read %0d, expected %0d", periods, CLEAR_TEST_READS));
    end
    leave_test_mode();

    // back to the functional mode
    shadow = reset_config();
    push_version(cycle);
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd2);
    next_start = cycle + 80;
    run_frames(4);
    wait_outputs();
    check_readback(RB_B, 32, "after test mode");
  endtask

  // ------------------------------------------------------------------
  // Readback against a frame start
  // ------------------------------------------------------------------
  // shortest busy window of a frame that is not a bypass frame
  localparam int WINDOW_SHORTEST = 242;
  // hclk cycles from the edge that the strobes are placed against to the
  // RB_SEL write, so that a set can also end before the write
  localparam int RB_WRITE_LEAD = 3;
  localparam int RB_STROBE_FIRST = 2;
  localparam int RB_STROBE_LAST = 46;
  localparam int RB_OFFSET_FIRST = -10;
  localparam int RB_OFFSET_LAST = 30;
  // Taps beyond the frames run so far hold zero. These warm-up frames fill
  // every tap of s and more than half of w0 and w1.
  localparam int RB_WARM_FRAMES = 140;

  // cycle at the last rising edge of the bus clock
  longint bus_edge_cycle = 0;

  task bus_edges();
    forever begin
      @(posedge ahb.hclk);
      bus_edge_cycle = cycle;
    end
  endtask

  // One RB_SEL write with a complete strobe set in the cycle `lead` cycles
  // after a bus edge. The offset is counted from the cycle in which the
  // write's data phase ends to the cycle of the set's last strobe.
  task readback_trial(int filter, int tap, int lead, output int offset, output bit later, output bit changed);
    int sample[4];
    int mic_value;
    bit with_mic;
    bit error;
    bit [31:0] unused;
    bit [31:0] status;
    bit [31:0] word;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] expected;
    longint strobe_cycle;
    longint written;
    longint ready_cycle;
    int polls;
    int p;
    string side;

    make_samples(sample);
    with_mic = mic_turn(mic_value);
    watch_start(filter, tap);

    @(posedge ahb.hclk);
    strobe_cycle = cycle + lead;
    for (int i = 0; i < 4; i++) schedule_strobe(i, strobe_cycle, sample[i]);
    if (with_mic) schedule_strobe(4, strobe_cycle, mic_value);
    repeat (RB_WRITE_LEAD) @(posedge ahb.hclk);
    bus_access(A_RB_SEL, 1, {16'd0, 8'(tap), 5'd0, 3'(filter)}, 3'd2, unused, error);
    written = bus_edge_cycle;
    offset = int'(strobe_cycle - written);
    if (error) fail($sformatf("RB_SEL write at offset %0d got ERROR", offset));
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (!status[ST_RB_READY] && polls < 200);
    ready_cycle = cycle;
    reg_read(A_RB_DATA, word);
    wait_until(strobe_cycle + 2);
    rb_watch = 0;

    // RB_READY follows the read by a few bus cycles, far less than a busy
    // window, so seeing it before the window could have ended puts the read
    // before the frame start. A frame start in the four cycles between the
    // read and its word is such a case, and the word is then the one left
    // by the frame before, as it was when the idle cycle read it. A read
    // after the window returns the word that this frame wrote back.
    p = primary();
    old_word = rb_words[p][0];
    new_word = rb_words[p][1];
    later = (ready_cycle >= strobe_cycle + 1 + WINDOW_SHORTEST);
    expected = later ? new_word : old_word;
    changed = (old_word != new_word);
    side = later ? "new" : "previous";
    if (verbose) $display("readback offset %0d: filter %0d tap %0d, RB_READY %0d cycles after the frame start, word of the %s frame (0x%08h, 0x%08h)",
                          offset, filter, tap, ready_cycle - strobe_cycle - 1, side, old_word, new_word);
    if (!status[ST_RB_READY]) begin
      fail($sformatf("readback offset %0d: RB_READY did not rise", offset));
      $display("BENCH FAIL readback offset %0d: RB_READY did not rise (filter %0d tap %0d)", offset, filter, tap);
    end else if (word != expected) begin
      string message;
      message = $sformatf("readback offset %0d: filter %0d tap %0d is 0x%08h, expected 0x%08h as left by the %s frame (other side 0x%08h), RB_READY %0d cycles after the frame start",
                          offset, filter, tap, word, expected, side, later ? old_word : new_word, ready_cycle - strobe_cycle - 1);
      fail(message);
      $display("BENCH FAIL %s", message);
    end
  endtask

  task test_readback();
    bit seen[int];
    int last_later;
    int first_earlier;
    int changed_count;
    int trials;
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd0);
    stimulus = STIM_BROADBAND;
    frame_spacing = 365;
    next_start = cycle + 80;
    run_frames(RB_WARM_FRAMES);
    wait_outputs();

    // two sweeps, each filter at a different step in each
    last_later = -1000;
    first_earlier = 1000;
    changed_count = 0;
    trials = 0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int lead = RB_STROBE_FIRST; lead <= RB_STROBE_LAST; lead++) begin
        int filter;
        int tap;
        int offset;
        int slice;
        bit later;
        bit changed;
        wf_model model;
        wait_outputs();
        wait_until(last_start + WINDOW_LIMIT + 2);

        // b only moves in the slice of the next frame, a only in a P frame
        model = cand[primary()];
        slice = (frames_to_mic <= 0) ? 0 : model.period_active ? model.period_frame : 8;
        filter = (lead + sweep) % 4;
        if (filter == RB_B && slice == 1) filter = RB_A;
        case (filter)
          RB_B: begin
            if (slice == 8) slice = rand_range(0, 7);
            tap = SEGMENT * rand_range(0, LANES - 1) + SLICE_TAPS_PER_LANE * slice + rand_range(0, SLICE_TAPS_PER_LANE - 1);
            // a tap whose uw word is still zero does not move
            for (int lane = 0; lane < LANES; lane++)
              for (int i = 0; i < SLICE_TAPS_PER_LANE; i++)
                if (model.uw_hist[SEGMENT * lane + SLICE_TAPS_PER_LANE * slice + i] != 0) tap = SEGMENT * lane + SLICE_TAPS_PER_LANE * slice + i;
          end
          RB_A: tap = rand_range(0, PREFILTER_TAPS - 1);
          default: tap = rand_range(0, (model.tap_count(filter) < RB_WARM_FRAMES) ? model.tap_count(filter) - 1 : RB_WARM_FRAMES - 8);
        endcase

        readback_trial(filter, tap, lead, offset, later, changed);
        seen[offset] = 1;
        if (later && offset > last_later) last_later = offset;
        if (!later && offset < first_earlier) first_earlier = offset;
        if (changed) changed_count++;
        trials++;
      end
    end
    next_start = cycle + 40;

    $display("readback against a frame start: word of the new frame up to offset %0d, of the previous frame from offset %0d, %0d of %0d words changed by the frame",
             last_later, first_earlier, changed_count, trials);
    for (int offset = RB_OFFSET_FIRST; offset <= RB_OFFSET_LAST; offset++)
      if (!seen.exists(offset)) fail($sformatf("bench: readback offset %0d not reached", offset));
    if (last_later < RB_OFFSET_FIRST || first_earlier > RB_OFFSET_LAST)
      fail("bench: the readback sweep did not reach both sides of the frame start");
    if (changed_count < trials / 2)
      fail($sformatf("bench: only %0d of %0d readbacks could tell the two frames apart", changed_count, trials));
    run_frames(4);
    wait_outputs();
    check_coefficients("readback", 1);
  endtask

  // ------------------------------------------------------------------
  // Reused error sample
  // ------------------------------------------------------------------
  // inputs of a set, in the order ref0, ref1, err, fwd from bit 0
  localparam bit [3:0] SET_FULL = 4'b1111;
  localparam bit [3:0] SET_NO_ERROR = 4'b1011;
  localparam bit [3:0] SET_NO_REF0 = 4'b1110;
  localparam bit [3:0] SET_NO_REF1 = 4'b1101;
  localparam bit [3:0] SET_NO_FWD = 4'b0111;
  localparam int ERROR_STRONG = 20000;
  localparam int HOLD_WARM_FRAMES = 120;
  // spacing from a frame start to a set that must be discarded
  localparam int OVERRUN_SPACING = 100;
  localparam int OVERRUN_TIMEOUT_FIRST = 20;

  // the mic strobe every mic_every frames, as run_frame sends it
  function bit mic_turn(output int mic_value);
    mic_value = 0;
    frames_to_mic--;
    if (frames_to_mic >= 0) return 0;
    frames_to_mic = mic_every - 1;
    mic_value = make_mic();
    return 1;
  endfunction

  // the first input present, whose strobe opens the set
  function bit opens_set(bit [3:0] present, int channel);
    for (int i = 0; i < channel; i++) if (present[i]) return 0;
    return present[channel];
  endfunction

  // One frame from the inputs set in `present`. A set that leaves one out
  // closes on the time-out, and the frame starts 48 cycles after its first
  // strobe. With strong_error the error sample is ERROR_STRONG.
  task run_set(bit [3:0] present, bit strong_error);
    int sample[4];
    int mic_value;
    bit with_mic;
    longint start;
    longint first;
    start = pick_start(80);
    make_samples(sample);
    if (strong_error) sample[2] = ERROR_STRONG;
    with_mic = mic_turn(mic_value);
    if (present == SET_FULL) begin
      first = start - 1;
      for (int i = 0; i < 4; i++) schedule_strobe(i, first, sample[i]);
    end else begin
      first = start - 48;
      for (int i = 0; i < 4; i++) if (present[i]) schedule_strobe(i, first + (opens_set(present, i) ? 0 : rand_range(0, 20)), sample[i]);
    end
    if (with_mic) schedule_strobe(4, first, mic_value);
    wait_until(start + 1);
    if (last_start != start) fail($sformatf("set with inputs 0x%0h from cycle %0d: no frame start at %0d", present, first, start));
    if (stimulus == STIM_PLANT) plant_shift(last_spk, sample[0]);
    next_start = start + frame_spacing;
  endtask

  // A set inside the busy window of the frame that has just started, all in
  // one cycle when complete, or closing on the time-out inside the window.
  task discarded_set(bit [3:0] present);
    int sample[4];
    int discards_before;
    longint base;
    longint first;
    longint start;
    base = last_start;
    discards_before = discards;
    make_samples(sample);
    if (present == SET_FULL) begin
      first = base + OVERRUN_SPACING;
      start = first + 1;
      for (int i = 0; i < 4; i++) schedule_strobe(i, first, sample[i]);
    end else begin
      first = base + OVERRUN_TIMEOUT_FIRST;
      start = first + 48;
      for (int i = 0; i < 4; i++) if (present[i]) schedule_strobe(i, first + (opens_set(present, i) ? 0 : rand_range(0, 10)), sample[i]);
    end
    wait_until(start + SPK_TIMEOUT + 2);
    wait_outputs();
    if (discards == discards_before) fail($sformatf("set with inputs 0x%0h at %0d cycles into a frame was not discarded", present, start - base));
    next_start = cycle + 60;
  endtask

  // one word over the bus, also judged against the model
  task read_word(int filter, int tap, output bit [31:0] word);
    bit ok;
    watch_start(filter, tap);
    readback(filter, tap, word, ok);
    if (ok) watch_judge($sformatf("errhold: readback filter %0d tap %0d", filter, tap), word);
    else rb_watch = 0;
  endtask

  // error strobe of frame n, as a cycle of its set counted from t0
  localparam int ERROR_NEVER = -1;
  localparam int ERROR_LAST_IN_SET = 47;
  localparam int ERROR_AFTER_SET = 48;

  // A set that closes on the time-out in cycle t0+47, with the error strobe
  // in cycle t0+error_cycle. With the error in the last cycle of the set,
  // ref1 is the input left out. With the error after the set, the other
  // three come early and the error strobe opens a set of its own, which times
  // out inside the busy window and is discarded.
  task run_edge_set(int error_cycle, bit strong_error);
    int sample[4];
    int mic_value;
    bit with_mic;
    int discards_before;
    longint start;
    longint first;
    start = pick_start(80);
    first = start - 48;
    make_samples(sample);
    if (strong_error) sample[2] = ERROR_STRONG;
    with_mic = mic_turn(mic_value);
    discards_before = discards;
    schedule_strobe(0, first, sample[0]);
    if (error_cycle > ERROR_LAST_IN_SET) schedule_strobe(1, first + rand_range(0, 20), sample[1]);
    schedule_strobe(2, first + error_cycle, sample[2]);
    schedule_strobe(3, first + rand_range(0, 20), sample[3]);
    if (with_mic) schedule_strobe(4, first, mic_value);
    wait_until(start + 1);
    if (last_start != start) fail($sformatf("error strobe at t0+%0d: no frame start at t0+48 (cycle %0d)", error_cycle, start));
    if (stimulus == STIM_PLANT) plant_shift(last_spk, sample[0]);
    next_start = start + frame_spacing;

    if (error_cycle > ERROR_LAST_IN_SET) begin
      wait_until(first + error_cycle + 48);
      wait_outputs();
      if (discards != discards_before + 1) fail($sformatf("error strobe at t0+%0d: the set that it opened was not discarded", error_cycle));
    end
  endtask

  // Frame n closes on the time-out after a frame with a strong error, so
  // frame n adapts on e(n-1). Frame n+1 holds w0, w1 and s when the error
  // strobe of frame n was missing from its set, and adapts otherwise. Frame
  // n+2 adapts on the strong error of frame n+1. The words are read in the
  // idle time between frames.
  task check_hold_directly(int error_cycle);
    int filters[3] = '{RB_W0, RB_W1, RB_S};
    string names[3] = '{"w0", "w1", "s"};
    // A tap stays put when its history word is close to zero, so each filter
    // is judged on four taps and counts as moved when any of them moves.
    int taps[3][4] = '{'{3, 17, 40, 101}, '{70, 9, 33, 88}, '{5, 21, 60, 117}};
    // b tap 1 is in slice 0, which frame n+1 runs as a mic frame
    int b_tap = 1;
    bit [31:0] words[4][3][4];
    bit [31:0] b_words[4];
    bit hold_expected;
    string where;
    hold_expected = (error_cycle == ERROR_NEVER || error_cycle > ERROR_LAST_IN_SET);
    where = (error_cycle == ERROR_NEVER) ? "no error strobe" : $sformatf("error strobe at t0+%0d", error_cycle);

    while (frames_to_mic != 2) run_frame();
    run_set(SET_FULL, 1);
    for (int point = 0; point < 4; point++) begin
      wait_outputs();
      wait_until(last_start + WINDOW_LIMIT + 2);
      for (int f = 0; f < 3; f++)
        for (int i = 0; i < 4; i++) read_word(filters[f], taps[f][i], words[point][f][i]);
      read_word(RB_B, b_tap, b_words[point]);

      // frames n and n+1 are judged before frame n+2 starts
      if (point >= 2) begin
        for (int f = 0; f < 3; f++) begin
          string message;
          string tap_list;
          int first_moved[4];
          for (int p = 1; p <= point; p++) begin
            first_moved[p] = -1;
            for (int i = 3; i >= 0; i--) if (words[p][f][i] != words[p - 1][f][i]) first_moved[p] = i;
          end
          tap_list = $sformatf("taps %0d, %0d, %0d and %0d", taps[f][0], taps[f][1], taps[f][2], taps[f][3]);
          message = "";
          if (point == 2 && first_moved[1] < 0) message = $sformatf("%s did not move in frame n (%s)", names[f], tap_list);
          if (point == 2 && hold_expected && first_moved[2] >= 0)
            message = $sformatf("%s tap %0d moved from 0x%08h to 0x%08h in frame n+1, after a reused error sample", names[f], taps[f][first_moved[2]],
                                words[1][f][first_moved[2]], words[2][f][first_moved[2]]);
          if (point == 2 && !hold_expected && first_moved[2] < 0)
            message = $sformatf("%s did not move in frame n+1, although frame n had its own error sample (%s)", names[f], tap_list);
          if (point == 3 && first_moved[3] < 0) message = $sformatf("%s did not move in frame n+2 (%s)", names[f], tap_list);
          if (message != "") begin
            fail($sformatf("%s: %s", where, message));
            $display("BENCH FAIL errhold, %s: %s", where, message);
          end
        end
      end

      if (point < 3) next_start = cycle + 60;
      if (point == 0 && error_cycle == ERROR_NEVER) run_set(SET_NO_ERROR, 0);
      else if (point == 0) run_edge_set(error_cycle, 1);
      else if (point == 1) run_set(SET_FULL, 1);
      else if (point == 2) run_set(SET_FULL, 0);
    end

    for (int f = 0; f < 3; f++)
      for (int i = 0; i < 4; i++)
        $display("%s: %s tap %0d before frame n and after frames n, n+1 and n+2: 0x%08h 0x%08h 0x%08h 0x%08h",
                 where, names[f], taps[f][i], words[0][f][i], words[1][f][i], words[2][f][i], words[3][f][i]);
    begin
      string outcome;
      outcome = (b_words[2] != b_words[1]) ? "moved" : "did not move";
      $display("%s: b tap %0d %s in frame n+1", where, b_tap, outcome);
    end
  endtask

  task test_errhold();
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd0);
    stimulus = STIM_PLANT;
    frame_spacing = 365;
    max_spread = 16;
    next_start = cycle + 80;
    run_frames(HOLD_WARM_FRAMES);

    // error strobe never, in the last cycle of its set and just after it
    check_hold_directly(ERROR_NEVER);
    check_flags(0, 1, 0, "no error strobe");
    check_hold_directly(ERROR_LAST_IN_SET);
    check_flags(0, 1, 0, "error strobe at t0+47");
    check_hold_directly(ERROR_AFTER_SET);
    check_flags(0, 1, 1, "error strobe at t0+48");

    // error strobe missing at points of the convergence run
    for (int point = 0; point < 4; point++) begin
      run_frames(30);
      run_set(SET_NO_ERROR, 0);
    end
    run_frames(4);

    // two in a row, and a miss followed by a set missing only a reference
    run_set(SET_NO_ERROR, 0);
    run_set(SET_NO_ERROR, 0);
    run_frames(3);
    run_set(SET_NO_ERROR, 0);
    run_set(SET_NO_REF0, 0);
    run_frames(3);

    // only a reference or the forward input missing: no hold
    run_set(SET_NO_REF1, 0);
    run_frames(2);
    run_set(SET_NO_FWD, 0);
    run_frames(2);

    // A discarded set between two frames neither sets nor clears the hold,
    // whether it is complete or closes on the time-out.
    run_set(SET_NO_ERROR, 0);
    discarded_set(SET_FULL);
    run_frames(3);
    run_set(SET_NO_ERROR, 0);
    discarded_set(SET_NO_REF0);
    run_frames(3);
    run_set(SET_NO_ERROR, 0);
    discarded_set(SET_NO_ERROR);
    run_frames(3);
    run_set(SET_FULL, 1);
    discarded_set(SET_NO_ERROR);
    run_frames(3);
    check_flags(0, 1, 1, "reused error sample");

    wait_outputs();
    check_coefficients("errhold", 2);
  endtask

  // ------------------------------------------------------------------
  // Reserved readback codes
  // ------------------------------------------------------------------
  localparam int RB_CODE_LAST = 7;
  // one prefilter update every eight frames, so about 37 in all
  localparam int PREFILTER_WARM_FRAMES = 300;

  task test_rbreserved();
    int fields[$] = '{0, 1, 2, 3, 4, 7, 15, 16, 17, 31, 100, 200, 255};
    int zero_taps;
    int mismatches;
    start_up();
    configure(CTRL_ALL, MU_C_WORK, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd0);
    stimulus = STIM_BROADBAND;
    frame_spacing = 365;
    next_start = cycle + 80;
    run_frames(PREFILTER_WARM_FRAMES);
    wait_outputs();

    // a zero tap would read like an unmapped word
    zero_taps = 0;
    for (int i = 1; i <= PREFILTER_TAPS; i++) if (cand[primary()].a[i] == 0) zero_taps++;
    if (zero_taps > 0) fail($sformatf("bench: %0d prefilter taps still zero after %0d frames", zero_taps, PREFILTER_WARM_FRAMES));

    // no frames from here, so every code reads one fixed word
    mismatches = 0;
    foreach (fields[n]) begin
      bit [31:0] prefilter_word;
      prefilter_word = 0;
      for (int code = RB_A; code <= RB_CODE_LAST; code++) begin
        bit [31:0] word;
        bit [31:0] selection;
        bit ok;
        watch_start(code, fields[n]);
        readback(code, fields[n], word, ok);
        if (!ok) begin
          rb_watch = 0;
        end else begin
          watch_judge($sformatf("rbreserved: readback code %0d tap field %0d", code, fields[n]), word);
          if (code == RB_A) begin
            prefilter_word = word;
          end else if (word != prefilter_word) begin
            mismatches++;
            fail($sformatf("rbreserved: code %0d tap field %0d reads 0x%08h, code 4 reads 0x%08h", code, fields[n], word, prefilter_word));
          end
        end
        reg_read(A_RB_SEL, selection);
        if (selection != {16'd0, 8'(fields[n]), 5'd0, 3'(code)})
          fail($sformatf("rbreserved: RB_SEL reads 0x%08h after writing code %0d tap field %0d", selection, code, fields[n]));
      end
    end
    $display("rbreserved: codes 4 to 7 at %0d tap fields, %0d words of codes 5 to 7 unlike code 4", fields.size(), mismatches);
  endtask

  // ------------------------------------------------------------------
  // BIST pin edge against a frame start
  // ------------------------------------------------------------------
  // frames after a clear until the anti-noise moves the speaker sample
  localparam int GRANT_WARM_FRAMES = 48;
  // bound from the request to the grant
  localparam int FRAME_PERIOD = 365;
  localparam int GRANT_LEAD_FIRST = -7;
  localparam int GRANT_LEAD_LAST = -3;
  localparam int PIN_HIGH_CYCLES = 4;

  // cycle relative to the frame start, as F+n
  function string from_start(longint at, longint start);
    return (at >= start) ? $sformatf("F+%0d", at - start) : $sformatf("F-%0d", start - at);
  endfunction

  // y of the next frame with these reference samples
  function int next_anti_noise(int sample[4]);
    longint pair[2];
    longint sum;
    wf_model model;
    wf_config_t cfg;
    model = cand[primary()];
    cfg = cand_cfg[primary()];
    model.control_pair_sums(cfg, pair);
    sum = pair[0] + pair[1];
    if (cfg.tapen_c0[0]) sum += longint'(model.w0[0]) * sample[0];
    if (cfg.tapen_c1[0]) sum += longint'(model.w1[0]) * sample[1];
    return rnd22(sum);
  endfunction

  // One pin edge in cycle start+lead of a frame that starts in cycle start,
  // all four strobes of its set in the cycle before. With the sequencer idle
  // the grant comes 5 cycles after the edge. A grant before the frame start
  // makes the frame a bypass frame, and one that would fall in the frame
  // start or later waits for the end of the frame's busy window.
  task grant_trial(int lead);
    int sample[4];
    int mic_value;
    bit with_mic;
    bit early;
    longint start;
    longint pin_cycle;
    longint fall_cycle;
    longint spk_cycle;
    longint grant_cycle;
    int spk_observed;
    int run_spk;
    int bypass_spk;
    int window;
    int count_before;
    int tries;
    string where;

    // a frame whose anti-noise rounds to 0 looks like a bypass frame
    run_frames(GRANT_WARM_FRAMES);
    make_samples(sample);
    tries = 0;
    while (next_anti_noise(sample) == 0 && tries < GRANT_WARM_FRAMES) begin
      run_frame();
      make_samples(sample);
      tries++;
    end
    wait_outputs();
    if (!core.test_bist_done) fail("bench: core.test_bist_done low before the pin edge");
    start = pick_start(40);
    wait_until(start - 30);
    // no forward path, so neither result saturates
    sample[3] = 0;
    with_mic = mic_turn(mic_value);
    send_set(start, 0, with_mic, sample, mic_value);
    pin_cycle = start + lead;
    grant_cycle = pin_cycle + BIST_PIN_TO_GRANT;
    early = (grant_cycle < start);
    where = $sformatf("bistgrant: pin edge at %s", from_start(pin_cycle, start));

    // the pin moves in the first half of a cycle, like a strobe
    while (cycle < pin_cycle) begin
      @(negedge core.clk_core);
      #0.25;
    end
    core.test_bist_start = 1;
    count_before = bist_done_count;
    if (early) begin
      bist_requested = 1;
      bist_request_cycle = pin_cycle + BIST_PIN_TO_REQUEST;
    end

    fall_cycle = -1;
    spk_cycle = -1;
    run_spk = 0;
    bypass_spk = 0;
    window = 0;
    while (cycle < start + FRAME_PERIOD + 20) begin
      @(negedge core.clk_core);
      #0.25;
      if (cycle == pin_cycle + PIN_HIGH_CYCLES) core.test_bist_start = 0;
      // the frame has started, so the request counts from here for the next
      if (cycle == start) begin
        if (last_start != start) fail($sformatf("%s: no frame start in cycle %0d", where, start));
        run_spk = last_run_spk;
        bypass_spk = last_bypass_spk;
        window = last_window;
        if (!early) begin
          bist_requested = 1;
          bist_request_cycle = start;
        end
      end
      if (fall_cycle < 0 && !core.test_bist_done) fall_cycle = cycle;
      if (spk_cycle < 0 && cycle > start && core.smp_spk_valid) begin
        spk_cycle = cycle;
        spk_observed = to_signed16(core.smp_spk_data);
      end
    end
    next_start = start + frame_spacing;

    // (a) the frame runs unless the grant came before its start
    if (run_spk == bypass_spk)
      fail($sformatf("bench: %s: the frame's result %0d equals its bypass value", where, run_spk));
    if (spk_cycle < 0) begin
      fail($sformatf("%s: no speaker sample for the frame at F (cycle %0d)", where, start));
    end else if (!early && spk_observed != run_spk) begin
      fail($sformatf("%s: speaker sample of the frame at F (cycle %0d) is %0d%s, expected %0d from the frame, which starts before the grant",
                     where, start, spk_observed, (spk_observed == bypass_spk) ? ", the bypass value sat16(fwd + v)" : "", run_spk));
    end else if (early && spk_observed != bypass_spk) begin
      fail($sformatf("%s: speaker sample of the frame at F (cycle %0d) is %0d, expected the bypass value %0d after a grant at %s",
                     where, start, spk_observed, bypass_spk, from_start(grant_cycle, start)));
    end

    // (b) core.test_bist_done falls in the cycle after the grant, which
    // comes in an idle cycle after the frame's busy window F to F+window-1
    if (fall_cycle < 0) begin
      fail($sformatf("%s: core.test_bist_done did not fall by %s", where, from_start(cycle, start)));
    end else if (early && fall_cycle != grant_cycle + 1) begin
      fail($sformatf("%s: core.test_bist_done fell at %s, expected %s with the grant 5 cycles after the edge", where,
                     from_start(fall_cycle, start), from_start(grant_cycle + 1, start)));
    end else if (!early && fall_cycle <= start + window) begin
      fail($sformatf("%s: core.test_bist_done fell at %s, inside the busy window of the frame at F (%0d cycles), expected from %s on",
                     where, from_start(fall_cycle, start), window, from_start(start + window + 1, start)));
    end else if (!early && fall_cycle > pin_cycle + BIST_PIN_TO_REQUEST + FRAME_PERIOD + 1) begin
      fail($sformatf("%s: core.test_bist_done fell at %s, more than a frame period after the request", where, from_start(fall_cycle, start)));
    end
    $display("%s: frame at F with a %0d-cycle busy window, speaker sample %0d (frame %0d, bypass %0d), core.test_bist_done fell at %s",
             where, window, spk_observed, run_spk, bypass_spk, (fall_cycle < 0) ? "none" : from_start(fall_cycle, start));
    if (!early && fall_cycle > start + window + 1)
      $display("%s: grant at %s, later than the first idle cycle %s", where, from_start(fall_cycle - 1, start), from_start(start + window, start));

    // (c) the run passes and the filters start again from the cleared state
    wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
    if (bist_done_count > count_before && fall_cycle >= 0 && bist_done_cycle - (fall_cycle - 1) != BIST_GRANT_TO_DONE)
      fail($sformatf("%s: core.test_bist_done rose %0d cycles after the grant, expected %0d", where, bist_done_cycle - (fall_cycle - 1), BIST_GRANT_TO_DONE));
    check_bist_result(where);
    wait_until(bist_done_cycle + CLEAR_SURE_DONE);
    run_frames(3);
    check_readback(RB_W0, 31, $sformatf("%s, after BIST", where));
    check_readback(RB_S, 64, $sformatf("%s, after BIST", where));
  endtask

  task test_bistgrant();
    start_up();
    configure(CTRL_ALL, {4'd0, 16'hFFFF}, MU_S_WORK, MU_B_WORK, MU_P_WORK, 4'd0);
    stimulus = STIM_BROADBAND;
    frame_spacing = 365;
    max_spread = 0;
    next_start = cycle + 80;
    run_frames(4);

    // a first run leaves core.test_bist_done high
    bist_from_register();
    wait_bist_done(BIST_CYCLES_MAX / frame_spacing + 4);
    check_bist_result("bistgrant: first run");

    for (int lead = GRANT_LEAD_FIRST; lead <= GRANT_LEAD_LAST; lead++) grant_trial(lead);
    run_frames(GRANT_WARM_FRAMES);
    wait_outputs();
    check_coefficients("bistgrant", 0);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    strobes = new();
    for (int c = 0; c < CANDIDATES; c++) begin
      cand[c] = new();
      alive[c] = (c == 0);
      cand_cfg[c] = reset_config();
      cand_version[c] = 0;
      cand_tag[c] = "spec";
    end
    shadow = reset_config();
    push_version(-1000000);
    foreach (plant_spk[i]) begin
      plant_spk[i] = 0;
      plant_ref0[i] = 0;
    end
    master.idle();
    fork
      monitor();
      bus_edges();
    join_none

    case (test_name)
      "workload": test_workload();
      "impulse": begin
        test_impulse();
        test_converge();
      end
      "canceller": test_canceller();
      "strobes": test_strobes();
      "ahb": test_ahb();
      "resets": test_resets();
      "bist": test_bist();
      "testmode": test_testmode();
      "readback": test_readback();
      "errhold": test_errhold();
      "rbreserved": test_rbreserved();
      "bistgrant": test_bistgrant();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_outputs();
    wait_cycles(20);

    $display("frames %0d, speaker samples %0d, canceller samples %0d, discarded sets %0d, readbacks of a later frame %0d, frames held after a reused error sample %0d",
             frames_started, spk_seen, fbc_seen, discards, readback_later, held_frames);
    $display("FIGURE frame_cycles %0d", frame_window);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("canceller sample %0d cycles after its frame start", fbc_offset);
    if (spk_seen == 0) fail("no speaker sample seen");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
  endtask
  endclass

endpackage

module windflower_anc_tb;
  import wf_bench_pkg::*;

  real core_period;
  logic clk_core = 0;
  logic hclk = 0;
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end
  always #10.0 hclk = ~hclk;

  wf_core_if core (.clk_core(clk_core));

  // Scan clocks at 40 ns, group g rising 3g ns into the period. In test mode
  // the bus side runs on clk_scan5, so the bus master follows it there.
  logic [5:0] clk_scan = '0;
  logic test_mode = 0;
  wire bus_clock = test_mode ? clk_scan[5] : hclk;

  initial begin
    forever begin
      wait (core.scan_run === 1'b1);
      for (int g = 0; g < 6; g++) begin
        clk_scan[g] = 1;
        if (g < 5) #3.0;
      end
      #5.0;
      for (int g = 0; g < 6; g++) begin
        clk_scan[g] = 0;
        if (g < 5) #3.0;
      end
      #5.0;
    end
  end

  wf_ahb_if ahb (.hclk(bus_clock));
  wire [15:0] test_so;

  // The bench class drives the interfaces, and these copies drive the
  // design half a nanosecond later. Verilator does not re-evaluate the
  // design's combinational logic after a write through a virtual
  // interface, so the design must not read the interfaces directly.
  logic rst_core_n;
  logic [15:0] smp_ref0_data, smp_ref1_data, smp_err_data, smp_fwd_data, smp_mic_data;
  logic smp_ref0_valid, smp_ref1_valid, smp_err_valid, smp_fwd_valid, smp_mic_valid;
  logic test_bist_start;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;

  task automatic copy_core();
    rst_core_n = core.rst_core_n;
    smp_ref0_data = core.smp_ref0_data;
    smp_ref1_data = core.smp_ref1_data;
    smp_err_data = core.smp_err_data;
    smp_fwd_data = core.smp_fwd_data;
    smp_mic_data = core.smp_mic_data;
    smp_ref0_valid = core.smp_ref0_valid;
    smp_ref1_valid = core.smp_ref1_valid;
    smp_err_valid = core.smp_err_valid;
    smp_fwd_valid = core.smp_fwd_valid;
    smp_mic_valid = core.smp_mic_valid;
    test_bist_start = core.test_bist_start;
    // test_mode moves only with every clock low, so the clock muxes make no edge
    if (core.test_mode !== test_mode && !hclk && clk_scan == 0) test_mode = core.test_mode;
  endtask

  task automatic copy_bus();
    hresetn = ahb.hresetn;
    ahb_hsel = ahb.hsel;
    ahb_haddr = ahb.haddr;
    ahb_htrans = ahb.htrans;
    ahb_hwrite = ahb.hwrite;
    ahb_hsize = ahb.hsize;
    ahb_hwdata = ahb.hwdata;
  endtask

  always @(negedge clk_core) begin
    #0.5;
    copy_core();
  end

  always @(negedge bus_clock) begin
    #0.5;
    copy_bus();
  end

  // hresetn moves just after the rising edge
  always @(posedge bus_clock) begin
    #1.5;
    copy_bus();
  end

  windflower_anc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_ref0_data(smp_ref0_data),
    .smp_ref0_valid(smp_ref0_valid),
    .smp_ref1_data(smp_ref1_data),
    .smp_ref1_valid(smp_ref1_valid),
    .smp_err_data(smp_err_data),
    .smp_err_valid(smp_err_valid),
    .smp_fwd_data(smp_fwd_data),
    .smp_fwd_valid(smp_fwd_valid),
    .smp_mic_data(smp_mic_data),
    .smp_mic_valid(smp_mic_valid),
    .smp_spk_data(core.smp_spk_data),
    .smp_spk_valid(core.smp_spk_valid),
    .smp_fbc_data(core.smp_fbc_data),
    .smp_fbc_valid(core.smp_fbc_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb.hreadyout),
    .ahb_hreadyout(ahb.hreadyout),
    .ahb_hresp(ahb.hresp),
    .ahb_hrdata(ahb.hrdata),
    .test_mode(test_mode),
    .test_se(1'b0),
    .test_si(16'd0),
    .test_so(test_so),
    .clk_scan0(clk_scan[0]),
    .clk_scan1(clk_scan[1]),
    .clk_scan2(clk_scan[2]),
    .clk_scan3(clk_scan[3]),
    .clk_scan4(clk_scan[4]),
    .clk_scan5(clk_scan[5]),
    .test_bist_start(test_bist_start),
    .test_bist_done(core.test_bist_done),
    .test_bist_fail(core.test_bist_fail)
  );

  initial begin
    wf_bench bench;
    core.rst_core_n = 1;
    core.smp_ref0_valid = 0;
    core.smp_ref1_valid = 0;
    core.smp_err_valid = 0;
    core.smp_fwd_valid = 0;
    core.smp_mic_valid = 0;
    core.test_bist_start = 0;
    core.test_mode = 0;
    core.scan_run = 0;
    ahb.hresetn = 1;
    bench = new(core, ahb);
    bench.run();
    $finish;
  end

  // Watchdog. The canceller run may take the whole convergence bound of
  // 2,515 periods (48 ms of frames) before its own check fails.
  initial begin
    int limit_ms;
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("limit_ms=%d", limit_ms)) limit_ms = (test == "canceller") ? 64 : 40;
    #(longint'(limit_ms) * 1000000);
    $display("ERROR: watchdog after %0d ms of simulated time", limit_ms);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
