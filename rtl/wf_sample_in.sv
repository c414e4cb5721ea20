// Sample registers and strobe rules. A frame starts in the cycle after the last of its four 384 kHz
// strobes, or 48 cycles after the first one if some are still missing. The 48 kHz mic sample is held
// until a frame start at least two frames after the previous mic frame takes it.
module wf_sample_in (
  input  logic        clk,
  input  logic        rst_n,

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

  input  logic        busy,
  output logic        frame_start,
  output logic        frame_mic,
  output logic        frame_err_missing,
  output logic [15:0] smp_x0,
  output logic [15:0] smp_x1,
  output logic [15:0] smp_e,
  output logic [15:0] smp_fwd,
  output logic [15:0] smp_mic,

  output logic        ev_double,
  output logic        ev_missing,
  output logic        ev_overrun
);

  localparam int TIMEOUT = 48;

  logic [3:0]  strobe;
  logic [3:0]  got;
  logic [3:0]  got_next;
  logic        open_q;
  logic [5:0]  timer;
  logic        ready;
  logic        ready_missing;
  logic        ready_err_missing;
  logic        complete;
  logic        timed_out;

  assign strobe = {smp_fwd_valid, smp_err_valid, smp_ref1_valid, smp_ref0_valid};
  assign got_next = got | strobe;
  assign complete = &got_next;
  assign timed_out = open_q && timer == 6'(TIMEOUT - 1) && !complete;

  // sample registers
  // They are reset so that an input missing from the first frame after a core reset reads 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_x0 <= '0;
      smp_x1 <= '0;
      smp_e <= '0;
      smp_fwd <= '0;
      smp_mic <= '0;
    end else begin
      if (smp_ref0_valid) begin
        smp_x0 <= smp_ref0_data;
      end
      if (smp_ref1_valid) begin
        smp_x1 <= smp_ref1_data;
      end
      if (smp_err_valid) begin
        smp_e <= smp_err_data;
      end
      if (smp_fwd_valid) begin
        smp_fwd <= smp_fwd_data;
      end
      if (smp_mic_valid) begin
        smp_mic <= smp_mic_data;
      end
    end
  end

  // strobe set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      got <= '0;
      open_q <= 1'b0;
      timer <= '0;
      ready <= 1'b0;
      ready_missing <= 1'b0;
      ready_err_missing <= 1'b0;
    end else begin
      ready <= 1'b0;
      ready_missing <= 1'b0;
      ready_err_missing <= 1'b0;
      if (complete || timed_out) begin
        got <= '0;
        open_q <= 1'b0;
        timer <= '0;
        ready <= 1'b1;
        ready_missing <= timed_out;
        ready_err_missing <= timed_out & ~got_next[2];
      end else begin
        got <= got_next;
        if (open_q || |strobe) begin
          open_q <= 1'b1;
          timer <= timer + 1'b1;
        end
      end
    end
  end

  assign frame_start = ready & ~busy;
  assign frame_err_missing = ready_err_missing;

  // mic sample
  logic       mic_pending;
  logic [1:0] frames_since_mic;
  logic       mic_take;

  assign mic_take = frame_start && mic_pending && frames_since_mic >= 2'd2;
  assign frame_mic = mic_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mic_pending <= 1'b0;
      frames_since_mic <= 2'd2;
    end else begin
      mic_pending <= (mic_pending & ~mic_take) | smp_mic_valid;
      if (mic_take) begin
        frames_since_mic <= 2'd1;
      end else if (frame_start && frames_since_mic != 2'd2) begin
        frames_since_mic <= frames_since_mic + 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_double <= 1'b0;
      ev_missing <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      ev_double <= |(got & strobe) | (smp_mic_valid & mic_pending & ~mic_take);
      ev_missing <= ready_missing & ~busy;
      ev_overrun <= ready & busy;
    end
  end

endmodule
