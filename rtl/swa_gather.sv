// Key and value tiles

module swa_gather #(
  parameter int V_LAG = 10
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   fill_start,
  input  logic                   fill_tile,
  input  logic [2:0]             fill_head,
  input  logic [6:0]             fill_count,
  output logic                   fill_done,
  output logic [5:0]             member_slot,
  input  logic [7:0]             member_index,

  output logic [3:0]             kv_read,
  output logic [7:0]             kv_addr,
  input  logic [3:0][255:0]      k_rdata,
  input  logic [3:0][255:0]      v_rdata,

  input  logic                   seq_key_valid,
  input  logic                   seq_key_first,
  input  logic                   seq_key_last,
  input  logic                   seq_key_mask,
  input  logic [15:0]            seq_key_scale,
  input  logic                   seq_key_tile,
  input  logic [5:0]             seq_key_slot,

  output logic                   key_valid,
  output logic                   key_first,
  output logic                   key_last,
  output logic                   key_mask,
  output logic [15:0]            key_scale,
  output logic [127:0]           k_data,
  output logic [127:0]           v_data
);

  logic         fill_walk;
  logic         fill_tile_q;
  logic [2:0]   fill_head_q;
  logic [5:0]   fill_last_slot;
  logic         walk_last;

  logic         fill_valid_1;
  logic         fill_valid_2;
  logic         fill_valid_3;
  logic         fill_valid_4;
  logic         fill_valid_5;
  logic         fill_valid_6;
  logic         fill_last_1;
  logic         fill_last_2;
  logic         fill_last_3;
  logic         fill_last_4;
  logic         fill_last_5;
  logic         fill_last_6;
  logic [5:0]   fill_slot_1;
  logic [5:0]   fill_slot_2;
  logic [5:0]   fill_slot_3;
  logic [5:0]   fill_slot_4;
  logic [5:0]   fill_slot_5;
  logic [5:0]   fill_slot_6;

  logic [255:0] k_word;
  logic [255:0] v_word;
  logic [127:0] k_slice;
  logic [127:0] v_slice;
  logic         gather_clk;
  logic         transport_clk;
  logic [255:0] gather_entry_q;
  logic [255:0] tile_wdata_q;

  logic [1:0]   tile_write;
  logic [1:0]   tile_read;
  logic [1:0]   tile_ce;
  logic [5:0]   tile_addr [2];
  logic [255:0] tile_rdata [2];

  logic         key_valid_1;
  logic         key_first_1;
  logic         key_last_1;
  logic         key_mask_1;
  logic         key_tile_1;
  logic [15:0]  key_scale_1;
  logic         key_tile_2;
  logic [255:0] tile_entry;

  logic [V_LAG-2:0] line_valid;
  logic         line_clk;
  logic [127:0] v_line [1:V_LAG];

  // Walk member slots
  assign walk_last = (member_slot == fill_last_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_walk <= 1'b0;
      member_slot <= 6'd0;
      fill_last_slot <= 6'd0;
      fill_tile_q <= 1'b0;
      fill_head_q <= 3'd0;
    end else if (fill_start) begin
      fill_walk <= 1'b1;
      member_slot <= 6'd0;
      fill_last_slot <= 6'(fill_count - 7'd1);
      fill_tile_q <= fill_tile;
      fill_head_q <= fill_head;
    end else if (fill_walk) begin
      member_slot <= member_slot + 6'd1;
      if (walk_last) begin
        fill_walk <= 1'b0;
      end
    end
  end

  // Follow each slot to its tile write
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_1 <= 1'b0;
      fill_valid_2 <= 1'b0;
      fill_valid_3 <= 1'b0;
      fill_valid_4 <= 1'b0;
      fill_valid_5 <= 1'b0;
      fill_valid_6 <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_valid_1 <= fill_walk;
      fill_valid_2 <= fill_valid_1;
      fill_valid_3 <= fill_valid_2;
      fill_valid_4 <= fill_valid_3;
      fill_valid_5 <= fill_valid_4;
      fill_valid_6 <= fill_valid_5;
      fill_done <= fill_valid_6 && fill_last_6;
    end
  end

  always_ff @(posedge clk) begin
    fill_last_1 <= walk_last;
    fill_last_2 <= fill_last_1;
    fill_last_3 <= fill_last_2;
    fill_last_4 <= fill_last_3;
    fill_last_5 <= fill_last_4;
    fill_last_6 <= fill_last_5;
    fill_slot_1 <= member_slot;
    fill_slot_2 <= fill_slot_1;
    fill_slot_3 <= fill_slot_2;
    fill_slot_4 <= fill_slot_3;
    fill_slot_5 <= fill_slot_4;
    fill_slot_6 <= fill_slot_5;
  end

  // Read K and V of the member
  always_ff @(posedge clk) begin
    if (rst) begin
      kv_read <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        kv_read[m] <= fill_valid_1 && (fill_head_q[2:1] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid_1) begin
      kv_addr <= member_index;
    end
  end

  // Select the head slices
  always_comb begin
    k_word = 256'd0;
    v_word = 256'd0;
    for (int m = 0; m < 4; m++) begin
      if (fill_head_q[2:1] == 2'(m)) begin
        k_word = k_word | k_rdata[m];
        v_word = v_word | v_rdata[m];
      end
    end
    if (fill_head_q[0]) begin
      k_slice = k_word[255:128];
      v_slice = v_word[255:128];
    end else begin
      k_slice = k_word[127:0];
      v_slice = v_word[127:0];
    end
  end

  // Register the entry beside the region buffers
  swa_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (fill_valid_4 || rst),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_entry_q <= {v_slice, k_slice};
  end

  // Carry the entry to the tiles
  swa_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (fill_valid_5 || rst),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    tile_wdata_q <= gather_entry_q;
  end

  // Share tile ports between fill and keys
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tile_write[t] = fill_valid_6 && (fill_tile_q == t[0]);
      tile_read[t] = seq_key_valid && !seq_key_mask && (seq_key_tile == t[0]);
      tile_ce[t] = tile_write[t] || tile_read[t];
      if (tile_write[t]) begin
        tile_addr[t] = fill_slot_6;
      end else begin
        tile_addr[t] = seq_key_slot;
      end
    end
  end

  swa_sram_64x256 u_tile0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tile_ce[0]),
    .we      (tile_write[0]),
    .addr    (tile_addr[0]),
    .wdata   (tile_wdata_q),
    .rdata   (tile_rdata[0])
  );

  swa_sram_64x256 u_tile1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tile_ce[1]),
    .we      (tile_write[1]),
    .addr    (tile_addr[1]),
    .wdata   (tile_wdata_q),
    .rdata   (tile_rdata[1])
  );

  // Delay key controls to the tile data
  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid_1 <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      key_valid_1 <= seq_key_valid;
      key_valid <= key_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    key_first_1 <= seq_key_first;
    key_last_1 <= seq_key_last;
    key_mask_1 <= seq_key_mask;
    key_tile_1 <= seq_key_tile;
    key_scale_1 <= seq_key_scale;
    key_first <= key_first_1;
    key_last <= key_last_1;
    key_mask <= key_mask_1;
    key_tile_2 <= key_tile_1;
    key_scale <= key_scale_1;
  end

  // Select the tile read this cycle
  always_comb begin
    if (key_tile_2) begin
      tile_entry = tile_rdata[1];
    end else begin
      tile_entry = tile_rdata[0];
    end
  end

  // Each lane registers the key slice at its inputs, so the select feeds the lanes directly.
  assign k_data = tile_entry[127:0];

  // Delay values for the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[V_LAG-3:0], key_valid};
    end
  end

  swa_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (key_valid || (|line_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    v_line[1] <= tile_entry[255:128];
    for (int s = 2; s <= V_LAG; s++) begin
      v_line[s] <= v_line[s-1];
    end
  end

  assign v_data = v_line[V_LAG];

endmodule
