// Sequencer against a fill_more mutant

`ifndef EUPORIE_SWA_PRODUCT_LANES
`define EUPORIE_SWA_PRODUCT_LANES 2
`endif

module sequencer_fill_more (
  input  logic               clk,
  input  logic               rst,
  input  logic               sort_done,
  input  logic [137:0]       sort_cfg,
  input  logic [31:0]        seq_a_rdata,
  input  logic               fill_done,
  input  logic [5:0]         member_slot,
  input  logic [3:0][255:0]  q_rdata,
  input  logic               hold_empty
);

  localparam int LANES = `EUPORIE_SWA_PRODUCT_LANES;
  localparam int Width = 1 + 8 + 1 + 4 + 8 + 1 + 1 + 3 + 7 + 8 + 4 + 16 + 1 + 6 + LANES + 128 + 20;

  logic [Width-1:0] gold;
  logic [Width-1:0] gate;

  swa_sequencer #(.LANES (LANES)) u_gold (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .sort_done (sort_done), .sort_cfg (sort_cfg),
    .seq_a_re (gold[0]), .seq_a_addr (gold[8:1]), .seq_a_rdata (seq_a_rdata),
    .region_release (gold[9]),
    .q_read (gold[13:10]), .q_addr (gold[21:14]), .q_rdata (q_rdata),
    .fill_start (gold[22]), .fill_tile (gold[23]), .fill_head (gold[26:24]), .fill_count (gold[33:27]),
    .fill_done (fill_done), .member_slot (member_slot), .member_index (gold[41:34]),
    .key_valid (gold[42]), .key_first (gold[43]), .key_last (gold[44]), .key_mask (gold[45]),
    .key_scale (gold[61:46]), .key_tile (gold[62]), .key_slot (gold[68:63]),
    .q_load (gold[69 +: LANES]), .q_data (gold[69 + LANES +: 128]), .q_tag (gold[197 + LANES +: 20]),
    .hold_empty (hold_empty)
  );

  swa_sequencer_mutant #(.LANES (LANES)) u_gate (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .sort_done (sort_done), .sort_cfg (sort_cfg),
    .seq_a_re (gate[0]), .seq_a_addr (gate[8:1]), .seq_a_rdata (seq_a_rdata),
    .region_release (gate[9]),
    .q_read (gate[13:10]), .q_addr (gate[21:14]), .q_rdata (q_rdata),
    .fill_start (gate[22]), .fill_tile (gate[23]), .fill_head (gate[26:24]), .fill_count (gate[33:27]),
    .fill_done (fill_done), .member_slot (member_slot), .member_index (gate[41:34]),
    .key_valid (gate[42]), .key_first (gate[43]), .key_last (gate[44]), .key_mask (gate[45]),
    .key_scale (gate[61:46]), .key_tile (gate[62]), .key_slot (gate[68:63]),
    .q_load (gate[69 +: LANES]), .q_data (gate[69 + LANES +: 128]), .q_tag (gate[197 + LANES +: 20]),
    .hold_empty (hold_empty)
  );

  // Every output in every cycle
  always_comb begin
    ports: assert (gold == gate);
  end

  // The mutant's fill_more is only ever set where the original's is
  always_comb begin
    fill_more_kept: assert (!u_gold.fill_more || u_gate.fill_more);
  end

endmodule
