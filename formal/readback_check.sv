// Readback select multicycle on wf_sequencer, attached by bind
module wf_readback_check #(
  parameter int CYCLES = 4
) (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  rb_count,
  input logic [7:0]  rb_lane_q,
  input logic [31:0] rb_data
);

  // history
  // run_past starts at zero, so the cycles before the first one count as reset, and a reset counts
  // as a change of rb_lane_q.
  logic                 started = 1'b0;
  logic [CYCLES:1]      run_past = '0;
  logic [CYCLES:1][7:0] lane_past;
  logic [31:0]          data_past;
  logic                 enable_past = 1'b0;

  // load events
  // load_seen is a change of rb_data at the last edge. It does not depend on the enable decode, and
  // because lane_coef_rd_data is a free input, any load can show up as a change.
  logic load_enable;
  logic load_seen;

  assign load_enable = rst_n && rb_count == 3'd4;
  assign load_seen = started && rst_n && rb_data != data_past;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    run_past <= {run_past[CYCLES-1:1], rst_n};
    lane_past[1] <= rb_lane_q;
    for (int i = 2; i <= CYCLES; i++) begin
      lane_past[i] <= lane_past[i - 1];
    end
    data_past <= rb_data;
    enable_past <= load_enable;
  end

  always_comb begin
    // reset in the first cycle
    if (!started) begin
      assume (!rst_n);
    end

    // setup at the enable
    if (load_enable) begin
      for (int i = 1; i < CYCLES; i++) begin
        assert (run_past[i] && rb_lane_q == lane_past[i]);
      end
    end

    // hold at the enable
    if (enable_past && rst_n) begin
      assert (rb_lane_q == lane_past[1]);
    end

    // setup and hold at a seen load
    if (load_seen) begin
      assert (rb_lane_q == lane_past[1]);
      for (int i = 1; i <= CYCLES; i++) begin
        assert (run_past[i] && lane_past[i] == lane_past[1]);
      end
    end

    // reachability
    cover (load_enable);
    cover (load_seen);
  end

endmodule

`ifndef READBACK_CYCLES
`define READBACK_CYCLES 4
`endif

bind wf_sequencer wf_readback_check #(.CYCLES(`READBACK_CYCLES)) u_readback_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .rb_count  (rb_count),
  .rb_lane_q (rb_lane_q),
  .rb_data   (rb_data)
);
