// All crossings between the bus clock and the core clock: settings, readback, BIST start, events and
// status. Every handshake is reset on both sides when either domain is reset, so a reset of one side
// alone leaves no half-finished transfer behind. The settings are sent again after every reset, and
// a readback that the core was serving when the bus side was reset is dropped when it completes.
module wf_cdc_bus (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  output logic        core_ready,
  input  logic        reg_settings_write,
  input  logic [6:0]  reg_ctrl,
  input  logic [19:0] reg_mu_c,
  input  logic [19:0] reg_mu_s,
  input  logic [19:0] reg_mu_b,
  input  logic [19:0] reg_mu_p,
  input  logic [3:0]  reg_noise_shift,
  input  logic [31:0] reg_tapen_c0,
  input  logic [31:0] reg_tapen_c1,
  input  logic [15:0] reg_tapen_s,
  input  logic [15:0] reg_tapen_b,
  input  logic [15:0] reg_tapen_p,
  input  logic        reg_rb_write,
  input  logic [2:0]  reg_rb_filter,
  input  logic [7:0]  reg_rb_tap,
  output logic        reg_rb_ready,
  output logic [31:0] reg_rb_data,
  input  logic        reg_bist_write,
  output logic        reg_clear_done,
  output logic        reg_bist_busy,
  output logic        reg_bist_done,
  output logic        reg_bist_fail,
  output logic [14:0] reg_bist_fail_vec,
  output logic        reg_ev_double,
  output logic        reg_ev_missing,
  output logic        reg_ev_overrun,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hreset_core_n,
  output logic [6:0]  cfg_ctrl,
  output logic [19:0] cfg_mu_c,
  output logic [19:0] cfg_mu_s,
  output logic [19:0] cfg_mu_b,
  output logic [19:0] cfg_mu_p,
  output logic [3:0]  cfg_noise_shift,
  output logic [31:0] cfg_tapen_c0,
  output logic [31:0] cfg_tapen_c1,
  output logic [15:0] cfg_tapen_s,
  output logic [15:0] cfg_tapen_b,
  output logic [15:0] cfg_tapen_p,
  output logic        cfg_update,
  output logic        rb_req,
  output logic [2:0]  rb_filter,
  output logic [7:0]  rb_tap,
  input  logic [31:0] rb_data,
  input  logic        rb_done,
  output logic        reg_bist_start,
  input  logic        st_clear_done,
  input  logic        bist_busy,
  input  logic        bist_done_level,
  input  logic        bist_fail_level,
  input  logic [14:0] bist_fail_vec,
  input  logic        ev_double,
  input  logic        ev_missing,
  input  logic        ev_overrun
);

  // handshake resets
  // The bus side of every handshake is held while the core is in reset, and the core side while the
  // bus is in reset. The other domain's reset enters on this domain's edges, so a register on its own
  // domain's reset never samples logic that the other reset has cleared in mid-cycle. The core reset
  // is taken after the core's reset pipe, which holds it low for more than one hclk period.
  logic core_ready_h;
  logic bus_rst_n;
  logic core_hs_rst_n;

  wf_reset_bridge u_core_reset_bus_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready_h)
  );

  assign bus_rst_n = hresetn & core_ready_h;
  assign core_hs_rst_n = core_rst_n & hreset_core_n;
  assign core_ready = core_ready_h;

  // settings
  localparam int SETTINGS_WIDTH = 7 + 4 * 20 + 4 + 2 * 32 + 3 * 16;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {7'h00, 80'h0, 4'hF, 64'hFFFF_FFFF_FFFF_FFFF, 48'hFFFF_FFFF_FFFF};

  logic [SETTINGS_WIDTH-1:0] settings_bus;
  logic [SETTINGS_WIDTH-1:0] settings_core;

  assign settings_bus = {reg_ctrl, reg_mu_c, reg_mu_s, reg_mu_b, reg_mu_p, reg_noise_shift,
                         reg_tapen_c0, reg_tapen_c1, reg_tapen_s, reg_tapen_b, reg_tapen_p};

  wf_cdc_handshake #(
    .WIDTH         (SETTINGS_WIDTH),
    .DATA_RESET    (SETTINGS_RESET),
    .PENDING_RESET (1'b1)
  ) u_settings (
    .src_clk        (hclk),
    .src_rst_n      (bus_rst_n),
    .src_send       (reg_settings_write),
    .src_allow      (1'b1),
    .src_data       (settings_bus),
    .src_pending    (),
    .src_start      (),
    .src_busy       (),
    .dst_clk        (clk_core),
    .dst_rst_n      (core_hs_rst_n),
    .dst_data_rst_n (core_rst_n),
    .dst_data       (settings_core),
    .dst_load       (cfg_update)
  );

  assign {cfg_ctrl, cfg_mu_c, cfg_mu_s, cfg_mu_b, cfg_mu_p, cfg_noise_shift,
          cfg_tapen_c0, cfg_tapen_c1, cfg_tapen_s, cfg_tapen_b, cfg_tapen_p} = settings_core;

  // readback request
  logic        rb_req_pending;
  logic        rb_req_start;
  logic        rb_wait_q;
  logic        rb_rsp_load;
  logic        rb_ready_q;
  logic [10:0] rb_next;
  logic        rb_next_load;

  wf_cdc_handshake #(
    .WIDTH (11)
  ) u_rb_request (
    .src_clk        (hclk),
    .src_rst_n      (bus_rst_n),
    .src_send       (reg_rb_write),
    .src_allow      (~rb_wait_q),
    .src_data       ({reg_rb_filter, reg_rb_tap}),
    .src_pending    (rb_req_pending),
    .src_start      (rb_req_start),
    .src_busy       (),
    .dst_clk        (clk_core),
    .dst_rst_n      (core_hs_rst_n),
    .dst_data_rst_n (core_rst_n),
    .dst_data       (rb_next),
    .dst_load       (rb_next_load)
  );

  // One request at a time, and an answer counts only if no newer write is waiting.
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      rb_wait_q <= 1'b0;
      rb_ready_q <= 1'b0;
    end else begin
      if (rb_req_start) begin
        rb_wait_q <= 1'b1;
      end else if (rb_rsp_load) begin
        rb_wait_q <= 1'b0;
      end
      if (reg_rb_write) begin
        rb_ready_q <= 1'b0;
      end else if (rb_rsp_load && rb_wait_q && !rb_req_pending) begin
        rb_ready_q <= 1'b1;
      end
    end
  end

  assign reg_rb_ready = rb_ready_q;

  // readback service on the core side
  // A request that arrives while the datapath still serves an older one waits for its rb_done. The
  // older one is marked orphaned by a bus reset and its answer is then dropped.
  logic        rb_queued_q;
  logic        rb_orphan_q;
  logic        rb_busy_q;
  logic        rb_req_q;
  logic [2:0]  rb_filter_q;
  logic [7:0]  rb_tap_q;
  logic        rb_issue;
  logic        rb_answer;

  assign rb_issue = rb_queued_q & ~rb_busy_q;
  assign rb_answer = rb_done & rb_busy_q & ~rb_orphan_q;

  always_ff @(posedge clk_core or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      rb_queued_q <= 1'b0;
      rb_orphan_q <= 1'b1;
    end else begin
      if (rb_next_load) begin
        rb_queued_q <= 1'b1;
      end else if (rb_issue) begin
        rb_queued_q <= 1'b0;
      end
      if (rb_issue) begin
        rb_orphan_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rb_busy_q <= 1'b0;
      rb_req_q <= 1'b0;
      rb_filter_q <= '0;
      rb_tap_q <= '0;
    end else begin
      rb_req_q <= rb_issue;
      if (rb_issue) begin
        rb_busy_q <= 1'b1;
        rb_filter_q <= rb_next[10:8];
        rb_tap_q <= rb_next[7:0];
      end else if (rb_done) begin
        rb_busy_q <= 1'b0;
      end
    end
  end

  assign rb_req = rb_req_q;
  assign rb_filter = rb_filter_q;
  assign rb_tap = rb_tap_q;

  // readback answer
  wf_cdc_handshake #(
    .WIDTH (32)
  ) u_rb_answer (
    .src_clk        (clk_core),
    .src_rst_n      (core_hs_rst_n),
    .src_send       (rb_answer),
    .src_allow      (1'b1),
    .src_data       (rb_data),
    .src_pending    (),
    .src_start      (),
    .src_busy       (),
    .dst_clk        (hclk),
    .dst_rst_n      (bus_rst_n),
    .dst_data_rst_n (hresetn),
    .dst_data       (reg_rb_data),
    .dst_load       (rb_rsp_load)
  );

  // BIST start
  wf_cdc_pulse #(
    .WIDTH (1)
  ) u_bist_start (
    .src_clk   (hclk),
    .src_rst_n (bus_rst_n),
    .src_pulse (reg_bist_write),
    .dst_clk   (clk_core),
    .dst_rst_n (core_hs_rst_n),
    .dst_pulse (reg_bist_start)
  );

  // events
  wf_cdc_pulse #(
    .WIDTH (3)
  ) u_events (
    .src_clk   (clk_core),
    .src_rst_n (core_hs_rst_n),
    .src_pulse ({ev_overrun, ev_missing, ev_double}),
    .dst_clk   (hclk),
    .dst_rst_n (bus_rst_n),
    .dst_pulse ({reg_ev_overrun, reg_ev_missing, reg_ev_double})
  );

  // status levels
  logic bist_done_sync;
  logic bist_busy_sync;

  // The levels are the core's state, so the bus reset does not clear their synchronizer: STATUS follows
  // the core across a bus reset, and the flops are known two hclk edges after power-up.
  wf_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({bist_done_level, bist_busy, st_clear_done}),
    .q     ({bist_done_sync, bist_busy_sync, reg_clear_done})
  );

  // BIST result
  // The fail level and flags are taken once, as the synchronized done level rises. The core sets them on
  // the edge that raises done, so they have settled by then and a read never shows DONE without the run's
  // result. DONE is masked while busy is seen, so no read shows both.
  logic        result_done_q;
  logic        result_fail_q;
  logic [14:0] result_flags_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      result_done_q <= 1'b0;
      result_fail_q <= 1'b0;
      result_flags_q <= '0;
    end else begin
      result_done_q <= bist_done_sync;
      if (bist_done_sync && !result_done_q) begin
        result_fail_q <= bist_fail_level;
        result_flags_q <= bist_fail_vec;
      end
    end
  end

  assign reg_bist_busy = bist_busy_sync;
  assign reg_bist_done = result_done_q & ~bist_busy_sync;
  assign reg_bist_fail = result_fail_q & reg_bist_done;
  assign reg_bist_fail_vec = result_flags_q & {15{reg_bist_done}};

endmodule
