// Region loader

module swa_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_coord,
  input  logic [137:0] cfg_live,
  input  logic         region_release,
  output logic         region_started,
  output logic [11:0]  rb_we,
  output logic [7:0]   rb_waddr,
  output logic [255:0] rb_wdata,
  output logic         a_we,
  output logic [7:0]   a_waddr,
  output logic [31:0]  a_wdata,
  output logic         load_done,
  output logic [137:0] load_cfg,
  output logic [143:0] hist0
);

  localparam logic [4:0] LAST_BEAT = 5'd23;

  // Capture the stream at the pins
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [15:0]  in_coord_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data;
    in_coord_q <= in_coord[15:0];
  end

  // Port side, one cycle behind the pins
  logic         in_ready_q;
  logic         ready_was_q;
  logic         accept;
  logic         region_open_q;
  logic         region_start;
  logic         region_end;
  logic [4:0]   beat_q;
  logic [7:0]   voxel_q;
  logic         last_voxel_q;
  logic         final_beat_q;
  logic         final_beat_next;
  logic         region_started_q;
  logic         cfg_clk;
  logic [137:0] load_cfg_q;

  assign in_ready = in_ready_q && !rst;

  always_ff @(posedge clk) begin
    ready_was_q <= in_ready;
  end

  assign accept = in_valid_q && ready_was_q;
  assign region_start = accept && !region_open_q;
  assign region_end = accept && final_beat_q;

  // Mark the beat due next when it is the region's last
  always_comb begin
    final_beat_next = final_beat_q;
    if (region_end) begin
      final_beat_next = 1'b0;
    end else if (accept) begin
      final_beat_next = beat_q == LAST_BEAT - 5'd1 && last_voxel_q;
    end
  end

  // Close the port from the region's last beat until the release. A beat is
  // seen a cycle after it is taken, so while the last beat is due the port
  // closes on in_valid at the pin, in the cycle in which that beat transfers.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b1;
    end else if (region_end) begin
      in_ready_q <= 1'b0;
    end else if (region_release) begin
      in_ready_q <= 1'b1;
    end else if (in_ready_q) begin
      in_ready_q <= !(final_beat_next && in_valid);
    end
  end

  // Track region, voxel and beat
  always_ff @(posedge clk) begin
    if (rst) begin
      region_open_q <= 1'b0;
      beat_q <= '0;
      voxel_q <= '0;
      last_voxel_q <= 1'b0;
      final_beat_q <= 1'b0;
    end else begin
      final_beat_q <= final_beat_next;
      if (region_end) begin
        region_open_q <= 1'b0;
        beat_q <= '0;
        voxel_q <= '0;
        last_voxel_q <= 1'b0;
      end else if (accept) begin
        region_open_q <= 1'b1;
        if (beat_q == LAST_BEAT) begin
          beat_q <= '0;
          voxel_q <= voxel_q + 8'd1;
          last_voxel_q <= {1'b0, voxel_q} + 9'd2 == load_cfg_q[8:0];
        end else begin
          beat_q <= beat_q + 5'd1;
        end
        if (region_start) begin
          last_voxel_q <= cfg_live[8:0] == 9'd1;
        end
      end
    end
  end

  // Copy the configuration at the region start
  swa_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (region_start || rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    load_cfg_q <= cfg_live;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_started_q <= 1'b0;
    end else begin
      region_started_q <= region_start;
    end
  end

  assign region_started = region_started_q;
  assign load_cfg = load_cfg_q;

  // Form the key from x and y. The first voxel's axis is still being copied.
  logic        axis;
  logic [15:0] key;

  assign axis = region_start ? cfg_live[9] : load_cfg_q[9];
  assign key = axis ? {in_coord_q[15:8], in_coord_q[7:0]} : {in_coord_q[7:0], in_coord_q[15:8]};

  // Pair beats into region buffer words
  logic         pair_valid;
  logic         even_clk;
  logic         odd_clk;
  logic [127:0] even_q;
  logic [127:0] odd_q;
  logic [11:0]  rb_we_q;
  logic [7:0]   rb_waddr_q;
  logic         load_done_q;

  assign pair_valid = accept && beat_q[0];

  swa_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((accept && !beat_q[0]) || rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  swa_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (pair_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= in_data_q;
  end

  always_ff @(posedge odd_clk) begin
    odd_q <= in_data_q;
    rb_waddr_q <= voxel_q;
  end

  // Select the buffer from beat number / 2
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_we_q <= '0;
      load_done_q <= 1'b0;
    end else begin
      rb_we_q <= '0;
      if (pair_valid) begin
        rb_we_q[beat_q[4:1]] <= 1'b1;
      end
      load_done_q <= region_end;
    end
  end

  assign rb_we = rb_we_q;
  assign rb_waddr = rb_waddr_q;
  assign rb_wdata = {odd_q, even_q};
  assign load_done = load_done_q;

  // Write list A and count digit 0
  logic        entry_valid;
  logic        a_we_q;
  logic [7:0]  a_waddr_q;
  logic [23:0] a_wdata_q;
  logic        count_valid_q;
  logic        count_first_q;
  logic [15:0] digit_hot_q;
  logic [8:0]  hist_q [16];

  assign entry_valid = accept && beat_q == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_we_q <= 1'b0;
    end else begin
      a_we_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      a_waddr_q <= voxel_q;
      a_wdata_q <= {key, voxel_q};
    end
  end

  // Decode digit 0 ahead of the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
      count_first_q <= 1'b0;
      digit_hot_q <= '0;
    end else begin
      count_valid_q <= entry_valid;
      count_first_q <= entry_valid && region_start;
      digit_hot_q <= '0;
      if (entry_valid) begin
        digit_hot_q[key[3:0]] <= 1'b1;
      end
    end
  end

  // Restart the counts with the first voxel of a region
  for (genvar d = 0; d < 16; d++) begin : g_hist
    always_ff @(posedge clk) begin
      if (rst) begin
        hist_q[d] <= '0;
      end else if (count_first_q) begin
        hist_q[d] <= {8'd0, digit_hot_q[d]};
      end else if (count_valid_q) begin
        hist_q[d] <= hist_q[d] + {8'd0, digit_hot_q[d]};
      end
    end

    assign hist0[9 * d +: 9] = hist_q[d];
  end

  assign a_we = a_we_q;
  assign a_waddr = a_waddr_q;
  assign a_wdata = {8'd0, a_wdata_q};

endmodule
