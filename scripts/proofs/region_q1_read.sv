// Sequencer and Q buffer 1 against a read-strobe mutant

`ifndef EUPORIE_SWA_PRODUCT_LANES
`define EUPORIE_SWA_PRODUCT_LANES 2
`endif

module region_q1_unit #(
  parameter bit MUTANT = 1'b0,
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              sort_done,
  input  logic [137:0]      sort_cfg,
  input  logic [31:0]       seq_a_rdata,
  input  logic              fill_done,
  input  logic [5:0]        member_slot,
  input  logic [3:0][255:0] q_rdata_other,
  input  logic              hold_empty,
  input  logic              load_we,
  input  logic [7:0]        load_waddr,
  input  logic [255:0]      load_wdata,
  output logic [216+LANES:0] ports
);

  logic [3:0][255:0] q_rdata;
  logic [255:0]      q1_rdata;
  logic              q1_ce;
  logic [7:0]        q1_addr;

  // Share buffer 1 between loader writes and Q reads as the top does
  assign q1_ce = load_we || ports[10 + 1];
  assign q1_addr = load_we ? load_waddr : ports[21:14];
  assign q_rdata = {q_rdata_other[3], q_rdata_other[2], q1_rdata, q_rdata_other[0]};

  if (MUTANT) begin : g_unit
    swa_sequencer_mutant #(.LANES (LANES)) u_sequencer (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .sort_done (sort_done), .sort_cfg (sort_cfg),
      .seq_a_re (ports[0]), .seq_a_addr (ports[8:1]), .seq_a_rdata (seq_a_rdata),
      .region_release (ports[9]),
      .q_read (ports[13:10]), .q_addr (ports[21:14]), .q_rdata (q_rdata),
      .fill_start (ports[22]), .fill_tile (ports[23]), .fill_head (ports[26:24]), .fill_count (ports[33:27]),
      .fill_done (fill_done), .member_slot (member_slot), .member_index (ports[41:34]),
      .key_valid (ports[42]), .key_first (ports[43]), .key_last (ports[44]), .key_mask (ports[45]),
      .key_scale (ports[61:46]), .key_tile (ports[62]), .key_slot (ports[68:63]),
      .q_load (ports[69 +: LANES]), .q_data (ports[69 + LANES +: 128]), .q_tag (ports[197 + LANES +: 20]),
      .hold_empty (hold_empty)
    );

    swa_sram_256x256_mutant #(
      .READ_ALWAYS (1'b1)
    ) u_q1 (
      .clk (clk), .scan_en (1'b0), .ce (q1_ce), .we (load_we), .addr (q1_addr), .wdata (load_wdata), .rdata (q1_rdata)
    );
  end else begin : g_unit
    swa_sequencer #(.LANES (LANES)) u_sequencer (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .sort_done (sort_done), .sort_cfg (sort_cfg),
      .seq_a_re (ports[0]), .seq_a_addr (ports[8:1]), .seq_a_rdata (seq_a_rdata),
      .region_release (ports[9]),
      .q_read (ports[13:10]), .q_addr (ports[21:14]), .q_rdata (q_rdata),
      .fill_start (ports[22]), .fill_tile (ports[23]), .fill_head (ports[26:24]), .fill_count (ports[33:27]),
      .fill_done (fill_done), .member_slot (member_slot), .member_index (ports[41:34]),
      .key_valid (ports[42]), .key_first (ports[43]), .key_last (ports[44]), .key_mask (ports[45]),
      .key_scale (ports[61:46]), .key_tile (ports[62]), .key_slot (ports[68:63]),
      .q_load (ports[69 +: LANES]), .q_data (ports[69 + LANES +: 128]), .q_tag (ports[197 + LANES +: 20]),
      .hold_empty (hold_empty)
    );

    swa_sram_256x256 u_q1 (
      .clk (clk), .scan_en (1'b0), .ce (q1_ce), .we (load_we), .addr (q1_addr), .wdata (load_wdata), .rdata (q1_rdata)
    );
  end

endmodule

module region_q1_read (
  input  logic              clk,
  input  logic              rst,
  input  logic              sort_done,
  input  logic [137:0]      sort_cfg,
  input  logic [31:0]       seq_a_rdata,
  input  logic              fill_done,
  input  logic [5:0]        member_slot,
  input  logic [3:0][255:0] q_rdata_other,
  input  logic              hold_empty,
  input  logic              load_we,
  input  logic [7:0]        load_waddr,
  input  logic [255:0]      load_wdata
);

  localparam int LANES = `EUPORIE_SWA_PRODUCT_LANES;

  logic [216+LANES:0] gold;
  logic [216+LANES:0] gate;

  region_q1_unit #(.MUTANT (1'b0), .LANES (LANES)) u_gold (.ports (gold), .*);
  region_q1_unit #(.MUTANT (1'b1), .LANES (LANES)) u_gate (.ports (gate), .*);

  // Take no loader write to a Q buffer in a cycle that reads it
  always_comb begin
    assume (!(load_we && gold[10 + 1]));
  end

  // Every sequencer output in every cycle
  always_comb begin
    ports: assert (gold == gate);
  end

  // Agree on the read data whenever the Q fetch selects it
  always_comb begin
    q1_selected: assert (!u_gold.g_unit.u_sequencer.q_select_4[1]
                         || u_gold.g_unit.u_q1.rdata_q == u_gate.g_unit.u_q1.rdata_q);
  end

endmodule
