// The sequencer runs each frame from a cycle count that starts at the frame start. It issues one tap
// a cycle to all lanes, pass after pass (C0, C1, the prefilter in the frame after a mic frame, F0, F1,
// A and the canceller slice), and schedules the history moves, write-backs and lane-0 sample writes
// at fixed offsets from the reads that cause them. Pass results come back from the lane sum with
// their pass tag and become the speaker sample, the filtered references, the error that adapts the
// secondary-path model, the canceller sum and the prefilter outputs. Outside frames it serves
// readback, the BIST handshake and the memory clear.
module wf_sequencer
  import wf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  frame_start,
  input  logic                  frame_mic,
  input  logic                  frame_err_missing,
  input  logic [15:0]           smp_x0,
  input  logic [15:0]           smp_x1,
  input  logic [15:0]           smp_e,
  input  logic [15:0]           smp_fwd,
  input  logic [15:0]           smp_mic,
  output logic                  busy,

  input  logic [6:0]            cfg_ctrl,
  input  logic [19:0]           cfg_mu_c,
  input  logic [19:0]           cfg_mu_s,
  input  logic [19:0]           cfg_mu_b,
  input  logic [19:0]           cfg_mu_p,
  input  logic [3:0]            cfg_noise_shift,
  input  logic [31:0]           cfg_tapen_c0,
  input  logic [31:0]           cfg_tapen_c1,
  input  logic [15:0]           cfg_tapen_s,
  input  logic [15:0]           cfg_tapen_b,
  input  logic [15:0]           cfg_tapen_p,

  output logic                  noise_en,
  output logic [3:0]            noise_shift,
  input  logic [15:0]           noise_v,

  output logic                  norm_clear,
  output logic                  norm_frame,
  output logic                  norm_boundary,
  output logic [19:0]           norm_mu_b,
  output logic [19:0]           norm_mu_p,
  output logic                  norm_c_valid,
  output logic [15:0]           norm_c,
  output logic                  norm_uwn_valid,
  output logic [15:0]           norm_uwn,
  output logic                  norm_div_start,
  output logic                  norm_cw_valid,
  output logic [15:0]           norm_cw,
  input  logic [15:0]           norm_me_b,
  input  logic [15:0]           norm_me_p,

  output logic                  tap_valid,
  output logic [2:0]            tap_pass,
  output logic                  tap_first,
  output logic                  tap_last,
  output logic                  tap_seg_last,
  output logic [LANES-1:0]      tap_en,
  output logic                  cap_ref,
  output logic                  cap_filt,
  output logic                  coef_rd_en,
  output logic [7:0]            coef_rd_addr,
  output logic                  ref_rd_en,
  output logic [7:0]            ref_rd_addr,
  output logic                  filt_rd_en,
  output logic [7:0]            filt_rd_addr,
  output logic                  coef_wr_en,
  output logic [7:0]            coef_wr_addr,
  output logic [2:0]            coef_wr_pass,
  output logic [1:0]            ref_wr_en,
  output logic [7:0]            ref_wr_addr,
  output logic [1:0]            filt_wr_en,
  output logic [7:0]            filt_wr_addr,
  output logic                  lane_clear,
  output logic                  me_load,
  output logic [1:0]            me_sel,
  output logic [15:0]           me_data,
  output logic [15:0]           lane0_hand_ref,
  output logic [15:0]           lane0_hand_filt,
  input  logic [15:0]           last_hand_ref,
  input  logic [15:0]           last_hand_filt,
  input  logic [LANES*32-1:0]   lane_coef_rd_data,

  input  logic [47:0]           sum,
  input  logic                  sum_valid,
  input  logic [2:0]            sum_pass,

  output logic [15:0]           smp_spk_data,
  output logic                  smp_spk_valid,
  output logic [15:0]           smp_fbc_data,
  output logic                  smp_fbc_valid,

  input  logic                  rb_req,
  input  logic [2:0]            rb_filter,
  input  logic [7:0]            rb_tap,
  output logic [31:0]           rb_data,
  output logic                  rb_done,

  input  logic                  bist_req,
  input  logic                  bist_done,
  output logic                  bist_go,
  output logic                  bist_busy,
  output logic                  st_clear_done
);

  localparam int SEGMENT      = (128 + LANES - 1) / LANES;
  localparam int SEGMENT_LAST = 128 - (LANES - 1) * SEGMENT;
  localparam int PTR_W        = $clog2(SEGMENT);

  // frame schedule, in cycles from the frame start
  localparam int FC_W          = 9;
  localparam int FC_X0_WRITE   = 2;
  localparam int FC_X1_WRITE   = 3;
  localparam int FC_V_WRITE    = 4;
  localparam int FC_MOVE_READ  = 3;
  localparam int FC_FBC_OUT    = 3;
  localparam int FC_ISSUE      = 5;
  localparam int FC_ME_C       = 6;
  localparam int FC_ME_A       = 7;
  localparam int FC_ME_B       = 10;
  localparam int FC_ME_P       = 11;
  localparam int FC_DIV_START  = 16;
  localparam int FC_SPK_OUT    = 145;
  localparam int FC_BYPASS_END = 146;
  localparam int DRAIN         = 14;
  localparam int CLEAR_CYCLES  = 256;

  // lane-0 word sources for moves
  localparam logic [2:0] SRC_NONE    = 3'd0;
  localparam logic [2:0] SRC_CHAIN   = 3'd1;
  localparam logic [2:0] SRC_U_LONG  = 3'd2;
  localparam logic [2:0] SRC_UWN     = 3'd3;
  localparam logic [2:0] SRC_U_SHORT = 3'd4;
  localparam logic [2:0] SRC_C       = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [7:0] addr;
    logic [1:0] lanes;
    logic [2:0] src;
  } move_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] addr;
    logic [2:0] pass;
  } write_back_t;

  function automatic logic [PTR_W-1:0] ptr_dec(input logic [PTR_W-1:0] ptr);
    return (ptr == '0) ? PTR_W'(SEGMENT - 1) : ptr - 1'b1;
  endfunction

  function automatic logic [7:0] slot(input logic [7:0] base, input logic [PTR_W-1:0] ptr, input int local_tap);
    int position;
    position = int'(ptr) + local_tap;
    if (position >= SEGMENT) begin
      position = position - SEGMENT;
    end
    return base + 8'(position);
  endfunction

  // clear and BIST state
  logic            clearing;
  logic [8:0]      clear_count;
  logic            bist_active;
  logic            bist_running;
  logic            bist_pending;
  logic            bist_grant_q;
  logic            bist_withdrawn;
  logic            bist_pending_d;
  logic            bist_running_d;
  logic            bist_busy_q;
  logic            state_clear;

  assign state_clear = bist_done;

  // frame state
  logic            busy_q;
  logic            idle_q;
  logic [FC_W-1:0] fc;
  logic            frame_bypass;
  logic            frame_boundary;
  logic            frame_p;
  logic            frame_b;
  logic            frame_is_mic;
  logic            accept;

  assign accept = frame_start & ~busy_q;

  // settings and samples of the frame
  logic [6:0]  ctrl;
  logic [19:0] mu_c;
  logic [19:0] mu_s;
  logic [19:0] mu_b;
  logic [19:0] mu_p;
  logic [31:0] tapen_c0;
  logic [31:0] tapen_c1;
  logic [15:0] tapen_s;
  logic [15:0] tapen_b;
  logic [15:0] tapen_p;
  logic [15:0] x0_q;
  logic [15:0] x1_q;
  logic [15:0] fwd_q;
  logic [15:0] mic_q;
  logic [15:0] e_in;

  logic anc_en;
  logic adapt_c;
  logic adapt_s;
  logic fbc_en;
  logic adapt_b;
  logic adapt_p;

  assign anc_en = ctrl[0];
  assign adapt_c = ctrl[1];
  assign adapt_s = ctrl[2];
  assign fbc_en = ctrl[3];
  assign adapt_b = ctrl[4];
  assign adapt_p = ctrl[5];

  // error hold
  // The frame after one whose set closed without its error strobe would adapt on that reused sample a
  // second time, so it runs with ADAPT_C and ADAPT_S at 0. A discarded set gives no frame start and
  // leaves the hold alone.
  logic hold_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_adapt <= 1'b0;
    end else if (accept) begin
      hold_adapt <= frame_err_missing;
    end
  end

  // The frame's settings and samples follow their sources while the sequencer is idle and hold from
  // the frame start. That is the value at the frame start, and idle_q is a register, so the frame
  // start itself drives only the state below.
  always_ff @(posedge clk) begin
    if (idle_q) begin
      ctrl <= {cfg_ctrl[6:3], cfg_ctrl[2:1] & ~{2{hold_adapt}}, cfg_ctrl[0]};
      mu_c <= cfg_mu_c;
      mu_s <= cfg_mu_s;
      mu_b <= cfg_mu_b;
      mu_p <= cfg_mu_p;
      noise_shift <= cfg_noise_shift;
      tapen_c0 <= cfg_tapen_c0;
      tapen_c1 <= cfg_tapen_c1;
      tapen_s <= cfg_tapen_s;
      tapen_b <= cfg_tapen_b;
      tapen_p <= cfg_tapen_p;
      x0_q <= smp_x0;
      x1_q <= smp_x1;
      fwd_q <= smp_fwd;
      mic_q <= smp_mic;
      e_in <= smp_e;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_en <= 1'b0;
    end else if (idle_q) begin
      noise_en <= cfg_ctrl[6];
    end
  end

  assign norm_mu_b = mu_b;
  assign norm_mu_p = mu_p;

  // algorithm state
  logic [PTR_W-1:0]  ptr_384;
  logic [PTR_W-1:0]  ptr_48;
  logic [1:0]        ptr_short;
  logic [15:0]       e_now;
  logic [15:0]       f_last;
  logic [47:0]       acc_b;
  logic [18:0]       u_sum;
  logic [15:0]       u_recent;
  logic [15:0]       u_older;
  logic [15:0]       uwn_q;
  logic [15:0]       c_q;
  logic [15:0]       y_q;
  logic [3:0]        slice;
  logic              last_was_mic;
  logic [15:0]       chain_ref;
  logic [15:0]       chain_filt;

  logic [3:0]        slice_next;
  logic              bypass_next;

  assign bypass_next = clearing | bist_active;
  assign slice_next = frame_mic ? 4'd0 : ((slice == 4'd8) ? 4'd8 : slice + 4'd1);

  // frame counter and kind
  logic            issue_done;
  logic [4:0]      drain_count;
  logic            frame_end;

  assign frame_end = frame_bypass ? (fc == FC_W'(FC_BYPASS_END - 1)) : (issue_done && drain_count == 5'(DRAIN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      idle_q <= 1'b1;
      fc <= '0;
      frame_bypass <= 1'b0;
      frame_boundary <= 1'b0;
      frame_p <= 1'b0;
      frame_b <= 1'b0;
      frame_is_mic <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
      idle_q <= 1'b0;
      fc <= FC_W'(1);
      frame_bypass <= bypass_next;
      frame_boundary <= frame_mic & ~bypass_next;
      frame_p <= last_was_mic & ~bypass_next;
      frame_b <= (slice_next != 4'd8) & ~bypass_next;
      frame_is_mic <= frame_mic;
    end else if (busy_q) begin
      fc <= fc + 1'b1;
      if (frame_end) begin
        busy_q <= 1'b0;
        idle_q <= 1'b1;
      end
    end
  end

  assign busy = busy_q;

  // frame-start updates of the algorithm state
  logic run_start;
  logic run_start_mic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_start_mic <= 1'b0;
    end else begin
      run_start <= accept & ~bypass_next;
      run_start_mic <= accept & ~bypass_next & frame_mic;
    end
  end

  logic [15:0] u_new;
  logic [18:0] u_rounded;

  assign u_rounded = u_sum + 19'd4;
  assign u_new = u_rounded[18:3];

  logic [15:0] spk_value;
  logic signed [16:0] fwd_noise;
  logic signed [15:0] acc_b_r22;
  logic        spk_load;
  logic        result_valid;
  logic [2:0]  result_pass;
  logic [15:0] result_r22;
  logic [47:0] result_sum;
  logic        short_ptr_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_384 <= '0;
      ptr_48 <= '0;
      ptr_short <= '0;
      e_now <= '0;
      f_last <= '0;
      acc_b <= '0;
      u_sum <= '0;
      u_recent <= '0;
      u_older <= '0;
      uwn_q <= '0;
      c_q <= '0;
      y_q <= '0;
      slice <= 4'd8;
      last_was_mic <= 1'b0;
    end else if (state_clear) begin
      ptr_384 <= '0;
      ptr_48 <= '0;
      ptr_short <= '0;
      e_now <= '0;
      f_last <= '0;
      acc_b <= '0;
      u_sum <= '0;
      u_recent <= '0;
      u_older <= '0;
      uwn_q <= '0;
      c_q <= '0;
      y_q <= '0;
      slice <= 4'd8;
      last_was_mic <= 1'b0;
    end else begin
      if (accept && !bypass_next) begin
        ptr_384 <= ptr_dec(ptr_384);
      end

      // The rest of the frame-start update waits for cycle 1, before anything reads it, so that the
      // frame start does not fan out to it.
      if (run_start) begin
        e_now <= e_in;
        slice <= run_start_mic ? 4'd0 : ((slice == 4'd8) ? 4'd8 : slice + 4'd1);
        last_was_mic <= run_start_mic;
        if (run_start_mic) begin
          ptr_48 <= ptr_dec(ptr_48);
          u_recent <= u_new;
          u_older <= u_recent;
          u_sum <= '0;
        end
      end

      // canceller output at the boundary
      if (busy_q && fc == FC_W'(1) && frame_boundary) begin
        c_q <= fbc_en ? sat16_short(18'($signed(mic_q)) - 18'(acc_b_r22)) : mic_q;
        acc_b <= '0;
      end

      if (short_ptr_step) begin
        ptr_short <= ptr_short - 1'b1;
      end

      // pass results
      if (result_valid) begin
        case (result_pass)
          PASS_C1: y_q <= result_r22;
          PASS_A:  f_last <= sat16_short(18'($signed(e_now)) - 18'($signed(result_r22)));
          PASS_B:  acc_b <= acc_b + (fbc_en ? result_sum : 48'd0);
          PASS_PU: uwn_q <= sat16_short(18'($signed(u_older)) - 18'($signed(result_r22)));
          default: ;
        endcase
      end

      if (smp_spk_valid && !frame_bypass && slice != 4'd8) begin
        u_sum <= u_sum + 19'($signed(smp_spk_data));
      end
    end
  end

  // result stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= '0;
    end else begin
      result_valid <= sum_valid;
      result_pass <= sum_pass;
    end
  end

  always_ff @(posedge clk) begin
    result_r22 <= rnd22(sum);
    result_sum <= sum;
    acc_b_r22 <= rnd22(acc_b);
  end

  // speaker and canceller outputs
  assign spk_load = busy_q && fc == FC_W'(FC_SPK_OUT - 1);
  assign spk_value = sat16_short(18'(fwd_noise) - ((anc_en && !frame_bypass) ? 18'($signed(y_q)) : 18'sd0));

  // forward path plus noise, formed once v is valid
  always_ff @(posedge clk) begin
    if (busy_q && fc == FC_W'(FC_V_WRITE - 1)) begin
      fwd_noise <= 17'($signed(fwd_q)) + 17'($signed(noise_v));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_spk_valid <= 1'b0;
      smp_spk_data <= '0;
      smp_fbc_valid <= 1'b0;
      smp_fbc_data <= '0;
    end else begin
      smp_spk_valid <= spk_load;
      if (spk_load) begin
        smp_spk_data <= spk_value;
      end
      smp_fbc_valid <= busy_q && fc == FC_W'(FC_FBC_OUT - 1) && frame_is_mic;
      if (busy_q && fc == FC_W'(FC_FBC_OUT - 1) && frame_is_mic) begin
        smp_fbc_data <= frame_bypass ? mic_q : c_q;
      end
    end
  end

  // step terms for C and A
  product_pair_t      step_product;
  logic [32:0]        step_product_sum;
  logic [3:0]         step_shift;
  logic signed [18:0] step_scaled;
  logic signed [15:0] step_out;
  logic signed [15:0] step_x;
  logic [19:0]        step_mu;
  logic signed [15:0] step_x_q;
  logic [19:0]        step_mu_q;
  logic signed [19:0] step_rounded;

  // In cycle 1 e_now still holds the previous frame's error, which is the one that meC uses.
  assign step_x = (fc == FC_W'(1)) ? e_now : f_last;
  assign step_mu = (fc == FC_W'(1)) ? mu_c : mu_s;
  assign step_rounded = (20'(step_scaled) + 20'sd1) >>> 1;
  assign step_product_sum = step_product.sum[32:0] + step_product.carry[32:0];

  always_ff @(posedge clk) begin
    step_x_q <= step_x;
    step_mu_q <= step_mu;
    step_product <= product_pair({8'd0, step_mu_q[15:0]}, step_x_q);
    step_shift <= step_mu_q[19:16];
    step_scaled <= 19'($signed(step_product_sum) >>> (5'd15 + 5'(step_shift)));
    step_out <= sat16(48'(step_rounded));
  end

  // step-term broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_load <= 1'b0;
      me_sel <= '0;
      me_data <= '0;
    end else begin
      me_load <= 1'b0;
      if (busy_q && !frame_bypass) begin
        case (fc)
          FC_W'(FC_ME_C - 1): begin
            me_load <= 1'b1;
            me_sel <= ME_C;
            me_data <= (anc_en && adapt_c) ? step_out : 16'd0;
          end
          FC_W'(FC_ME_A - 1): begin
            me_load <= 1'b1;
            me_sel <= ME_A;
            me_data <= adapt_s ? step_out : 16'd0;
          end
          FC_W'(FC_ME_B - 1): begin
            me_load <= 1'b1;
            me_sel <= ME_B;
            me_data <= (fbc_en && adapt_b) ? norm_me_b : 16'd0;
          end
          FC_W'(FC_ME_P - 1): begin
            me_load <= 1'b1;
            me_sel <= ME_P;
            me_data <= adapt_p ? norm_me_p : 16'd0;
          end
          default: ;
        endcase
      end
    end
  end

  // normalisation events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_frame <= 1'b0;
      norm_boundary <= 1'b0;
      norm_c_valid <= 1'b0;
      norm_uwn_valid <= 1'b0;
      norm_div_start <= 1'b0;
      norm_cw_valid <= 1'b0;
      norm_cw <= '0;
      norm_clear <= 1'b1;
    end else begin
      norm_frame <= accept & ~bypass_next;
      norm_boundary <= accept & ~bypass_next & frame_mic;
      norm_uwn_valid <= accept & ~bypass_next & frame_mic;
      norm_c_valid <= busy_q && fc == FC_W'(1) && frame_boundary;
      norm_div_start <= busy_q && fc == FC_W'(FC_DIV_START - 1) && frame_boundary;
      norm_cw_valid <= result_valid && result_pass == PASS_PC;
      if (result_valid && result_pass == PASS_PC) begin
        norm_cw <= sat16_short(18'($signed(c_q)) - 18'($signed(result_r22)));
      end
      norm_clear <= state_clear;
    end
  end

  assign norm_c = c_q;
  assign norm_uwn = uwn_q;

  // tap issue
  // The state below names the tap that goes out in the next cycle.
  logic            issuing;
  logic [2:0]      pass_q;
  logic [6:0]      tap_q;
  // tap_local_q and tap_high_q count the tap within its segment beside tap_q, so that the command
  // decode needs no subtraction.
  logic [PTR_W-1:0] tap_local_q;
  logic            tap_high_q;
  logic [6:0]      pass_length;
  logic [2:0]      pass_after;
  logic            pass_end;

  always_comb begin
    case (pass_q)
      PASS_C0, PASS_C1:        pass_length = 7'(2 * SEGMENT);
      PASS_F0, PASS_F1, PASS_A: pass_length = 7'(SEGMENT);
      default:                 pass_length = 7'd4;
    endcase
    case (pass_q)
      PASS_C0: pass_after = PASS_C1;
      PASS_C1: pass_after = frame_p ? PASS_PU : PASS_F0;
      PASS_PU: pass_after = PASS_PC;
      PASS_PC: pass_after = PASS_F0;
      PASS_F0: pass_after = PASS_F1;
      PASS_F1: pass_after = PASS_A;
      default: pass_after = PASS_B;
    endcase
  end

  assign pass_end = tap_q == pass_length - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_done <= 1'b0;
      pass_q <= PASS_C0;
      tap_q <= '0;
      tap_local_q <= '0;
      tap_high_q <= 1'b0;
      drain_count <= '0;
    end else if (accept) begin
      issuing <= 1'b0;
      issue_done <= 1'b0;
      pass_q <= PASS_C0;
      tap_q <= '0;
      tap_local_q <= '0;
      tap_high_q <= 1'b0;
      drain_count <= '0;
    end else if (busy_q && !frame_bypass) begin
      if (fc == FC_W'(FC_ISSUE - 2)) begin
        issuing <= 1'b1;
      end
      if (issuing) begin
        if (pass_end) begin
          tap_q <= '0;
          tap_local_q <= '0;
          tap_high_q <= 1'b0;
          if (pass_q == PASS_B || (pass_q == PASS_A && !frame_b)) begin
            issuing <= 1'b0;
            issue_done <= 1'b1;
          end else begin
            pass_q <= pass_after;
          end
        end else begin
          tap_q <= tap_q + 1'b1;
          tap_local_q <= tap_local_q + 1'b1;
          if (tap_local_q == PTR_W'(SEGMENT - 1)) begin
            tap_local_q <= '0;
            tap_high_q <= 1'b1;
          end
        end
      end
      if (issue_done) begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  // tap command
  logic               next_valid;
  logic               next_first;
  logic               next_last;
  logic               next_seg_last;
  logic [LANES-1:0]   next_en;
  logic               next_cap_ref;
  logic               next_cap_filt;
  logic               next_coef_rd;
  logic [7:0]         next_coef_addr;
  logic               next_ref_rd;
  logic [7:0]         next_ref_addr;
  logic               next_filt_rd;
  logic [7:0]         next_filt_addr;
  logic               next_chain;
  move_t              next_move_ref;
  move_t              next_move_filt;
  logic               next_rb;
  logic [7:0]         rb_addr;
  logic [7:0]         rb_lane;
  logic               high;
  logic [31:0]        c_mask;
  int                 local_tap;

  always_comb begin
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_seg_last = 1'b0;
    next_en = '0;
    next_cap_ref = 1'b0;
    next_cap_filt = 1'b0;
    next_coef_rd = 1'b0;
    next_coef_addr = '0;
    next_ref_rd = 1'b0;
    next_ref_addr = '0;
    next_filt_rd = 1'b0;
    next_filt_addr = '0;
    next_chain = 1'b0;
    next_move_ref = '0;
    next_move_filt = '0;
    short_ptr_step = 1'b0;
    high = tap_high_q;
    c_mask = (pass_q == PASS_C0) ? tapen_c0 : tapen_c1;
    local_tap = int'(tap_local_q);

    if (issuing) begin
      next_valid = 1'b1;
      next_coef_rd = 1'b1;
      case (pass_q)
        PASS_C0, PASS_C1: begin
          next_first = pass_q == PASS_C0 && tap_q == '0;
          next_last = pass_q == PASS_C1 && pass_end;
          next_seg_last = local_tap == SEGMENT - 1;
          next_ref_rd = 1'b1;
          next_filt_rd = 1'b1;
          if (pass_q == PASS_C0) begin
            next_coef_addr = (high ? COEF_W0_HIGH : COEF_W0_LOW) + 8'(local_tap);
            next_ref_addr = slot(high ? REF_X0_HIGH : REF_X0_LOW, ptr_384, local_tap);
            next_filt_addr = slot(high ? FILT_X0F_HIGH : FILT_X0F_LOW, ptr_384, local_tap);
          end else begin
            next_coef_addr = (high ? COEF_W1_HIGH : COEF_W1_LOW) + 8'(local_tap);
            next_ref_addr = slot(high ? REF_X1_HIGH : REF_X1_LOW, ptr_384, local_tap);
            next_filt_addr = slot(high ? FILT_X1F_HIGH : FILT_X1F_LOW, ptr_384, local_tap);
          end
          for (int j = 0; j < LANES; j++) begin
            if (SEGMENT * j + local_tap < 128) begin
              next_en[j] = c_mask[((high ? 128 : 0) + SEGMENT * j + local_tap) / 8];
            end
          end
          next_chain = !high && local_tap == SEGMENT_LAST - 1;
          next_cap_ref = local_tap == SEGMENT - 1 || next_chain;
          next_cap_filt = next_cap_ref;
          if (local_tap == SEGMENT - 1) begin
            next_move_filt = '{valid: 1'b1, addr: next_filt_addr, lanes: high ? 2'b11 : 2'b10,
                               src: high ? SRC_CHAIN : SRC_NONE};
            if (high) begin
              next_move_ref = '{valid: 1'b1, addr: next_ref_addr, lanes: 2'b11, src: SRC_CHAIN};
            end
          end
        end

        PASS_F0, PASS_F1, PASS_A: begin
          next_first = tap_q == '0;
          next_last = pass_end;
          next_seg_last = pass_end;
          next_ref_rd = 1'b1;
          next_coef_addr = COEF_S + 8'(tap_q);
          case (pass_q)
            PASS_F0: next_ref_addr = slot(REF_X0_LOW, ptr_384, int'(tap_q));
            PASS_F1: next_ref_addr = slot(REF_X1_LOW, ptr_384, int'(tap_q));
            default: next_ref_addr = slot(REF_V, ptr_384, int'(tap_q));
          endcase
          for (int j = 0; j < LANES; j++) begin
            if (SEGMENT * j + int'(tap_q) < 128) begin
              next_en[j] = tapen_s[(SEGMENT * j + int'(tap_q)) / 8];
            end
          end
          next_cap_ref = pass_end;
          if (pass_end) begin
            next_move_ref = '{valid: 1'b1, addr: next_ref_addr, lanes: 2'b10, src: SRC_NONE};
          end
        end

        PASS_B: begin
          next_first = tap_q == '0;
          next_last = pass_end;
          next_ref_rd = 1'b1;
          next_filt_rd = 1'b1;
          next_coef_addr = COEF_B + 8'(4 * int'(slice) + int'(tap_q));
          next_ref_addr = slot(REF_U, ptr_48, (4 * int'(slice) + int'(tap_q)) % SEGMENT);
          next_filt_addr = slot(FILT_UW, ptr_48, (4 * int'(slice) + int'(tap_q)) % SEGMENT);
          for (int j = 0; j < LANES; j++) begin
            if (4 * int'(slice) + int'(tap_q) < SEGMENT && SEGMENT * j + 4 * int'(slice) + int'(tap_q) < 128) begin
              next_en[j] = tapen_b[(SEGMENT * j + 4 * int'(slice) + int'(tap_q)) / 8];
            end
          end
        end

        default: begin
          next_first = tap_q == '0;
          next_last = pass_end;
          next_seg_last = pass_end;
          next_filt_rd = 1'b1;
          next_coef_addr = COEF_A + 8'(tap_q);
          next_filt_addr = (pass_q == PASS_PU ? FILT_U_SHORT : FILT_C_SHORT) + {6'd0, 2'(ptr_short + tap_q[1:0])};
          for (int j = 0; j < LANES; j++) begin
            if (4 * j + int'(tap_q) < 16) begin
              next_en[j] = tapen_p[4 * j + int'(tap_q)];
            end
          end
          next_cap_filt = pass_end;
          if (pass_end) begin
            next_move_filt = '{valid: 1'b1, addr: next_filt_addr, lanes: 2'b11,
                               src: pass_q == PASS_PU ? SRC_U_SHORT : SRC_C};
            short_ptr_step = pass_q == PASS_PC;
          end
        end
      endcase
    end else if (busy_q && !frame_bypass && frame_boundary && fc == FC_W'(FC_MOVE_READ - 1)) begin
      // The canceller histories move once a period, before the first slice reads them.
      next_ref_rd = 1'b1;
      next_filt_rd = 1'b1;
      next_ref_addr = slot(REF_U, ptr_48, 0);
      next_filt_addr = slot(FILT_UW, ptr_48, 0);
      next_cap_ref = 1'b1;
      next_cap_filt = 1'b1;
      next_move_ref = '{valid: 1'b1, addr: next_ref_addr, lanes: 2'b11, src: SRC_U_LONG};
      next_move_filt = '{valid: 1'b1, addr: next_filt_addr, lanes: 2'b11, src: SRC_UWN};
    end else if (next_rb) begin
      next_coef_rd = 1'b1;
      next_coef_addr = rb_addr;
    end
  end

  // readback address
  int rb_index;
  int rb_local;

  always_comb begin
    rb_index = rb_filter[2] ? int'(rb_tap[3:0]) : int'(rb_tap[6:0]);
    rb_lane = '0;
    if (rb_filter[2]) begin
      rb_lane = 8'(rb_index / 4);
      rb_local = rb_index % 4;
    end else begin
      for (int j = 1; j < LANES; j++) begin
        if (rb_index >= SEGMENT * j) begin
          rb_lane = 8'(j);
        end
      end
      rb_local = rb_index - SEGMENT * int'(rb_lane);
    end
    case (rb_filter)
      3'd0:    rb_addr = (rb_tap[7] ? COEF_W0_HIGH : COEF_W0_LOW) + 8'(rb_local);
      3'd1:    rb_addr = (rb_tap[7] ? COEF_W1_HIGH : COEF_W1_LOW) + 8'(rb_local);
      3'd2:    rb_addr = COEF_S + 8'(rb_local);
      3'd3:    rb_addr = COEF_B + 8'(rb_local);
      default: rb_addr = COEF_A + 8'(rb_local);
    endcase
  end

  // readback and BIST handshake
  logic       rb_pending;
  logic [2:0] rb_count;
  logic [7:0] rb_lane_q;
  logic       idle;

  assign idle = !busy_q && !frame_start && !clearing && !bist_active && rb_count == '0;
  assign next_rb = idle && rb_pending;

  // BIST grant
  // The grant is decided a cycle ahead, so a frame that starts in the cycle it takes effect withdraws it and
  // runs first. The request then waits for the next idle cycle.
  assign bist_withdrawn = bist_grant_q & frame_start;
  assign bist_go = bist_grant_q & ~frame_start;
  assign bist_active = bist_running & ~bist_withdrawn;

  always_comb begin
    bist_pending_d = bist_pending;
    bist_running_d = bist_running;
    if ((bist_req && !bist_active) || bist_withdrawn) begin
      bist_pending_d = 1'b1;
    end
    if (bist_withdrawn) begin
      bist_running_d = 1'b0;
    end
    if (idle && !rb_pending && bist_pending) begin
      bist_pending_d = 1'b0;
      bist_running_d = 1'b1;
    end
    if (bist_done) begin
      bist_running_d = 1'b0;
    end
  end

  // BIST_BUSY level for the bus side
  // One flop, 1 from the cycle after a request is taken until the cycle after the run has ended, and held
  // through the grant and a withdrawal, so the crossing sees no gap and a bus reset does not hide a
  // request that waits here.
  assign bist_busy = bist_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_count <= '0;
      rb_lane_q <= '0;
      rb_done <= 1'b0;
      rb_data <= '0;
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_grant_q <= 1'b0;
      bist_busy_q <= 1'b0;
    end else begin
      rb_done <= 1'b0;
      bist_grant_q <= 1'b0;
      bist_pending <= bist_pending_d;
      bist_running <= bist_running_d;
      bist_busy_q <= bist_pending_d | bist_running_d;
      if (rb_req) begin
        rb_pending <= 1'b1;
      end
      if (next_rb) begin
        rb_pending <= 1'b0;
        rb_count <= 3'd1;
        rb_lane_q <= rb_lane;
      end else if (rb_count != '0) begin
        rb_count <= rb_count + 1'b1;
        if (rb_count == 3'd4) begin
          rb_count <= '0;
          rb_done <= 1'b1;
          rb_data <= lane_coef_rd_data[32 * int'(rb_lane_q) +: 32];
        end
      end
      if (idle && !rb_pending && bist_pending) begin
        bist_grant_q <= 1'b1;
      end
    end
  end

  // memory clear
  // The clear holds the frames in bypass until its last write has reached the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (bist_done) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 9'(CLEAR_CYCLES + 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // CLEAR_DONE is low through BIST too, and it comes from a flop because it crosses to hclk.
  logic clear_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= !clearing && !bist_active && !bist_done;
    end
  end

  assign st_clear_done = clear_done_q;

  // delayed write commands
  move_t       move_ref [0:4];
  move_t       move_filt [0:4];
  logic [4:0]  chain_at;
  write_back_t write_back [0:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= 4; k++) begin
        move_ref[k] <= '0;
        move_filt[k] <= '0;
      end
      for (int k = 0; k <= 7; k++) begin
        write_back[k] <= '0;
      end
      chain_at <= '0;
    end else begin
      move_ref[0] <= next_move_ref;
      move_filt[0] <= next_move_filt;
      chain_at[0] <= next_chain;
      write_back[0] <= '{valid: next_valid && pass_updates(pass_q), addr: next_coef_addr, pass: pass_q};
      for (int k = 1; k <= 4; k++) begin
        move_ref[k] <= move_ref[k-1];
        move_filt[k] <= move_filt[k-1];
        chain_at[k] <= chain_at[k-1];
      end
      for (int k = 1; k <= 7; k++) begin
        write_back[k] <= write_back[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_at[4]) begin
      chain_ref <= last_hand_ref;
      chain_filt <= last_hand_filt;
    end
  end

  function automatic logic [15:0] lane0_word(input logic [2:0] src, input logic [15:0] chain);
    case (src)
      SRC_CHAIN:   return chain;
      SRC_U_LONG:  return u_recent;
      SRC_UWN:     return uwn_q;
      SRC_U_SHORT: return u_older;
      SRC_C:       return c_q;
      default:     return 16'd0;
    endcase
  endfunction

  // lane-0 writes of the frame's new words
  logic       sample_write;
  logic [7:0] sample_addr;
  logic [15:0] sample_word;
  logic       xf_write;
  logic [7:0] xf_addr;

  always_comb begin
    sample_write = busy_q && !frame_bypass
                   && (fc == FC_W'(FC_X0_WRITE - 1) || fc == FC_W'(FC_X1_WRITE - 1) || fc == FC_W'(FC_V_WRITE - 1));
    case (fc)
      FC_W'(FC_X0_WRITE - 1): begin
        sample_addr = slot(REF_X0_LOW, ptr_384, 0);
        sample_word = x0_q;
      end
      FC_W'(FC_X1_WRITE - 1): begin
        sample_addr = slot(REF_X1_LOW, ptr_384, 0);
        sample_word = x1_q;
      end
      default: begin
        sample_addr = slot(REF_V, ptr_384, 0);
        sample_word = noise_v;
      end
    endcase
    xf_write = result_valid && (result_pass == PASS_F0 || result_pass == PASS_F1);
    xf_addr = slot(result_pass == PASS_F0 ? FILT_X0F_LOW : FILT_X1F_LOW, ptr_384, SEGMENT - 1);
  end

  // lane command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_pass <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_seg_last <= 1'b0;
      tap_en <= '0;
      cap_ref <= 1'b0;
      cap_filt <= 1'b0;
      coef_rd_en <= 1'b0;
      coef_rd_addr <= '0;
      ref_rd_en <= 1'b0;
      ref_rd_addr <= '0;
      filt_rd_en <= 1'b0;
      filt_rd_addr <= '0;
      coef_wr_en <= 1'b0;
      coef_wr_addr <= '0;
      coef_wr_pass <= '0;
      ref_wr_en <= '0;
      ref_wr_addr <= '0;
      filt_wr_en <= '0;
      filt_wr_addr <= '0;
      lane_clear <= 1'b0;
      lane0_hand_ref <= '0;
      lane0_hand_filt <= '0;
    end else begin
      tap_valid <= next_valid;
      tap_pass <= pass_q;
      tap_first <= next_first;
      tap_last <= next_last;
      tap_seg_last <= next_seg_last;
      tap_en <= next_en;
      cap_ref <= next_cap_ref;
      cap_filt <= next_cap_filt;
      coef_rd_en <= next_coef_rd;
      coef_rd_addr <= next_coef_addr;
      ref_rd_en <= next_ref_rd;
      ref_rd_addr <= next_ref_addr;
      filt_rd_en <= next_filt_rd;
      filt_rd_addr <= next_filt_addr;

      lane_clear <= clearing && clear_count < 9'(CLEAR_CYCLES);
      if (clearing && clear_count < 9'(CLEAR_CYCLES)) begin
        coef_wr_en <= 1'b1;
        coef_wr_addr <= clear_count[7:0];
        coef_wr_pass <= '0;
        ref_wr_en <= 2'b11;
        ref_wr_addr <= clear_count[7:0];
        filt_wr_en <= 2'b11;
        filt_wr_addr <= clear_count[7:0];
      end else begin
        coef_wr_en <= write_back[7].valid;
        coef_wr_addr <= write_back[7].addr;
        coef_wr_pass <= write_back[7].pass;

        ref_wr_en <= '0;
        if (move_ref[4].valid) begin
          ref_wr_en <= move_ref[4].lanes;
          ref_wr_addr <= move_ref[4].addr;
          lane0_hand_ref <= lane0_word(move_ref[4].src, chain_ref);
        end else if (sample_write) begin
          ref_wr_en <= 2'b01;
          ref_wr_addr <= sample_addr;
          lane0_hand_ref <= sample_word;
        end

        filt_wr_en <= '0;
        if (move_filt[4].valid) begin
          filt_wr_en <= move_filt[4].lanes;
          filt_wr_addr <= move_filt[4].addr;
          lane0_hand_filt <= lane0_word(move_filt[4].src, chain_filt);
        end else if (xf_write) begin
          filt_wr_en <= 2'b01;
          filt_wr_addr <= xf_addr;
          lane0_hand_filt <= result_r22;
        end
      end
    end
  end

  // write port sharing
  // The schedule never puts two writes on one port in one cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(move_ref[4].valid && sample_write));
      assert (!(move_filt[4].valid && xf_write));
      assert (!(clearing && (move_ref[4].valid || move_filt[4].valid || write_back[7].valid)));
    end
  end

endmodule
