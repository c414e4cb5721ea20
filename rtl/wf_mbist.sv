// March C- controller for every macro at once, driving the broadcast BIST inputs of the SRAM wrappers.
// The march runs four times: writing on port B and reading on port A with a solid background, then the
// other way round, then both directions again with an alternating background. BIST_EN only changes
// while every MEN is low, with guard cycles on both sides, and the compare happens in each wrapper.
// A start is requested from the register or the test pin and taken when the sequencer answers bist_go.
module wf_mbist #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_bist_start,
  input  logic                 reg_bist_start,
  output logic                 bist_req,
  input  logic                 bist_go,
  output logic                 bist_done,
  output logic [14:0]          bist_fail_vec,
  output logic                 test_bist_done,
  output logic                 test_bist_fail,
  output logic                 bist_en,
  output logic                 bist_wr_port,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [7:0]           bist_addr,
  output logic [1:0]           bist_bg,
  output logic                 bist_cmp,
  output logic                 bist_clr,
  input  logic [3*LANES-1:0]   bist_fail
);

  localparam int MACROS = 3 * LANES;

  // start request
  // The pin synchronizer resets high so that a pin already high at reset does not start a run.
  logic pin_level;
  logic pin_level_q;
  logic bist_req_q;

  wf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_bist_start),
    .q     (pin_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_level_q <= 1'b1;
      bist_req_q <= 1'b0;
    end else begin
      pin_level_q <= pin_level;
      bist_req_q <= (pin_level & ~pin_level_q) | reg_bist_start;
    end
  end

  assign bist_req = bist_req_q;

  // sequence
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISH
  } state_t;

  state_t     state_q;
  logic [2:0] guard_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [7:0] count_q;
  logic [1:0] run_q;
  logic       last_address;
  logic       two_ops;
  logic       step_address;
  logic       last_element;

  assign two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  assign step_address = !two_ops || phase_q;
  assign last_address = (count_q == 8'hFF);
  assign last_element = (element_q == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      guard_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      count_q <= '0;
      run_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (bist_go) begin
            state_q <= ENTER;
            guard_q <= '0;
          end
        end

        ENTER: begin
          guard_q <= guard_q + 3'd1;
          if (guard_q == 3'd6) begin
            state_q <= MARCH;
            element_q <= '0;
            phase_q <= 1'b0;
            count_q <= '0;
            run_q <= '0;
          end
        end

        MARCH: begin
          if (two_ops) begin
            phase_q <= ~phase_q;
          end
          if (step_address) begin
            count_q <= count_q + 8'd1;
          end
          if (step_address && last_address) begin
            element_q <= last_element ? 3'd0 : element_q + 3'd1;
            if (last_element) begin
              run_q <= run_q + 2'd1;
              if (run_q == 2'd3) begin
                state_q <= DRAIN;
                guard_q <= '0;
              end
            end
          end
        end

        DRAIN: begin
          guard_q <= guard_q + 3'd1;
          if (guard_q == 3'd6) begin
            state_q <= LEAVE;
            guard_q <= '0;
          end
        end

        LEAVE: begin
          guard_q <= guard_q + 3'd1;
          if (guard_q == 3'd2) begin
            state_q <= FINISH;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // operation of this cycle
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0.
  logic       op_read;
  logic       op_value;
  logic       going_down;
  logic [1:0] base_bg;
  logic       in_march;
  logic       enable_ports;

  assign in_march = (state_q == MARCH);
  assign op_read = (element_q == 3'd5) || (two_ops && !phase_q);
  assign going_down = (element_q >= 3'd3);
  assign base_bg = run_q[1] ? 2'b10 : 2'b00;
  assign enable_ports = (state_q == MARCH) || (state_q == DRAIN) || ((state_q == ENTER) && (guard_q >= 3'd3));

  always_comb begin
    case (element_q)
      3'd1: op_value = phase_q;
      3'd2: op_value = !phase_q;
      3'd3: op_value = phase_q;
      3'd4: op_value = !phase_q;
      default: op_value = 1'b0;
    endcase
  end

  // broadcast registers
  logic       bist_en_q;
  logic       bist_wr_port_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic [1:0] bist_bg_q;
  logic       bist_cmp_q;
  logic       bist_clr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_wr_port_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q <= '0;
      bist_cmp_q <= 1'b0;
      bist_clr_q <= 1'b0;
    end else begin
      bist_en_q <= enable_ports;
      bist_wr_port_q <= run_q[0];
      bist_men_q <= in_march;
      bist_wen_q <= in_march & !op_read;
      bist_ren_q <= in_march & op_read;
      bist_addr_q <= going_down ? ~count_q : count_q;
      bist_bg_q <= base_bg ^ {2{op_value}};
      bist_cmp_q <= in_march & op_read;
      bist_clr_q <= (state_q == IDLE) & bist_go;
    end
  end

  assign bist_en = bist_en_q;
  assign bist_wr_port = bist_wr_port_q;
  assign bist_men = bist_men_q;
  assign bist_wen = bist_wen_q;
  assign bist_ren = bist_ren_q;
  assign bist_addr = bist_addr_q;
  assign bist_bg = bist_bg_q;
  assign bist_cmp = bist_cmp_q;
  assign bist_clr = bist_clr_q;

  // results
  logic [MACROS-1:0] fail_q;
  logic              done_q;
  logic              done_level_q;
  logic              fail_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
      done_q <= 1'b0;
      done_level_q <= 1'b0;
      fail_level_q <= 1'b0;
    end else begin
      fail_q <= bist_fail;
      done_q <= (state_q == FINISH);
      if ((state_q == IDLE) && bist_go) begin
        done_level_q <= 1'b0;
        fail_level_q <= 1'b0;
      end else if (state_q == FINISH) begin
        done_level_q <= 1'b1;
        fail_level_q <= |fail_q;
      end
    end
  end

  assign bist_done = done_q;
  assign bist_fail_vec = 15'(fail_q);
  assign test_bist_done = done_level_q;
  assign test_bist_fail = fail_level_q;

endmodule
