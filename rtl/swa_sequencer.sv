// Group, head and query schedule

module swa_sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 sort_done,
  // Only the size and scales of the configuration and the arrival index of a list entry are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [137:0]         sort_cfg,
  output logic                 seq_a_re,
  output logic [7:0]           seq_a_addr,
  input  logic [31:0]          seq_a_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 region_release,

  output logic [3:0]           q_read,
  output logic [7:0]           q_addr,
  input  logic [3:0][255:0]    q_rdata,

  output logic                 fill_start,
  output logic                 fill_tile,
  output logic [2:0]           fill_head,
  output logic [6:0]           fill_count,
  input  logic                 fill_done,
  input  logic [5:0]           member_slot,
  output logic [7:0]           member_index,

  output logic                 key_valid,
  output logic                 key_first,
  output logic                 key_last,
  output logic                 key_mask,
  output logic [15:0]          key_scale,
  output logic                 key_tile,
  output logic [5:0]           key_slot,

  output logic [LANES-1:0]     q_load,
  output logic [127:0]         q_data,
  output logic [19:0]          q_tag,
  input  logic                 hold_empty
);

  localparam logic [5:0] FULL_PAIRS_M1 = 6'(64 / LANES - 1);

  logic         region_active;
  logic         start_pending;
  logic         region_begin;
  logic [7:0]   size_m1;
  logic         first_is_last;
  logic [1:0]   last_group;
  logic [5:0]   last_count_m1;
  logic [5:0]   last_pairs_m1;

  logic         load_go;
  logic         load_active;
  logic [2:0]   load_group;
  logic [5:0]   load_slot;
  logic [5:0]   load_count_m1;
  logic         load_read;
  logic         load_valid_1;
  logic         load_valid_2;
  logic         load_read_1;
  logic         load_read_2;
  logic         load_bank_1;
  logic         load_bank_2;
  logic         load_last_1;
  logic         load_last_2;
  logic [2:0]   loaded_groups;
  logic [7:0]   shift_value;
  logic [511:0] member_bank [2];

  logic         fill_go;
  logic         fill_busy;
  logic         fill_more;
  logic [2:0]   fill_group;
  logic [2:0]   fill_head_next;
  logic         fill_bank;
  logic         fill_group_last;
  logic [1:0]   tile_ready;

  logic [1:0]   next_group;
  logic [2:0]   next_head;
  logic [5:0]   next_pair;
  logic         next_valid;
  logic [5:0]   next_count_m1;
  logic [5:0]   next_pairs_m1;
  logic         pair_end;
  logic         head_end;
  logic         group_end;
  logic         following_last;
  logic         hold_empty_q;
  logic         q_loaded;
  logic         start_ok;
  logic         start;
  logic [5:0]   cur_count_m1;
  logic         cur_last_pair;
  logic         cur_final;
  logic [1:0]   compute_group;

  logic         fetch_pending;
  logic         fetch_go;
  logic         fetch_active;
  logic [0:0]   fetch_lane;
  logic [5:0]   fetch_slot;
  logic         fetch_pad;
  logic         fetch_group_last;
  logic         fetch_1;
  logic         fetch_2;
  logic         fetch_3;
  logic         fetch_4;
  logic [0:0]   fetch_lane_1;
  logic [0:0]   fetch_lane_2;
  logic [0:0]   fetch_lane_3;
  logic [0:0]   fetch_lane_4;
  logic         fetch_pad_1;
  logic [11:0]  fetch_tag_1;
  logic [19:0]  fetch_tag_2;
  logic [19:0]  fetch_tag_3;
  logic [19:0]  fetch_tag_4;
  logic [7:0]   fetch_index_1;
  logic [3:0]   q_select_3;
  logic [3:0]   q_select_4;
  logic [255:0] q_word;
  logic [127:0] q_slice;
  logic         q_data_clk;

  // Take region limits from the sorted configuration
  assign region_begin = start_pending && !region_active;
  assign size_m1 = 8'(sort_cfg[8:0] - 9'd1);
  assign first_is_last = (size_m1[7:6] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (sort_done) begin
      start_pending <= 1'b1;
    end else if (region_begin) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= 2'd0;
      last_count_m1 <= 6'd0;
      last_pairs_m1 <= 6'd0;
    end else if (region_begin) begin
      last_group <= size_m1[7:6];
      last_count_m1 <= size_m1[5:0];
      last_pairs_m1 <= size_m1[5:0] / 6'(LANES);
    end
  end

  // Load member indices of a group
  assign load_go = region_active && !load_active && (load_group <= {1'b0, last_group})
                   && ((load_group[2:1] == 2'd0) || ({1'b0, compute_group} >= load_group - 3'd1));
  assign seq_a_re = load_active && load_read;
  assign seq_a_addr = {load_group[1:0], load_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_group <= 3'd0;
      load_slot <= 6'd0;
      load_count_m1 <= 6'd0;
      load_read <= 1'b0;
    end else if (region_begin) begin
      load_group <= 3'd0;
    end else if (load_go) begin
      load_active <= 1'b1;
      load_slot <= 6'd0;
      load_read <= 1'b1;
      if (load_group[1:0] == last_group) begin
        load_count_m1 <= last_count_m1;
      end else begin
        load_count_m1 <= 6'd63;
      end
    end else if (load_active) begin
      load_slot <= load_slot + 6'd1;
      if (load_slot == load_count_m1) begin
        load_read <= 1'b0;
      end
      if (load_slot == 6'd63) begin
        load_active <= 1'b0;
        load_group <= load_group + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_1 <= 1'b0;
      load_valid_2 <= 1'b0;
      loaded_groups <= 3'd0;
    end else begin
      load_valid_1 <= load_active;
      load_valid_2 <= load_valid_1;
      if (region_begin) begin
        loaded_groups <= 3'd0;
      end else if (load_valid_2 && load_last_2) begin
        loaded_groups <= loaded_groups + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_read_1 <= load_read;
    load_read_2 <= load_read_1;
    load_bank_1 <= load_group[0];
    load_bank_2 <= load_bank_1;
    load_last_1 <= (load_slot == 6'd63);
    load_last_2 <= load_last_1;
  end

  // Shift indices into the group's bank
  always_comb begin
    if (load_read_2) begin
      shift_value = seq_a_rdata[7:0];
    end else begin
      shift_value = 8'd0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         bank_clk;
    logic [511:0] bank_q;

    swa_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((load_valid_2 && (load_bank_2 == 1'(b))) || rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= {shift_value, bank_q[511:8]};
    end

    assign member_bank[b] = bank_q;
  end

  // Look up members for the gather
  always_ff @(posedge clk) begin
    member_index <= member_bank[fill_bank][8*member_slot +: 8];
  end

  // Fill tiles head by head
  assign fill_go = region_active && fill_more && !fill_busy && !tile_ready[fill_head_next[0]]
                   && (fill_group < loaded_groups);
  assign fill_group_last = (fill_group[1:0] == last_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_start <= 1'b0;
      fill_busy <= 1'b0;
      fill_more <= 1'b0;
      fill_group <= 3'd0;
      fill_head_next <= 3'd0;
      fill_bank <= 1'b0;
      fill_tile <= 1'b0;
      fill_head <= 3'd0;
      fill_count <= 7'd0;
    end else begin
      fill_start <= fill_go;
      if (region_begin) begin
        fill_more <= 1'b1;
        fill_group <= 3'd0;
        fill_head_next <= 3'd0;
      end else if (fill_go) begin
        fill_busy <= 1'b1;
        fill_bank <= fill_group[0];
        fill_tile <= fill_head_next[0];
        fill_head <= fill_head_next;
        if (fill_group_last) begin
          fill_count <= {1'b0, last_count_m1} + 7'd1;
        end else begin
          fill_count <= 7'd64;
        end
        fill_head_next <= fill_head_next + 3'd1;
        if (fill_head_next == 3'd7) begin
          fill_group <= fill_group + 3'd1;
          if (fill_group_last) begin
            fill_more <= 1'b0;
          end
        end
      end else if (fill_done) begin
        fill_busy <= 1'b0;
      end
    end
  end

  // Mark tiles filled and released
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ready <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (fill_done && (fill_tile == t[0])) begin
          tile_ready[t] <= 1'b1;
        end else if (key_valid && key_last && cur_last_pair && (key_tile == t[0])) begin
          tile_ready[t] <= 1'b0;
        end
      end
    end
  end

  // Step the next query head
  assign pair_end = (next_pair == next_pairs_m1);
  assign head_end = (next_head == 3'd7);
  assign group_end = (next_group == last_group);
  assign following_last = (next_group + 2'd1 == last_group);
  assign start_ok = region_active && next_valid && q_loaded && tile_ready[next_head[0]] && hold_empty_q;
  assign start = start_ok && (!key_valid || key_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_empty_q <= 1'b0;
    end else begin
      hold_empty_q <= hold_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_group <= 2'd0;
      next_head <= 3'd0;
      next_pair <= 6'd0;
      next_count_m1 <= 6'd0;
      next_pairs_m1 <= 6'd0;
    end else if (region_begin) begin
      next_valid <= 1'b1;
      next_group <= 2'd0;
      next_head <= 3'd0;
      next_pair <= 6'd0;
      if (first_is_last) begin
        next_count_m1 <= size_m1[5:0];
        next_pairs_m1 <= size_m1[5:0] / 6'(LANES);
      end else begin
        next_count_m1 <= 6'd63;
        next_pairs_m1 <= FULL_PAIRS_M1;
      end
    end else if (start) begin
      if (!pair_end) begin
        next_pair <= next_pair + 6'd1;
      end else if (!head_end) begin
        next_pair <= 6'd0;
        next_head <= next_head + 3'd1;
      end else if (!group_end) begin
        next_pair <= 6'd0;
        next_head <= 3'd0;
        next_group <= next_group + 2'd1;
        if (following_last) begin
          next_count_m1 <= last_count_m1;
          next_pairs_m1 <= last_pairs_m1;
        end else begin
          next_count_m1 <= 6'd63;
          next_pairs_m1 <= FULL_PAIRS_M1;
        end
      end else begin
        next_valid <= 1'b0;
      end
    end
  end

  // Run the keys of a query head
  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      key_first <= 1'b0;
      key_last <= 1'b0;
      key_mask <= 1'b0;
      key_slot <= 6'd0;
      key_tile <= 1'b0;
      cur_count_m1 <= 6'd0;
      cur_last_pair <= 1'b0;
      cur_final <= 1'b0;
      compute_group <= 2'd0;
      region_release <= 1'b0;
    end else begin
      region_release <= start && pair_end && head_end && group_end;
      if (region_begin) begin
        compute_group <= 2'd0;
      end
      if (start) begin
        key_valid <= 1'b1;
        key_first <= 1'b1;
        key_last <= 1'b0;
        key_mask <= 1'b0;
        key_slot <= 6'd0;
        key_tile <= next_head[0];
        cur_count_m1 <= next_count_m1;
        cur_last_pair <= pair_end;
        cur_final <= pair_end && head_end && group_end;
        compute_group <= next_group;
      end else if (key_valid) begin
        key_first <= 1'b0;
        key_last <= (key_slot == 6'd62);
        key_mask <= (key_slot >= cur_count_m1);
        key_slot <= key_slot + 6'd1;
        if (key_last) begin
          key_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      key_scale <= sort_cfg[10 + 16 * next_head +: 16];
    end
  end

  // Hold the region until its last key
  always_ff @(posedge clk) begin
    if (rst) begin
      region_active <= 1'b0;
    end else if (region_begin) begin
      region_active <= 1'b1;
    end else if (key_valid && key_last && cur_final && !start) begin
      region_active <= 1'b0;
    end
  end

  // Fetch the next query of each lane
  assign fetch_go = fetch_pending && !fetch_active && ({1'b0, next_group} < loaded_groups);
  assign fetch_slot = 6'(next_pair * 6'(LANES) + {5'd0, fetch_lane});
  assign fetch_pad = (fetch_slot > next_count_m1);
  assign fetch_group_last = head_end && (fetch_slot == next_count_m1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      fetch_active <= 1'b0;
      fetch_lane <= 1'b0;
      q_loaded <= 1'b0;
    end else begin
      if (region_begin) begin
        fetch_pending <= 1'b1;
      end else if (start) begin
        fetch_pending <= !(pair_end && head_end && group_end);
      end else if (fetch_go) begin
        fetch_pending <= 1'b0;
      end
      if (fetch_go) begin
        fetch_active <= 1'b1;
        fetch_lane <= 1'b0;
      end else if (fetch_active) begin
        fetch_lane <= fetch_lane + 1'b1;
        if (fetch_lane == 1'(LANES - 1)) begin
          fetch_active <= 1'b0;
        end
      end
      if (region_begin || start) begin
        q_loaded <= 1'b0;
      end else if (fetch_4 && (fetch_lane_4 == 1'(LANES - 1))) begin
        q_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      fetch_3 <= 1'b0;
      fetch_4 <= 1'b0;
      q_read <= 4'd0;
      q_load <= '0;
    end else begin
      fetch_1 <= fetch_active;
      fetch_2 <= fetch_1;
      fetch_3 <= fetch_2;
      fetch_4 <= fetch_3;
      for (int m = 0; m < 4; m++) begin
        q_read[m] <= fetch_1 && !fetch_pad_1 && (next_head[2:1] == 2'(m));
      end
      for (int l = 0; l < LANES; l++) begin
        q_load[l] <= fetch_4 && (fetch_lane_4 == 1'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_lane_1 <= fetch_lane;
    fetch_lane_2 <= fetch_lane_1;
    fetch_lane_3 <= fetch_lane_2;
    fetch_lane_4 <= fetch_lane_3;
    fetch_pad_1 <= fetch_pad;
    fetch_index_1 <= member_bank[next_group[0]][8*fetch_slot +: 8];
    fetch_tag_1 <= {fetch_group_last && group_end, fetch_group_last, fetch_pad, next_head, fetch_slot};
    fetch_tag_2 <= {fetch_tag_1, fetch_index_1};
    fetch_tag_3 <= fetch_tag_2;
    fetch_tag_4 <= fetch_tag_3;
    q_addr <= fetch_index_1;
    for (int m = 0; m < 4; m++) begin
      q_select_3[m] <= fetch_2 && !fetch_tag_2[17] && (next_head[2:1] == 2'(m));
    end
    q_select_4 <= q_select_3;
  end

  // Select the Q slice of the head
  always_comb begin
    q_word = 256'd0;
    for (int m = 0; m < 4; m++) begin
      if (q_select_4[m]) begin
        q_word = q_word | q_rdata[m];
      end
    end
    if (next_head[0]) begin
      q_slice = q_word[255:128];
    end else begin
      q_slice = q_word[127:0];
    end
  end

  // Register the query ahead of the lanes
  swa_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (fetch_4 || rst),
    .test_enable (scan_en),
    .gated_clk   (q_data_clk)
  );

  always_ff @(posedge q_data_clk) begin
    q_data <= q_slice;
    q_tag <= fetch_tag_4;
  end

endmodule
