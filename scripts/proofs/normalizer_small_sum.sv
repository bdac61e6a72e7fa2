// Normalizer against a small-sum mutant

`ifndef EUPORIE_SWA_PRODUCT_LANES
`define EUPORIE_SWA_PRODUCT_LANES 2
`endif

module normalizer_small_sum #(
  parameter int LANES = `EUPORIE_SWA_PRODUCT_LANES
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    res_valid,
  input  logic [LANES-1:0][383:0] res_acc,
  input  logic [LANES-1:0][15:0]  res_sum,
  input  logic [LANES-1:0][19:0]  res_tag,
  input  logic                    wr_ready
);

  logic         gold_hold_empty;
  logic         gold_wr_valid;
  logic [127:0] gold_wr_data;
  logic [19:0]  gold_wr_tag;
  logic         gate_hold_empty;
  logic         gate_wr_valid;
  logic [127:0] gate_wr_data;
  logic [19:0]  gate_wr_tag;

  swa_normalizer #(.LANES (LANES)) u_gold (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .res_valid (res_valid), .res_acc (res_acc), .res_sum (res_sum), .res_tag (res_tag),
    .wr_ready (wr_ready),
    .hold_empty (gold_hold_empty), .wr_valid (gold_wr_valid), .wr_data (gold_wr_data),
    .wr_tag (gold_wr_tag)
  );

  swa_normalizer_mutant #(.LANES (LANES)) u_gate (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .res_valid (res_valid), .res_acc (res_acc), .res_sum (res_sum), .res_tag (res_tag),
    .wr_ready (wr_ready),
    .hold_empty (gate_hold_empty), .wr_valid (gate_wr_valid), .wr_data (gate_wr_data),
    .wr_tag (gate_wr_tag)
  );

  // Take the row sum of at least 128 that every query head ends with
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      assume (!res_valid || res_sum[l] >= 16'd128);
    end
  end

  // Every output in every cycle, and the slice whenever it is offered
  always_comb begin
    hold_empty_equal: assert (gold_hold_empty == gate_hold_empty);
    wr_valid_equal: assert (gold_wr_valid == gate_wr_valid);
    wr_tag_equal: assert (gold_wr_tag == gate_wr_tag);
    wr_data_equal: assert (!gold_wr_valid || gold_wr_data == gate_wr_data);
`ifdef EVERY_CYCLE
    wr_data_always: assert (gold_wr_data == gate_wr_data);
`endif
  end

  // Lemmas: a working or held result has a large sum, and valid stages agree
`ifndef PORTS_ONLY
  always_comb begin
    divide_in_work: assert ((u_gold.phase == 2'd0) || u_gold.computing);
    written_first: assert (!u_gold.computing || u_gold.pending == '0);
    for (int l = 0; l < LANES; l++) begin
      assert (!(u_gold.hold_full || u_gold.computing) || u_gold.hold_sum[l] >= 16'd128);
    end
    for (int i = 0; i < 4; i++) begin
      assert (!u_gold.operand_valid || u_gold.operand_reciprocal[i] == u_gate.operand_reciprocal[i]);
      for (int n = 0; n < 4; n++) begin
        assert (!u_gold.nibble_valid || u_gold.nibble_product[i][n] == u_gate.nibble_product[i][n]);
      end
      assert (!u_gold.partial_valid || (u_gold.partial_low[i] == u_gate.partial_low[i]
                                        && u_gold.partial_high[i] == u_gate.partial_high[i]));
      assert (!u_gold.product_valid || u_gold.product[i] == u_gate.product[i]);
    end
    slice_0_equal: assert (!u_gold.pending[0] || u_gold.g_slice[0].slice_data == u_gate.g_slice[0].slice_data);
  end

  if (LANES > 1) begin : g_lane_1
    always_comb begin
      slice_1_equal: assert (!u_gold.pending[1] || u_gold.g_slice[1].slice_data == u_gate.g_slice[1].slice_data);
    end
  end
`endif

endmodule
