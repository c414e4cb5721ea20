// BIST status through the clock crossing, with skewed wires from the core side
`timescale 1ns/1ps

module status_crossing_tb;

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime CORE_PERIOD = 7.142;
  localparam realtime STEP = 0.25;
  localparam int STEPS = 29;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h064;
  localparam logic [14:0] FAIL_FLAGS = 15'h0905;

  // bus side
  logic        hclk;
  logic        hresetn;
  logic        test_mode;
  logic [11:0] dec_addr;
  logic        dec_write;
  logic        dec_error;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic        bus_read;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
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

  // core side
  // rst_core_n is the raw core reset pin, a port of wf_cdc_bus before it took the core reset from the
  // reset pipe. The implicit connections below leave it unused where the port is gone.
  logic        clk_core;
  logic        rst_core_n;
  logic        core_rst_n;
  logic        hreset_core_n;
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
  logic        bist_busy;
  logic        bist_done_level;
  logic        bist_fail_level;
  logic [14:0] bist_fail_vec;
  logic        ev_double;
  logic        ev_missing;
  logic        ev_overrun;

  wf_regs u_regs (.*);

  wf_cdc_bus u_cdc_bus (.*);

  assign test_mode = 1'b0;
  assign dec_addr = '0;
  assign dec_write = 1'b0;
  assign bus_write = 1'b0;
  assign bus_wdata = '0;
  assign rb_data = '0;
  assign rb_done = 1'b0;
  assign st_clear_done = 1'b0;
  assign ev_double = 1'b0;
  assign ev_missing = 1'b0;
  assign ev_overrun = 1'b0;

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // BIST levels as wf_sequencer and wf_mbist hold them
  // Done, fail and the flags change on one clk_core edge. The flags change on the finishing edge here,
  // later than wf_mbist can change them, to cover the worst case. Busy rises with the start here, where
  // the sequencer raises it at the request, cycles earlier, and it falls on the edge after the finishing
  // edge, as the sequencer takes the end of the run from wf_mbist's done pulse.
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [14:0] flags_q;
  logic        run_start;
  logic        run_finish;
  logic        run_fails;
  logic        run_finished;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      flags_q <= '0;
    end else if (run_start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      flags_q <= '0;
    end else if (run_finish) begin
      busy_q <= busy_q & ~done_q;
      done_q <= 1'b1;
      fail_q <= run_fails;
      flags_q <= run_fails ? FAIL_FLAGS : '0;
    end
  end

  // wires to the crossing
  // Each wire is bounded only by one core period, so each gets its own transport delay.
  realtime busy_delay;
  realtime done_delay;
  realtime fail_delay;

  always @(busy_q) bist_busy <= #(busy_delay) busy_q;
  always @(done_q) bist_done_level <= #(done_delay) done_q;
  always @(fail_q) bist_fail_level <= #(fail_delay) fail_q;
  always @(flags_q) bist_fail_vec <= #(fail_delay) flags_q;

  // core clock
  // The clock is placed edge by edge, so that the start and finishing edges of a run come a set time
  // before an hclk edge. Between runs it stops.
  task automatic core_edge_at(input realtime edge_time);
    #(edge_time - $realtime) clk_core = 1'b1;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  endtask

  // reads
  // STATUS and BIST_RESULT are both read in every hclk cycle. A read showing BIST_DONE must carry the
  // result of the last finished run and must not show BIST_BUSY.
  logic        expect_fail;
  logic [14:0] expect_flags;
  logic        checking;
  int          run_index;
  int          failing_runs;
  int          first_failing_run;
  int          bad_reads;
  int          busy_reads;
  int          result_reads;
  logic        run_seen_busy;
  logic        run_seen_result;
  string       first_failure;
  logic [31:0] run_status [32];
  logic [31:0] run_result [32];
  int          run_reads;

  initial begin
    bus_addr = '0;
    bus_read = 1'b0;
    checking = 1'b0;
    failing_runs = 0;
    bad_reads = 0;
    busy_reads = 0;
    result_reads = 0;
    first_failing_run = -1;
    first_failure = "";
  end

  logic [31:0] status;
  logic [31:0] result;
  logic        busy;
  logic        done;
  logic        fail;
  logic [14:0] flags;

  always @(posedge hclk) begin
    #(HCLK_PERIOD / 4);
    bus_read = 1'b1;
    bus_addr = ADDR_STATUS;
    #0.5 status = bus_rdata;
    bus_addr = ADDR_BIST_RESULT;
    #0.5 result = bus_rdata;
    bus_read = 1'b0;
    bus_addr = '0;

    if (checking) begin
      busy = status[1];
      done = status[2];
      fail = status[3];
      flags = result[14:0];
      if (run_reads < 32) begin
        run_status[run_reads] = status;
        run_result[run_reads] = result;
      end
      run_reads++;
      if (busy) begin
        run_seen_busy = 1'b1;
      end
      if (done && run_finished && fail == expect_fail && flags == expect_flags) begin
        run_seen_result = 1'b1;
      end
      if ($isunknown(status[3:1]) || $isunknown(flags) || done && (busy || fail != expect_fail || flags != expect_flags)) begin
        bad_reads++;
        if (done && busy) begin
          busy_reads++;
        end
        if (done && (fail != expect_fail || flags != expect_flags)) begin
          result_reads++;
        end
        if (first_failure == "") begin
          first_failure = $sformatf("STATUS 0x%h BIST_RESULT 0x%h at %0.3f ns, expected BIST_FAIL %0d flags 0x%h",
                                    status, result, $realtime, expect_fail, expect_flags);
        end
      end
    end
  end

  // one run
  // The start and finishing edges both come lead_time before an hclk edge. Busy takes the done wire's
  // delay in a failing run and the fail wire's in a passing run, so both orders of busy against done
  // are met at every phase.
  task automatic run_case(input realtime lead_time, input realtime done_wire, input realtime fail_wire,
                          input logic fails);
    realtime hclk_edge;
    realtime start_time;
    realtime finish_time;
    int      bad_before;

    done_delay = done_wire;
    fail_delay = fail_wire;
    busy_delay = fails ? done_wire : fail_wire;
    run_fails = fails;
    run_finished = 1'b0;
    run_seen_busy = 1'b0;
    run_seen_result = 1'b0;
    run_reads = 0;
    bad_before = bad_reads;

    @(posedge hclk);
    hclk_edge = $realtime;
    start_time = hclk_edge + 2 * HCLK_PERIOD - lead_time;
    finish_time = hclk_edge + 7 * HCLK_PERIOD - lead_time;

    core_edge_at(start_time - 2 * CORE_PERIOD);
    core_edge_at(start_time - CORE_PERIOD);
    run_start = 1'b1;
    core_edge_at(start_time);
    run_start = 1'b0;
    for (int edge_index = 1; start_time + (edge_index + 1) * CORE_PERIOD < finish_time; edge_index++) begin
      core_edge_at(start_time + edge_index * CORE_PERIOD);
    end

    run_finish = 1'b1;
    #(finish_time - $realtime);
    expect_fail = fails;
    expect_flags = fails ? FAIL_FLAGS : '0;
    run_finished = 1'b1;
    core_edge_at(finish_time);
    for (int edge_index = 1; edge_index <= 14; edge_index++) begin
      core_edge_at(finish_time + edge_index * CORE_PERIOD);
    end
    @(posedge hclk);
    #(HCLK_PERIOD / 2);
    run_finish = 1'b0;

    if (!run_seen_busy || !run_seen_result) begin
      bad_reads++;
      if (first_failure == "") begin
        first_failure = $sformatf("the run never read %s", run_seen_busy ? "BIST_DONE with its result" : "BIST_BUSY");
      end
    end
    if (bad_reads != bad_before) begin
      failing_runs++;
      if (first_failing_run < 0) begin
        first_failing_run = run_index;
        $display("status_crossing: first failing run %0d: lead %0.2f ns, done wire %0.2f ns, fail wire %0.2f ns, busy wire %0.2f ns, %s run",
                 run_index, lead_time, done_wire, fail_wire, busy_delay, fails ? "failing" : "passing");
        $display("status_crossing: %s", first_failure);
        for (int read_index = 0; read_index < run_reads && read_index < 32; read_index++) begin
          $display("status_crossing:   read %0d: STATUS 0x%h BIST_RESULT 0x%h", read_index, run_status[read_index],
                   run_result[read_index]);
        end
      end
    end
    run_index++;
  endtask

  // resets, then the sweep
  initial begin
    clk_core = 1'b0;
    run_start = 1'b0;
    run_finish = 1'b0;
    run_fails = 1'b0;
    run_finished = 1'b0;
    run_index = 0;
    busy_delay = 0.0;
    done_delay = 0.0;
    fail_delay = 0.0;
    expect_fail = 1'b0;
    expect_flags = '0;
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    core_rst_n = 1'b0;
    hreset_core_n = 1'b0;

    repeat (3) @(posedge hclk);
    #1 hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) core_edge_at($realtime + CORE_PERIOD);
    core_rst_n = 1'b1;
    hreset_core_n = 1'b1;
    repeat (4) core_edge_at($realtime + CORE_PERIOD);
    repeat (4) @(posedge hclk);
    checking = 1'b1;

    for (int lead = 0; lead < STEPS; lead++) begin
      for (int done_wire = 0; done_wire < STEPS; done_wire++) begin
        for (int fail_wire = 0; fail_wire < STEPS; fail_wire++) begin
          run_case(lead * STEP, done_wire * STEP, fail_wire * STEP, 1'b1);
          run_case(lead * STEP, done_wire * STEP, fail_wire * STEP, 1'b0);
        end
      end
    end

    $display("status_crossing: %0d runs, %0d failing, %0d bad reads (%0d BIST_DONE with BIST_BUSY, %0d BIST_DONE without the run's result)",
             run_index, failing_runs, bad_reads, busy_reads, result_reads);
    if (failing_runs != 0) begin
      $fatal(1, "STATUS-CROSSING FAIL");
    end
    $display("STATUS-CROSSING PASS");
    $finish;
  end

endmodule
