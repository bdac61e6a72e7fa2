// Lane against a key-enable mutant

module lane_key_enable (
  input  logic         clk,
  input  logic         rst,
  input  logic         key_valid,
  input  logic         key_first,
  input  logic         key_last,
  input  logic         key_mask,
  input  logic [15:0]  key_scale,
  input  logic [127:0] k_data,
  input  logic [127:0] v_data,
  input  logic         q_load,
  input  logic [127:0] q_data,
  input  logic [19:0]  q_tag
);

  localparam int WEIGHT_STAGE = 10;
  localparam int SPLIT_STAGE = 12;
  localparam int CARRY_STAGE = 13;
  localparam int PV_STAGE = 14;

  logic         gold_res_valid;
  logic [383:0] gold_res_acc;
  logic [15:0]  gold_res_sum;
  logic [19:0]  gold_res_tag;
  logic         gate_res_valid;
  logic [383:0] gate_res_acc;
  logic [15:0]  gate_res_sum;
  logic [19:0]  gate_res_tag;

  swa_lane #(.V_LAG (10), .TAG_WIDTH (20)) u_gold (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .key_valid (key_valid), .key_first (key_first), .key_last (key_last), .key_mask (key_mask),
    .key_scale (key_scale), .k_data (k_data), .v_data (v_data),
    .q_load (q_load), .q_data (q_data), .q_tag (q_tag),
    .res_valid (gold_res_valid), .res_acc (gold_res_acc), .res_sum (gold_res_sum), .res_tag (gold_res_tag)
  );

  swa_lane_mutant #(.V_LAG (10), .TAG_WIDTH (20), .KEY_ALWAYS (1'b1)) u_gate (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .key_valid (key_valid), .key_first (key_first), .key_last (key_last), .key_mask (key_mask),
    .key_scale (key_scale), .k_data (k_data), .v_data (v_data),
    .q_load (q_load), .q_data (q_data), .q_tag (q_tag),
    .res_valid (gate_res_valid), .res_acc (gate_res_acc), .res_sum (gate_res_sum), .res_tag (gate_res_tag)
  );

  // Track the query head at the inputs and the first key at the accumulators
  logic head_open;
  logic cleared;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_open <= 1'b0;
      cleared <= 1'b0;
    end else begin
      if (key_valid && key_first) begin
        head_open <= 1'b1;
      end
      if (u_gold.stage_valid[PV_STAGE] && u_gold.stage_first[PV_STAGE] && !u_gold.stage_mask[PV_STAGE]) begin
        cleared <= 1'b1;
      end
    end
  end

  // Take heads as the sequencer sends them: an unmasked first key before the last
  always_comb begin
    assume (!(key_valid && key_first) || !key_mask);
    assume (!(key_valid && key_last) || head_open);
  end

  // Every output in every cycle, the results whenever they are valid
  always_comb begin
    res_valid_equal: assert (gold_res_valid == gate_res_valid);
    res_tag_equal: assert (gold_res_tag == gate_res_tag);
    result_equal: assert (!gold_res_valid || (gold_res_acc == gate_res_acc && gold_res_sum == gate_res_sum));
`ifdef EVERY_CYCLE
    result_always: assert (gold_res_acc == gate_res_acc && gold_res_sum == gate_res_sum);
`endif
  end

  // Lemmas: every stage agrees for an active key, the first key clears the
  // accumulators, and the first key of an open head is on its way or has
  // cleared them
