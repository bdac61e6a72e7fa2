// Fill loop invariant that makes the cleared fill_more redundant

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

  logic         seq_a_re;
  logic [7:0]   seq_a_addr;
  logic         region_release;
  logic [3:0]   q_read;
  logic [7:0]   q_addr;
  logic         fill_start;
  logic         fill_tile;
  logic [2:0]   fill_head;
  logic [6:0]   fill_count;
  logic [7:0]   member_index;
  logic         key_valid;
  logic         key_first;
  logic         key_last;
  logic         key_mask;
  logic [15:0]  key_scale;
  logic         key_tile;
  logic [5:0]   key_slot;
  logic [1:0]   q_load;
  logic [127:0] q_data;
  logic [19:0]  q_tag;

  swa_sequencer u_dut (
    .scan_en (1'b0),
    .*
  );

endmodule

// A cleared fill_more only ever masks a fill that the group count already stops
module fill_more_check (
  input logic       fill_more,
  input logic       region_active,
  input logic [2:0] fill_group,
  input logic [2:0] loaded_groups,
  input logic [2:0] load_group,
  input logic [1:0] last_group,
  input logic       load_active,
  input logic       load_valid_1,
  input logic       load_valid_2
);

  always_comb begin
    assert (fill_more || !region_active || fill_group >= loaded_groups);

    // Lemmas: loads stay within the region's groups and ahead of the fills
    assert (loaded_groups <= load_group);
    assert (load_group <= {1'b0, last_group} + 3'd1);
    assert (fill_group <= loaded_groups);
    assert (fill_more || !region_active || fill_group == {1'b0, last_group} + 3'd1);
    assert (region_active || !(load_active || load_valid_1 || load_valid_2));
  end

endmodule

bind swa_sequencer fill_more_check u_fill_more_check (.*);
