// Lane against a p*v enable mutant

module lane_weighted_enable (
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

  swa_lane_mutant #(.V_LAG (10), .TAG_WIDTH (20), .WEIGHTED_ALWAYS (1'b1)) u_gate (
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

  // Every output in every cycle, the accumulators whenever they are valid
  always_comb begin
    res_valid_equal: assert (gold_res_valid == gate_res_valid);
    res_tag_equal: assert (gold_res_tag == gate_res_tag);
    res_sum_equal: assert (gold_res_sum == gate_res_sum);
    res_acc_equal: assert (!gold_res_valid || gold_res_acc == gate_res_acc);
`ifdef EVERY_CYCLE
    res_acc_always: assert (gold_res_acc == gate_res_acc);
`endif
  end

  // Lemmas: p*v agrees for an active key, the first key clears the
  // accumulators, and the first key of an open head is on its way or has
  // cleared them
`ifndef PORTS_ONLY
  logic [PV_STAGE:1] firsts;

  assign firsts = u_gold.stage_valid & u_gold.stage_first & ~u_gold.stage_mask;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      assert (!u_gold.stage_active[PV_STAGE] || u_gold.weighted[c] == u_gate.weighted[c]);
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

    for (int c = 0; c < 16; c++) begin
      assert (!cleared || u_gold.acc[c] == u_gate.acc[c]);
    end
    first_on_way: assert (!head_open || cleared || firsts != '0);
    for (int s = 1; s <= PV_STAGE; s++) begin
      assert (!(u_gold.stage_valid[s] && u_gold.stage_last[s]) || cleared || (firsts >> (s - 1)) != '0);
    end
  end
`endif

endmodule