`ifndef PORTS_ONLY
  logic [PV_STAGE:1] active;
  logic [PV_STAGE:1] firsts;

  assign active = u_gold.stage_active;
  assign firsts = u_gold.stage_valid & u_gold.stage_first & ~u_gold.stage_mask;

  always_comb begin
    key_equal: assert (!active[1] || u_gold.key == u_gate.key);
    for (int c = 0; c < 16; c++) begin
      assert (!active[2] || (u_gold.half_low[c] == u_gate.half_low[c]
                             && u_gold.half_high[c] == u_gate.half_high[c]));
    end
    for (int g = 0; g < 4; g++) begin
      assert (!active[3] || (u_gold.quad_low[g] == u_gate.quad_low[g]
                             && u_gold.quad_high[g] == u_gate.quad_high[g]));
    end
    part_equal: assert (!active[4] || (u_gold.part_low == u_gate.part_low && u_gold.part_high == u_gate.part_high
                                       && u_gold.part_rest == u_gate.part_rest));
    for (int n = 0; n < 4; n++) begin
      assert (!active[5] || u_gold.dot[n] == u_gate.dot[n]);
      assert (!active[6] || u_gold.scale_nibble_product[n] == u_gate.scale_nibble_product[n]);
    end
    byte_equal: assert (!active[7] || (u_gold.scale_low_product == u_gate.scale_low_product
                                       && u_gold.scale_high_product == u_gate.scale_high_product));
    score_equal: assert (!active[8] || u_gold.score == u_gate.score);
    compare_equal: assert (!active[9] || (u_gold.offset == u_gate.offset
                                          && u_gold.offset_above == u_gate.offset_above
                                          && u_gold.table_value == u_gate.table_value));
    for (int s = WEIGHT_STAGE; s <= PV_STAGE; s++) begin
      assert (!active[s] || u_gold.weight[s] == u_gate.weight[s]);
    end
    for (int s = WEIGHT_STAGE; s <= SPLIT_STAGE; s++) begin
      assert (!active[s] || u_gold.rise[s] == u_gate.rise[s]);
    end
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 4; j++) begin
        assert (!active[11] || u_gold.digit_select[g][j] == u_gate.digit_select[g][j]);
      end
    end
    for (int c = 0; c < 16; c++) begin
      assert (!active[12] || (u_gold.weighted_low[c] == u_gate.weighted_low[c]
                              && u_gold.weighted_high[c] == u_gate.weighted_high[c]));
      assert (!active[13] || (u_gold.weighted_upper[c] == u_gate.weighted_upper[c]
                              && u_gold.weighted_lower[c] == u_gate.weighted_lower[c]));
      assert (!active[14] || u_gold.weighted[c] == u_gate.weighted[c]);
    end
    shift_equal: assert (!active[13] || (u_gold.shift_coarse == u_gate.shift_coarse
                                         && u_gold.shift_fine == u_gate.shift_fine));
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 3; s++) begin
        assert (!active[14] || u_gold.coarse_select[c][s] == u_gate.coarse_select[c][s]);
      end
      for (int h = 0; h < 2; h++) begin
        assert (!active[14] || u_gold.fine_select[c][h] == u_gate.fine_select[c][h]);
      end
    end
    for (int s = 0; s < 2; s++) begin
      assert (!active[14] || (u_gold.sum_coarse_select[s] == u_gate.sum_coarse_select[s]
                              && u_gold.sum_fine_select[s] == u_gate.sum_fine_select[s]));
    end

    for (int s = 1; s <= PV_STAGE; s++) begin
      assert (!(u_gold.stage_valid[s] && u_gold.stage_first[s]) || !u_gold.stage_mask[s]);
    end
    for (int s = WEIGHT_STAGE; s <= SPLIT_STAGE; s++) begin
      assert (!u_gold.stage_first[s] || u_gold.rise[s] == 5'd31);
    end
    first_no_shift: assert (!u_gold.stage_first[CARRY_STAGE] || u_gold.shift_coarse == 3'd0);
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 3; s++) begin
        assert (!u_gold.stage_first[PV_STAGE] || u_gold.coarse_select[c][s] == 3'd0);
      end
    end
    for (int s = 0; s < 2; s++) begin
      assert (!u_gold.stage_first[PV_STAGE] || u_gold.sum_coarse_select[s] == 2'd0);
    end

    for (int c = 0; c < 16; c++) begin
      assert (!cleared || u_gold.acc[c] == u_gate.acc[c]);
    end
    sum_cleared: assert (!cleared || u_gold.sum == u_gate.sum);
    first_on_way: assert (!head_open || cleared || firsts != '0);
    for (int s = 1; s <= PV_STAGE; s++) begin
      assert (!(u_gold.stage_valid[s] && u_gold.stage_last[s]) || cleared || (firsts >> (s - 1)) != '0);
    end
  end
`endif

endmodule
