// Windflower-ANC top level: ports, shift-group clock muxes, reset synchronisers and unit wiring.
module windflower_anc #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [15:0] smp_ref0_data,
  input  logic        smp_ref0_valid,
  input  logic [15:0] smp_ref1_data,
  input  logic        smp_ref1_valid,
  input  logic [15:0] smp_err_data,
  input  logic        smp_err_valid,
  input  logic [15:0] smp_fwd_data,
  input  logic        smp_fwd_valid,
  input  logic [15:0] smp_mic_data,
  input  logic        smp_mic_valid,
  output logic [15:0] smp_spk_data,
  output logic        smp_spk_valid,
  output logic [15:0] smp_fbc_data,
  output logic        smp_fbc_valid,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        test_se,
  input  logic [15:0] test_si,
  output logic [15:0] test_so,
  input  logic        clk_scan0,
  input  logic        clk_scan1,
  input  logic        clk_scan2,
  input  logic        clk_scan3,
  input  logic        clk_scan4,
  input  logic        clk_scan5,
  input  logic        test_bist_start,
  output logic        test_bist_done,
  output logic        test_bist_fail
);

  localparam int GROUPS = LANES + 2;

  // shift-group clocks
  // Groups 0 to LANES-1 are the lanes and group LANES the sequencer and lane sum. The last group has two
  // muxes, one for each functional clock: the bus slave and registers on hclk, and BIST, the crossings'
  // core side, sample input, noise and normalisation on clk_core. The common logic is split this way so
  // that neither of the last two groups holds more than about 22% of the scan flops.
  logic [5:0]      clk_scan;
  logic [LANES:0]  clk_group;
  logic            clk_bist;
  logic            clk_bus;

  assign clk_scan = {clk_scan5, clk_scan4, clk_scan3, clk_scan2, clk_scan1, clk_scan0};

  for (genvar g = 0; g <= LANES; g++) begin : gen_group
    wf_clock_mux u_clk_mux (
      .clk_func  (clk_core),
      .clk_scan  (clk_scan[g]),
      .test_mode (test_mode),
      .clk_out   (clk_group[g])
    );
  end

  wf_clock_mux u_clk_mux_bist (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan[GROUPS-1]),
    .test_mode (test_mode),
    .clk_out   (clk_bist)
  );

  wf_clock_mux u_clk_mux_bus (
    .clk_func  (hclk),
    .clk_scan  (clk_scan[GROUPS-1]),
    .test_mode (test_mode),
    .clk_out   (clk_bus)
  );

  // resets
  logic core_rst_n;
  logic hreset_core_n;

  wf_reset_sync u_core_reset_sync (
    .clk       (clk_group[LANES]),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Each core group takes the synchronised reset through two more flops of its own clock, so that
  // no reset net spans the die in one cycle. Their input is already synchronous, so every group
  // leaves reset on the same edge.
  logic [LANES:0] group_rst_n;
  logic           bist_rst_n;

  for (genvar g = 0; g <= LANES; g++) begin : gen_group_reset
    wf_reset_sync u_reset_pipe (
      .clk       (clk_group[g]),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (group_rst_n[g])
    );
  end

  wf_reset_sync u_reset_pipe_bist (
    .clk       (clk_bist),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bist_rst_n)
  );

  // The bus reset reaches the core side of the crossings on a clk_core edge, so that every core register
  // sees it as a synchronous clear and none can sample a half-cleared handshake.
  wf_reset_bridge u_hreset_core_sync (
    .clk       (clk_bist),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_core_n)
  );

  // scan outputs are stitched by the flow
  assign test_so = '0;

  // sample inputs in the scan modes
  // The tester may move the sample inputs at the scan clock edge at its pin, and the registers behind them
  // see that edge about 3 ns later, while their functional budget leaves no room for 3 ns of delay. With
  // test_mode high the inputs are held at 0 ahead of the sample registers, so a capture never samples a
  // moving input. test_mode is 0 in the functional and BIST modes.
  logic [15:0] ref0_data_in;
  logic        ref0_valid_in;
  logic [15:0] ref1_data_in;
  logic        ref1_valid_in;
  logic [15:0] err_data_in;
  logic        err_valid_in;
  logic [15:0] fwd_data_in;
  logic        fwd_valid_in;
  logic [15:0] mic_data_in;
  logic        mic_valid_in;

  assign ref0_data_in = smp_ref0_data & {16{~test_mode}};
  assign ref0_valid_in = smp_ref0_valid & ~test_mode;
  assign ref1_data_in = smp_ref1_data & {16{~test_mode}};
  assign ref1_valid_in = smp_ref1_valid & ~test_mode;
  assign err_data_in = smp_err_data & {16{~test_mode}};
  assign err_valid_in = smp_err_valid & ~test_mode;
  assign fwd_data_in = smp_fwd_data & {16{~test_mode}};
  assign fwd_valid_in = smp_fwd_valid & ~test_mode;
  assign mic_data_in = smp_mic_data & {16{~test_mode}};
  assign mic_valid_in = smp_mic_valid & ~test_mode;

  // sample input and noise
  logic        frame_start;
  logic        frame_mic;
  logic        frame_err_missing;
  logic [15:0] smp_x0;
  logic [15:0] smp_x1;
  logic [15:0] smp_e;
  logic [15:0] smp_fwd;
  logic [15:0] smp_mic;
  logic        seq_busy;
  logic        ev_double;
  logic        ev_missing;
  logic        ev_overrun;

  wf_sample_in u_sample_in (
    .clk            (clk_bist),
    .rst_n          (bist_rst_n),
    .smp_ref0_data  (ref0_data_in),
    .smp_ref0_valid (ref0_valid_in),
    .smp_ref1_data  (ref1_data_in),
    .smp_ref1_valid (ref1_valid_in),
    .smp_err_data   (err_data_in),
    .smp_err_valid  (err_valid_in),
    .smp_fwd_data   (fwd_data_in),
    .smp_fwd_valid  (fwd_valid_in),
    .smp_mic_data   (mic_data_in),
    .smp_mic_valid  (mic_valid_in),
    .busy           (seq_busy),
    .frame_start    (frame_start),
    .frame_mic      (frame_mic),
    .frame_err_missing (frame_err_missing),
    .smp_x0         (smp_x0),
    .smp_x1         (smp_x1),
    .smp_e          (smp_e),
    .smp_fwd        (smp_fwd),
    .smp_mic        (smp_mic),
    .ev_double      (ev_double),
    .ev_missing     (ev_missing),
    .ev_overrun     (ev_overrun)
  );

  logic        noise_en;
  logic [3:0]  noise_shift;
  logic [15:0] noise_v;

  wf_noise_lfsr u_noise_lfsr (
    .clk         (clk_bist),
    .rst_n       (bist_rst_n),
    .advance     (frame_start),
    .noise_en    (noise_en),
    .noise_shift (noise_shift),
    .noise_v     (noise_v)
  );

  // bus side and crossings
  logic [11:0] dec_addr;
  logic        dec_write;
  logic        dec_error;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic        bus_read;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  wf_ahb_slave u_ahb_slave (
    .hclk          (clk_bus),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .dec_addr      (dec_addr),
    .dec_write     (dec_write),
    .dec_error     (dec_error),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_read      (bus_read),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata)
  );

  logic        core_ready;
  logic        reg_settings_write;
  logic [6:0]  reg_ctrl;
  logic [19:0] reg_mu_c;
  logic [19:0] reg_mu_s;
  logic [19:0] reg_mu_b;
  logic [19:0] reg_mu_p;
  logic [3:0]  reg_noise_shift;
  logic [31:0] reg_tapen_c0;
  logic [31:0] reg_tapen_c1;
  logic [15:0] reg_tapen_s;
  logic [15:0] reg_tapen_b;
  logic [15:0] reg_tapen_p;
  logic        reg_rb_write;
  logic [2:0]  reg_rb_filter;
  logic [7:0]  reg_rb_tap;
  logic        reg_rb_ready;
  logic [31:0] reg_rb_data;
  logic        reg_bist_write;
  logic        reg_clear_done;
  logic        reg_bist_busy;
  logic        reg_bist_done;
  logic        reg_bist_fail;
  logic [14:0] reg_bist_fail_vec;
  logic        reg_ev_double;
  logic        reg_ev_missing;
  logic        reg_ev_overrun;

  wf_regs u_regs (
    .hclk               (clk_bus),
    .hresetn            (hresetn),
    .dec_addr           (dec_addr),
    .dec_write          (dec_write),
    .dec_error          (dec_error),
    .bus_addr           (bus_addr),
    .bus_write          (bus_write),
    .bus_read           (bus_read),
    .bus_wdata          (bus_wdata),
    .bus_rdata          (bus_rdata),
    .core_ready         (core_ready),
    .reg_settings_write (reg_settings_write),
    .reg_ctrl           (reg_ctrl),
    .reg_mu_c           (reg_mu_c),
    .reg_mu_s           (reg_mu_s),
    .reg_mu_b           (reg_mu_b),
    .reg_mu_p           (reg_mu_p),
    .reg_noise_shift    (reg_noise_shift),
    .reg_tapen_c0       (reg_tapen_c0),
    .reg_tapen_c1       (reg_tapen_c1),
    .reg_tapen_s        (reg_tapen_s),
    .reg_tapen_b        (reg_tapen_b),
    .reg_tapen_p        (reg_tapen_p),
    .reg_rb_write       (reg_rb_write),
    .reg_rb_filter      (reg_rb_filter),
    .reg_rb_tap         (reg_rb_tap),
    .reg_rb_ready       (reg_rb_ready),
    .reg_rb_data        (reg_rb_data),
    .reg_bist_write     (reg_bist_write),
    .reg_clear_done     (reg_clear_done),
    .reg_bist_busy      (reg_bist_busy),
    .reg_bist_done      (reg_bist_done),
    .reg_bist_fail      (reg_bist_fail),
    .reg_bist_fail_vec  (reg_bist_fail_vec),
    .reg_ev_double      (reg_ev_double),
    .reg_ev_missing     (reg_ev_missing),
    .reg_ev_overrun     (reg_ev_overrun)
  );

  logic [6:0]  cfg_ctrl;
  logic [19:0] cfg_mu_c;
  logic [19:0] cfg_mu_s;
  logic [19:0] cfg_mu_b;
  logic [19:0] cfg_mu_p;
  logic [3:0]  cfg_noise_shift;
  logic [31:0] cfg_tapen_c0;
  logic [31:0] cfg_tapen_c1;
  logic [15:0] cfg_tapen_s;
  logic [15:0] cfg_tapen_b;
  logic [15:0] cfg_tapen_p;
  logic        cfg_update;
  logic        rb_req;
  logic [2:0]  rb_filter;
  logic [7:0]  rb_tap;
  logic [31:0] rb_data;
  logic        rb_done;
  logic        reg_bist_start;
  logic        st_clear_done;
  logic        bist_req;
  logic        bist_go;
  logic        bist_busy;
  logic        bist_done;
  logic [14:0] bist_fail_vec;

  wf_cdc_bus u_cdc_bus (
    .hclk               (clk_bus),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .core_ready         (core_ready),
    .reg_settings_write (reg_settings_write),
    .reg_ctrl           (reg_ctrl),
    .reg_mu_c           (reg_mu_c),
    .reg_mu_s           (reg_mu_s),
    .reg_mu_b           (reg_mu_b),
    .reg_mu_p           (reg_mu_p),
    .reg_noise_shift    (reg_noise_shift),
    .reg_tapen_c0       (reg_tapen_c0),
    .reg_tapen_c1       (reg_tapen_c1),
    .reg_tapen_s        (reg_tapen_s),
    .reg_tapen_b        (reg_tapen_b),
    .reg_tapen_p        (reg_tapen_p),
    .reg_rb_write       (reg_rb_write),
    .reg_rb_filter      (reg_rb_filter),
    .reg_rb_tap         (reg_rb_tap),
    .reg_rb_ready       (reg_rb_ready),
    .reg_rb_data        (reg_rb_data),
    .reg_bist_write     (reg_bist_write),
    .reg_clear_done     (reg_clear_done),
    .reg_bist_busy      (reg_bist_busy),
    .reg_bist_done      (reg_bist_done),
    .reg_bist_fail      (reg_bist_fail),
    .reg_bist_fail_vec  (reg_bist_fail_vec),
    .reg_ev_double      (reg_ev_double),
    .reg_ev_missing     (reg_ev_missing),
    .reg_ev_overrun     (reg_ev_overrun),
    .clk_core           (clk_bist),
    .core_rst_n         (bist_rst_n),
    .hreset_core_n      (hreset_core_n),
    .cfg_ctrl           (cfg_ctrl),
    .cfg_mu_c           (cfg_mu_c),
    .cfg_mu_s           (cfg_mu_s),
    .cfg_mu_b           (cfg_mu_b),
    .cfg_mu_p           (cfg_mu_p),
    .cfg_noise_shift    (cfg_noise_shift),
    .cfg_tapen_c0       (cfg_tapen_c0),
    .cfg_tapen_c1       (cfg_tapen_c1),
    .cfg_tapen_s        (cfg_tapen_s),
    .cfg_tapen_b        (cfg_tapen_b),
    .cfg_tapen_p        (cfg_tapen_p),
    .cfg_update         (cfg_update),
    .rb_req             (rb_req),
    .rb_filter          (rb_filter),
    .rb_tap             (rb_tap),
    .rb_data            (rb_data),
    .rb_done            (rb_done),
    .reg_bist_start     (reg_bist_start),
    .st_clear_done      (st_clear_done),
    .bist_busy          (bist_busy),
    .bist_done_level    (test_bist_done),
    .bist_fail_level    (test_bist_fail),
    .bist_fail_vec      (bist_fail_vec),
    .ev_double          (ev_double),
    .ev_missing         (ev_missing),
    .ev_overrun         (ev_overrun)
  );

  // memory BIST controller
  logic                 bist_en;
  logic                 bist_wr_port;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [7:0]           bist_addr;
  logic [1:0]           bist_bg;
  logic                 bist_cmp;
  logic                 bist_clr;
  logic [3*LANES-1:0]   bist_fail;

  wf_mbist #(.LANES(LANES)) u_mbist (
    .clk             (clk_bist),
    .rst_n           (bist_rst_n),
    .test_bist_start (test_bist_start),
    .reg_bist_start  (reg_bist_start),
    .bist_req        (bist_req),
    .bist_go         (bist_go),
    .bist_done       (bist_done),
    .bist_fail_vec   (bist_fail_vec),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail),
    .bist_en         (bist_en),
    .bist_wr_port    (bist_wr_port),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_cmp        (bist_cmp),
    .bist_clr        (bist_clr),
    .bist_fail       (bist_fail)
  );

  // sequencer and normalisation
  logic                 norm_clear;
  logic                 norm_frame;
  logic                 norm_boundary;
  logic [19:0]          norm_mu_b;
  logic [19:0]          norm_mu_p;
  logic                 norm_c_valid;
  logic [15:0]          norm_c;
  logic                 norm_uwn_valid;
  logic [15:0]          norm_uwn;
  logic                 norm_div_start;
  logic                 norm_cw_valid;
  logic [15:0]          norm_cw;
  logic [15:0]          norm_me_b;
  logic [15:0]          norm_me_p;

  wf_fbc_norm u_fbc_norm (
    .clk       (clk_bist),
    .rst_n     (bist_rst_n),
    .test_se   (test_se),
    .clear     (norm_clear),
    .frame     (norm_frame),
    .boundary  (norm_boundary),
    .mu_b      (norm_mu_b),
    .mu_p      (norm_mu_p),
    .c_valid   (norm_c_valid),
    .c         (norm_c),
    .uwn_valid (norm_uwn_valid),
    .uwn       (norm_uwn),
    .div_start (norm_div_start),
    .cw_valid  (norm_cw_valid),
    .cw        (norm_cw),
    .me_b      (norm_me_b),
    .me_p      (norm_me_p)
  );

  logic                 tap_valid;
  logic [2:0]           tap_pass;
  logic                 tap_first;
  logic                 tap_last;
  logic                 tap_seg_last;
  logic [LANES-1:0]     tap_en;
  logic                 cap_ref;
  logic                 cap_filt;
  logic                 coef_rd_en;
  logic [7:0]           coef_rd_addr;
  logic                 ref_rd_en;
  logic [7:0]           ref_rd_addr;
  logic                 filt_rd_en;
  logic [7:0]           filt_rd_addr;
  logic                 coef_wr_en;
  logic [7:0]           coef_wr_addr;
  logic [2:0]           coef_wr_pass;
  logic [1:0]           ref_wr_en;
  logic [7:0]           ref_wr_addr;
  logic [1:0]           filt_wr_en;
  logic [7:0]           filt_wr_addr;
  logic                 lane_clear;
  logic                 me_load;
  logic [1:0]           me_sel;
  logic [15:0]          me_data;
  logic [15:0]          lane0_hand_ref;
  logic [15:0]          lane0_hand_filt;
  logic [15:0]          hand_ref [LANES];
  logic [15:0]          hand_filt [LANES];
  logic [LANES*48-1:0]  lane_acc;
  logic [LANES-1:0]     lane_acc_valid;
  logic [2:0]           lane_acc_pass [LANES];
  logic [LANES*32-1:0]  lane_coef_rd_data;
  logic [47:0]          sum;
  logic                 sum_valid;
  logic [2:0]           sum_pass;

  wf_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (clk_group[LANES]),
    .rst_n             (group_rst_n[LANES]),
    .frame_start       (frame_start),
    .frame_mic         (frame_mic),
    .frame_err_missing (frame_err_missing),
    .smp_x0            (smp_x0),
    .smp_x1            (smp_x1),
    .smp_e             (smp_e),
    .smp_fwd           (smp_fwd),
    .smp_mic           (smp_mic),
    .busy              (seq_busy),
    .cfg_ctrl          (cfg_ctrl),
    .cfg_mu_c          (cfg_mu_c),
    .cfg_mu_s          (cfg_mu_s),
    .cfg_mu_b          (cfg_mu_b),
    .cfg_mu_p          (cfg_mu_p),
    .cfg_noise_shift   (cfg_noise_shift),
    .cfg_tapen_c0      (cfg_tapen_c0),
    .cfg_tapen_c1      (cfg_tapen_c1),
    .cfg_tapen_s       (cfg_tapen_s),
    .cfg_tapen_b       (cfg_tapen_b),
    .cfg_tapen_p       (cfg_tapen_p),
    .noise_en          (noise_en),
    .noise_shift       (noise_shift),
    .noise_v           (noise_v),
    .norm_clear        (norm_clear),
    .norm_frame        (norm_frame),
    .norm_boundary     (norm_boundary),
    .norm_mu_b         (norm_mu_b),
    .norm_mu_p         (norm_mu_p),
    .norm_c_valid      (norm_c_valid),
    .norm_c            (norm_c),
    .norm_uwn_valid    (norm_uwn_valid),
    .norm_uwn          (norm_uwn),
    .norm_div_start    (norm_div_start),
    .norm_cw_valid     (norm_cw_valid),
    .norm_cw           (norm_cw),
    .norm_me_b         (norm_me_b),
    .norm_me_p         (norm_me_p),
    .tap_valid         (tap_valid),
    .tap_pass          (tap_pass),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_seg_last      (tap_seg_last),
    .tap_en            (tap_en),
    .cap_ref           (cap_ref),
    .cap_filt          (cap_filt),
    .coef_rd_en        (coef_rd_en),
    .coef_rd_addr      (coef_rd_addr),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_addr       (ref_rd_addr),
    .filt_rd_en        (filt_rd_en),
    .filt_rd_addr      (filt_rd_addr),
    .coef_wr_en        (coef_wr_en),
    .coef_wr_addr      (coef_wr_addr),
    .coef_wr_pass      (coef_wr_pass),
    .ref_wr_en         (ref_wr_en),
    .ref_wr_addr       (ref_wr_addr),
    .filt_wr_en        (filt_wr_en),
    .filt_wr_addr      (filt_wr_addr),
    .lane_clear        (lane_clear),
    .me_load           (me_load),
    .me_sel            (me_sel),
    .me_data           (me_data),
    .lane0_hand_ref    (lane0_hand_ref),
    .lane0_hand_filt   (lane0_hand_filt),
    .last_hand_ref     (hand_ref[LANES-1]),
    .last_hand_filt    (hand_filt[LANES-1]),
    .lane_coef_rd_data (lane_coef_rd_data),
    .sum               (sum),
    .sum_valid         (sum_valid),
    .sum_pass          (sum_pass),
    .smp_spk_data      (smp_spk_data),
    .smp_spk_valid     (smp_spk_valid),
    .smp_fbc_data      (smp_fbc_data),
    .smp_fbc_valid     (smp_fbc_valid),
    .rb_req            (rb_req),
    .rb_filter         (rb_filter),
    .rb_tap            (rb_tap),
    .rb_data           (rb_data),
    .rb_done           (rb_done),
    .bist_req          (bist_req),
    .bist_done         (bist_done),
    .bist_go           (bist_go),
    .bist_busy         (bist_busy),
    .st_clear_done     (st_clear_done)
  );

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic [15:0] hand_in_ref;
    logic [15:0] hand_in_filt;

    if (j == 0) begin : gen_head
      assign hand_in_ref  = lane0_hand_ref;
      assign hand_in_filt = lane0_hand_filt;
    end else begin : gen_chain
      assign hand_in_ref  = hand_ref[j-1];
      assign hand_in_filt = hand_filt[j-1];
    end

    wf_lane #(.LANE(j), .LANES(LANES)) u_lane (
      .clk          (clk_group[j]),
      .rst_n        (group_rst_n[j]),
      .test_mode    (test_mode),
      .test_se      (test_se),
      .tap_valid    (tap_valid),
      .tap_pass     (tap_pass),
      .tap_first    (tap_first),
      .tap_last     (tap_last),
      .tap_seg_last (tap_seg_last),
      .tap_en       (tap_en),
      .cap_ref      (cap_ref),
      .cap_filt     (cap_filt),
      .coef_rd_en   (coef_rd_en),
      .coef_rd_addr (coef_rd_addr),
      .ref_rd_en    (ref_rd_en),
      .ref_rd_addr  (ref_rd_addr),
      .filt_rd_en   (filt_rd_en),
      .filt_rd_addr (filt_rd_addr),
      .coef_wr_en   (coef_wr_en),
      .coef_wr_addr (coef_wr_addr),
      .coef_wr_pass (coef_wr_pass),
      .ref_wr_en    (ref_wr_en),
      .ref_wr_addr  (ref_wr_addr),
      .filt_wr_en   (filt_wr_en),
      .filt_wr_addr (filt_wr_addr),
      .clear        (lane_clear),
      .me_load      (me_load),
      .me_sel       (me_sel),
      .me_data      (me_data),
      .hand_in_ref  (hand_in_ref),
      .hand_in_filt (hand_in_filt),
      .hand_ref     (hand_ref[j]),
      .hand_filt    (hand_filt[j]),
      .acc          (lane_acc[48*j +: 48]),
      .acc_valid    (lane_acc_valid[j]),
      .acc_pass     (lane_acc_pass[j]),
      .coef_rd_data (lane_coef_rd_data[32*j +: 32]),
      .bist_en      (bist_en),
      .bist_wr_port (bist_wr_port),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_bg      (bist_bg),
      .bist_cmp     (bist_cmp),
      .bist_clr     (bist_clr),
      .bist_fail    (bist_fail[3*j +: 3])
    );
  end

  // lane sum
  wf_lane_sum #(.LANES(LANES)) u_lane_sum (
    .clk       (clk_group[LANES]),
    .rst_n     (group_rst_n[LANES]),
    .acc       (lane_acc),
    .acc_valid (lane_acc_valid[0]),
    .acc_pass  (lane_acc_pass[0]),
    .sum       (sum),
    .sum_valid (sum_valid),
    .sum_pass  (sum_pass)
  );

endmodule
