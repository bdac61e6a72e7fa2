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

  localparam int PV_STAGE = 13;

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

  // Lemmas: every stage agrees for an active key, the first key of an open head
  // is on its way or has cleared the accumulators
`ifndef PORTS_ONLY
  logic [PV_STAGE:1] active;
  logic [PV_STAGE:1] firsts;

  assign active = u_gold.stage_active;
  assign firsts = u_gold.stage_valid & u_gold.stage_first & ~u_gold.stage_mask;

  always_comb begin
    key_equal: assert (!active[1] || u_gold.key == u_gate.key);
    for (int c = 0; c < 16; c++) begin
      assert (!active[2] || u_gold.product[c] == u_gate.product[c]);
      assert (!active[12] || (u_gold.weighted_low[c] == u_gate.weighted_low[c]
                              && u_gold.weighted_high[c] == u_gate.weighted_high[c]));
      assert (!active[13] || (u_gold.weighted[c] == u_gate.weighted[c]
                              && u_gold.low_select[c] == u_gate.low_select[c]
                              && u_gold.high_select[c] == u_gate.high_select[c]));
    end
    for (int g = 0; g < 4; g++) begin
      assert (!active[3] || u_gold.quad_sum[g] == u_gate.quad_sum[g]);
      assert (!active[5] || u_gold.scale_nibble_product[g] == u_gate.scale_nibble_product[g]);
    end
    dot_equal: assert (!active[4] || u_gold.dot == u_gate.dot);
    byte_equal: assert (!active[6] || (u_gold.scale_low_product == u_gate.scale_low_product
                                       && u_gold.scale_high_product == u_gate.scale_high_product));
    score_equal: assert (!active[7] || u_gold.score == u_gate.score);
    compare_equal: assert (!active[8] || (u_gold.offset == u_gate.offset
                                          && u_gold.offset_above == u_gate.offset_above
                                          && u_gold.table_value == u_gate.table_value));
    for (int s = 9; s <= PV_STAGE; s++) begin
      assert (!active[s] || u_gold.weight[s] == u_gate.weight[s]);
    end
    for (int s = 9; s < PV_STAGE; s++) begin
      assert (!active[s] || u_gold.rise[s] == u_gate.rise[s]);
    end
    for (int g = 0; g < 8; g++) begin
      assert (!active[11] || u_gold.weight_copy[g] == u_gate.weight_copy[g]);
    end
    sum_select_equal: assert (!active[13] || (u_gold.sum_low_select == u_gate.sum_low_select
                                              && u_gold.sum_high_select == u_gate.sum_high_select));

    cleared_equal: assert (!cleared || (u_gold.acc == u_gate.acc && u_gold.sum == u_gate.sum));
    first_on_way: assert (!head_open || cleared || |firsts);
    for (int s = 1; s <= PV_STAGE; s++) begin
      assert (!(u_gold.stage_valid[s] && u_gold.stage_last[s]) || cleared || (firsts >> (s - 1)) != '0);
    end
  end
`endif

endmodule
