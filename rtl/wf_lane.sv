// A lane holds one segment of every filter and history in its three banks. Each cycle the sequencer
// issues one tap to all lanes: the lane reads the coefficient and the history words, multiplies and
// accumulates, and in an adapting pass forms the update from its own copy of the pass's step term and
// writes the coefficient back eight cycles after the read. The pass tag travels with the tap, so the
// last taps of one pass are updated with their own term while the next pass is already reading.
module wf_lane
  import wf_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             test_se,

  input  logic             tap_valid,
  input  logic [2:0]       tap_pass,
  input  logic             tap_first,
  input  logic             tap_last,
  input  logic             tap_seg_last,
  input  logic [LANES-1:0] tap_en,
  input  logic             cap_ref,
  input  logic             cap_filt,
  input  logic             coef_rd_en,
  input  logic [7:0]       coef_rd_addr,
  input  logic             ref_rd_en,
  input  logic [7:0]       ref_rd_addr,
  input  logic             filt_rd_en,
  input  logic [7:0]       filt_rd_addr,

  input  logic             coef_wr_en,
  input  logic [7:0]       coef_wr_addr,
  input  logic [2:0]       coef_wr_pass,
  input  logic [1:0]       ref_wr_en,
  input  logic [7:0]       ref_wr_addr,
  input  logic [1:0]       filt_wr_en,
  input  logic [7:0]       filt_wr_addr,
  input  logic             clear,

  input  logic             me_load,
  input  logic [1:0]       me_sel,
  input  logic [15:0]      me_data,

  input  logic [15:0]      hand_in_ref,
  input  logic [15:0]      hand_in_filt,
  output logic [15:0]      hand_ref,
  output logic [15:0]      hand_filt,

  output logic [47:0]      acc,
  output logic             acc_valid,
  output logic [2:0]       acc_pass,
  output logic [31:0]      coef_rd_data,

  input  logic             bist_en,
  input  logic             bist_wr_port,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_bg,
  input  logic             bist_cmp,
  input  logic             bist_clr,
  output logic [2:0]       bist_fail
);

  // tap pipeline
  // cmd[k] holds the tap issued k cycles earlier.
  tap_cmd_t cmd [1:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 8; k++) begin
        cmd[k] <= '0;
      end
    end else begin
      cmd[1].valid    <= tap_valid;
      cmd[1].pass     <= tap_pass;
      cmd[1].first    <= tap_first;
      cmd[1].last     <= tap_last;
      cmd[1].seg_last <= tap_seg_last;
      cmd[1].enable   <= tap_en[LANE];
      cmd[1].cap_ref  <= cap_ref;
      cmd[1].cap_filt <= cap_filt;
      for (int k = 2; k <= 8; k++) begin
        cmd[k] <= cmd[k-1];
      end
    end
  end

  // Stage-4 selects are decoded from cmd[3] a cycle early, so the wide muxes in front of the update
  // multipliers see a register and not the pass decode.
  logic [1:0] me_slot_s4;
  logic       hist_exact_s4_sel;
  logic       hist_hand_s4_sel;
  logic       pass_a_s4;
  logic       fast_step_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_slot_s4 <= ME_C;
      hist_exact_s4_sel <= 1'b1;
      hist_hand_s4_sel <= 1'b0;
      pass_a_s4 <= 1'b0;
      fast_step_s5 <= 1'b0;
    end else begin
      me_slot_s4 <= pass_me_slot(cmd[3].pass);
      hist_exact_s4_sel <= !pass_next_tap(cmd[3].pass);
      hist_hand_s4_sel <= cmd[3].seg_last;
      pass_a_s4 <= cmd[3].pass == PASS_A;
      fast_step_s5 <= pass_fast_step(cmd[4].pass);
    end
  end

  logic [8:1] update_at;

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      update_at[k] = cmd[k].valid & pass_updates(cmd[k].pass);
    end
  end

  // banks
  logic [15:0] ref_rd_data;
  logic [15:0] filt_rd_data;
  logic [31:0] coef_wr_data;
  logic [31:0] coef_clear_word;
  logic [31:0] coef_update_word;
  logic        ref_wr_lane;
  logic        filt_wr_lane;

  assign coef_clear_word = {(coef_wr_addr[7:5] == COEF_B[7:5]) ? GAIN_FBC_START : GAIN_UNITY, 24'd0};
  assign coef_wr_data = clear ? coef_clear_word : coef_update_word;
  assign ref_wr_lane = (LANE == 0) ? ref_wr_en[0] : ref_wr_en[1];
  assign filt_wr_lane = (LANE == 0) ? filt_wr_en[0] : filt_wr_en[1];

  wf_sram_2p_256x32 u_coef_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rd_en        (coef_rd_en),
    .rd_addr      (coef_rd_addr),
    .rd_data      (coef_rd_data),
    .wr_en        (coef_wr_en),
    .wr_addr      (coef_wr_addr),
    .wr_data      (coef_wr_data),
    .bist_en      (bist_en),
    .bist_wr_port (bist_wr_port),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_cmp     (bist_cmp),
    .bist_clr     (bist_clr),
    .bist_fail    (bist_fail[0])
  );

  wf_sram_2p_256x16 u_ref_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rd_en        (ref_rd_en),
    .rd_addr      (ref_rd_addr),
    .rd_data      (ref_rd_data),
    .wr_en        (ref_wr_lane),
    .wr_addr      (ref_wr_addr),
    .wr_data      (clear ? 16'd0 : hand_in_ref),
    .bist_en      (bist_en),
    .bist_wr_port (bist_wr_port),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_cmp     (bist_cmp),
    .bist_clr     (bist_clr),
    .bist_fail    (bist_fail[1])
  );

  wf_sram_2p_256x16 u_filt_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rd_en        (filt_rd_en),
    .rd_addr      (filt_rd_addr),
    .rd_data      (filt_rd_data),
    .wr_en        (filt_wr_lane),
    .wr_addr      (filt_wr_addr),
    .wr_data      (clear ? 16'd0 : hand_in_filt),
    .bist_en      (bist_en),
    .bist_wr_port (bist_wr_port),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_cmp     (bist_cmp),
    .bist_clr     (bist_clr),
    .bist_fail    (bist_fail[2])
  );

  // clock gates
  logic mac_clk;
  logic update_clk;
  logic hand_ref_clk;
  logic hand_filt_clk;
  logic hand_v_clk;
  logic hand_c_clk;
  logic me_in_clk;
  logic [3:0] me_copy_clk;
  logic load_hand_v;
  logic load_hand_c;
  logic me_load_q;
  logic [1:0] me_sel_q;

  assign load_hand_v = cmd[4].cap_ref & (cmd[4].pass == PASS_A);
  assign load_hand_c = cmd[4].cap_filt & (cmd[4].pass == PASS_PC);

  wf_clock_gate u_mac_gate (
    .clk     (clk),
    .enable  (cmd[3].valid | cmd[4].valid | cmd[5].valid | cmd[6].valid),
    .test_se (test_se),
    .gclk    (mac_clk)
  );

  wf_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (|update_at[7:4]),
    .test_se (test_se),
    .gclk    (update_clk)
  );

  wf_clock_gate u_hand_ref_gate (
    .clk     (clk),
    .enable  (cmd[3].cap_ref | clear),
    .test_se (test_se),
    .gclk    (hand_ref_clk)
  );

  wf_clock_gate u_hand_filt_gate (
    .clk     (clk),
    .enable  (cmd[3].cap_filt | clear),
    .test_se (test_se),
    .gclk    (hand_filt_clk)
  );

  wf_clock_gate u_hand_v_gate (
    .clk     (clk),
    .enable  (load_hand_v | clear),
    .test_se (test_se),
    .gclk    (hand_v_clk)
  );

  wf_clock_gate u_hand_c_gate (
    .clk     (clk),
    .enable  (load_hand_c | clear),
    .test_se (test_se),
    .gclk    (hand_c_clk)
  );

  wf_clock_gate u_me_in_gate (
    .clk     (clk),
    .enable  (me_load),
    .test_se (test_se),
    .gclk    (me_in_clk)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : gen_me_gate
    wf_clock_gate u_me_gate (
      .clk     (clk),
      .enable  (me_load_q & (me_sel_q == slot[1:0])),
      .test_se (test_se),
      .gclk    (me_copy_clk[slot])
    );
  end

  // step-term copies
  logic [15:0] me_data_q;
  logic [15:0] me_c;
  logic [15:0] me_a;
  logic [15:0] me_b;
  logic [15:0] me_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_load_q <= 1'b0;
      me_sel_q <= '0;
    end else begin
      me_load_q <= me_load;
      me_sel_q <= me_sel;
    end
  end

  always_ff @(posedge me_in_clk) begin
    me_data_q <= me_data;
  end

  always_ff @(posedge me_copy_clk[ME_C]) begin
    me_c <= me_data_q;
  end

  always_ff @(posedge me_copy_clk[ME_A]) begin
    me_a <= me_data_q;
  end

  always_ff @(posedge me_copy_clk[ME_B]) begin
    me_b <= me_data_q;
  end

  always_ff @(posedge me_copy_clk[ME_P]) begin
    me_p <= me_data_q;
  end

  // handoff registers
  // hand_v and hand_c keep the oldest word of the last pass for the segment's last tap in the next
  // pass. They load from hand_ref and hand_filt one cycle after the capture, in the same edge that
  // passes their old value to the update, so that tap still pairs with the previous frame's word.
  logic [15:0] hand_v;
  logic [15:0] hand_c;

  always_ff @(posedge hand_ref_clk) begin
    hand_ref <= clear ? 16'd0 : ref_rd_data;
  end

  always_ff @(posedge hand_filt_clk) begin
    hand_filt <= clear ? 16'd0 : filt_rd_data;
  end

  always_ff @(posedge hand_v_clk) begin
    hand_v <= clear ? 16'd0 : hand_ref;
  end

  always_ff @(posedge hand_c_clk) begin
    hand_c <= clear ? 16'd0 : hand_filt;
  end

  // transport from the macro pins
  logic [31:0] word_s4;
  logic [15:0] hist_mac_s4;
  logic [15:0] hist_exact_s4;

  always_ff @(posedge mac_clk) begin
    word_s4 <= coef_rd_data;
    hist_mac_s4 <= pass_mac_filt(cmd[3].pass) ? filt_rd_data : ref_rd_data;
    hist_exact_s4 <= filt_rd_data;
  end

  // multiply and accumulate
  product_pair_t      mac_s5;
  logic signed [39:0] product_s6;
  logic signed [47:0] acc_q;
  logic               acc_valid_q;
  logic [2:0]         acc_pass_q;

  // The two carry-propagate additions are modules of their own (wf_add), which synthesis maps as carry trees.
  logic [39:0] product_total;
  logic [47:0] acc_total;

  wf_add #(.W(40)) u_product_add (
    .a(mac_s5.sum[39:0]),
    .b(mac_s5.carry[39:0]),
    .y(product_total)
  );

  wf_add #(.W(48)) u_acc_add (
    .a(cmd[6].first ? 48'd0 : acc_q),
    .b(cmd[6].enable ? 48'(product_s6) : 48'd0),
    .y(acc_total)
  );

  always_ff @(posedge mac_clk) begin
    mac_s5 <= product_pair(word_s4[23:0], hist_mac_s4);
    product_s6 <= $signed(product_total);
    if (cmd[6].valid) begin
      acc_q <= $signed(acc_total);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      acc_pass_q <= '0;
    end else begin
      acc_valid_q <= cmd[6].valid & cmd[6].last;
      acc_pass_q <= cmd[6].pass;
    end
  end

  assign acc = acc_q;
  assign acc_valid = acc_valid_q;
  assign acc_pass = acc_pass_q;

  // update history
  // Exact pairing takes the filtered bank word of the tap itself. Next-tap pairing (A, PC) takes the
  // word that the next tap of the segment has just read, and the segment's last tap takes the
  // handoff word kept from the previous pass.
  logic [15:0] me_pass;
  logic [15:0] next_word;
  logic [15:0] hand_word;
  logic [15:0] hist_update;

  always_comb begin
    case (me_slot_s4)
      ME_A:    me_pass = me_a;
      ME_B:    me_pass = me_b;
      ME_P:    me_pass = me_p;
      default: me_pass = me_c;
    endcase
  end

  assign next_word = pass_a_s4 ? ref_rd_data : filt_rd_data;
  assign hand_word = pass_a_s4 ? hand_v : hand_c;
  assign hist_update = hist_exact_s4_sel ? hist_exact_s4 : (hist_hand_s4_sel ? hand_word : next_word);

  // step term times gain
  logic signed [23:0] me_gain_s5;
  logic signed [15:0] hist_s5;
  logic [31:0]        word_s5;

  always_ff @(posedge update_clk) begin
    me_gain_s5 <= 24'($signed(me_pass) * $signed({1'b0, word_s4[31:24]}));
    hist_s5 <= hist_update;
    word_s5 <= word_s4;
  end

  // times history, plus the coefficient
  // w + ((p + 2^22) >>> 23) equals (w * 2^23 + p + 2^22) >>> 23, so the coefficient and the rounding
  // bit go in as a third row of the carry-save sum, and stage 7 needs one 48-bit addition.
  // The canceller and prefilter passes round at bit 15 instead. Their rows are built for that and then
  // moved up by 8 bits, so stage 7 still takes bits 47 to 23. The true sum fits in 40 bits, so the bits
  // shifted out of either row never matter modulo 2^48.
  product_pair_t      update_pair;
  logic [47:0]        coef_row;
  logic [47:0]        update_sum;
  logic [47:0]        update_carry;
  logic [47:0]        update_sum_s6;
  logic [47:0]        update_carry_s6;
  logic [31:0]        word_s6;

  assign update_pair = product_pair(me_gain_s5, hist_s5);
  assign coef_row = fast_step_s5 ? {{9{word_s5[23]}}, word_s5[23:0], 1'b1, 14'd0}
                                 : {word_s5[23], word_s5[23:0], 1'b1, 22'd0};
  assign update_sum = update_pair.sum ^ update_pair.carry ^ coef_row;
  assign update_carry = ((update_pair.sum & update_pair.carry) | (update_pair.sum & coef_row)
                        | (update_pair.carry & coef_row)) << 1;

  always_ff @(posedge update_clk) begin
    update_sum_s6 <= fast_step_s5 ? update_sum << 8 : update_sum;
    update_carry_s6 <= fast_step_s5 ? update_carry << 8 : update_carry;
    word_s6 <= word_s5;
  end

  // sum and saturation
  logic signed [47:0] update_total;
  logic signed [24:0] coef_wide;
  logic signed [23:0] coef_s7;
  logic [31:0]        word_s7;

  wf_add #(.W(48)) u_update_add (
    .a(update_sum_s6),
    .b(update_carry_s6),
    .y(update_total)
  );
  assign coef_wide = update_total[47:23];

  always_ff @(posedge update_clk) begin
    if (coef_wide > 25'sd8388607) begin
      coef_s7 <= 24'sh7fffff;
    end else if (coef_wide < -25'sd8388608) begin
      coef_s7 <= 24'sh800000;
    end else begin
      coef_s7 <= coef_wide[23:0];
    end
    word_s7 <= word_s6;
  end

  // canceller gain and write data
  logic [24:0] coef_magnitude;
  logic [10:0] gain_sum;
  logic [7:0]  gain_new;
  logic [31:0] word_s8;

  assign coef_magnitude = coef_s7[23] ? 25'(-$signed({coef_s7[23], coef_s7})) : {1'b0, coef_s7};
  assign gain_sum = 11'd32 + 11'(coef_magnitude[24:14]);
  assign gain_new = (cmd[7].pass != PASS_B) ? word_s7[31:24] : ((gain_sum > 11'd255) ? 8'd255 : gain_sum[7:0]);

  always_ff @(posedge update_clk) begin
    word_s8 <= cmd[7].enable ? {gain_new, coef_s7} : word_s7;
  end

  assign coef_update_word = word_s8;

  // write-back order
  // The write-back named by the sequencer must be the tap that read it, under its own pass.
  always_ff @(posedge clk) begin
    if (rst_n && coef_wr_en && !clear) begin
      assert (update_at[8] && cmd[8].pass == coef_wr_pass);
    end
  end

endmodule
