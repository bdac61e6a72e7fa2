// Output buffer and row drain

module swa_outbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [19:0]  wr_tag,
  output logic         wr_ready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_index,
  output logic         region_finished
);

  localparam int FIFO_DEPTH = 4;

  logic         wr_region_last;
  logic         wr_group_last;
  logic         wr_pad;
  logic [2:0]   wr_head;
  logic [5:0]   wr_query;
  logic [7:0]   wr_index;
  logic         row_pending;
  logic         write_fire;
  logic         slice_write;

  logic         drain_active;
  logic [5:0]   drain_row;
  logic [2:0]   drain_beat;
  logic [5:0]   drain_last_row;
  logic         drain_region_last;
  logic         drain_on_last_row;
  logic         read_fire;

  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [1:0]   bank_ce;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];

  logic         index_clk;
  logic         index_enable;
  logic [7:0]   row_index [64];

  logic         read_valid_d1;
  logic         read_valid_d2;
  logic         read_bank_d1;
  logic         read_bank_d2;
  logic         read_end_d1;
  logic         read_end_d2;
  logic [7:0]   read_index_d1;
  logic [7:0]   read_index_d2;

  logic [136:0] fifo_in;
  logic [136:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]   fifo_write_ptr;
  logic [1:0]   fifo_read_ptr;
  logic [2:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;
  logic [2:0]   credit_count;

  logic         out_clk;
  logic         out_valid_q;
  logic         out_valid_was_q;
  logic         out_end_q;
  logic [127:0] out_data_q;
  logic [7:0]   out_index_q;

  // Split slice tag
  assign wr_region_last = wr_tag[19];
  assign wr_group_last = wr_tag[18];
  assign wr_pad = wr_tag[17];
  assign wr_head = wr_tag[16:14];
  assign wr_query = wr_tag[13:8];
  assign wr_index = wr_tag[7:0];

  // Check drain pointer
  assign row_pending = drain_active && (wr_query >= drain_row) && (wr_query <= drain_last_row);

  // A group's last slice starts its drain, so it waits until the previous drain is idle.
  assign wr_ready = wr_pad || (!row_pending && !(wr_group_last && drain_active));
  assign write_fire = wr_valid && wr_ready;
  assign slice_write = write_fire && !wr_pad;

  // Read when credit allows, after a write to the same bank
  assign read_fire = drain_active && (credit_count != 3'd0) && !(slice_write && (wr_query[0] == drain_row[0]));

  // Drive bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = slice_write && (wr_query[0] == b[0]);
      bank_read[b] = read_fire && (drain_row[0] == b[0]);
      bank_ce[b] = bank_write[b] || bank_read[b];
      if (bank_write[b]) begin
        bank_addr[b] = {wr_query[5:1], wr_head};
      end else begin
        bank_addr[b] = {drain_row[5:1], drain_beat};
      end
    end
  end

  swa_sram_256x128 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (wr_data),
    .rdata   (bank_rdata[0])
  );

  swa_sram_256x128 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (wr_data),
    .rdata   (bank_rdata[1])
  );

  // Keep arrival index of each row
  assign index_enable = (slice_write && (wr_head == 3'd0)) || rst;

  swa_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (slice_write && (wr_head == 3'd0)) begin
      row_index[wr_query] <= wr_index;
    end
  end

  // Walk rows and beats
  assign drain_on_last_row = (drain_row == drain_last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_row <= 6'd0;
      drain_beat <= 3'd0;
      drain_last_row <= 6'd0;
      drain_region_last <= 1'b0;
    end else if (slice_write && wr_group_last) begin
      drain_active <= 1'b1;
      drain_row <= 6'd0;
      drain_beat <= 3'd0;
      drain_last_row <= wr_query;
      drain_region_last <= wr_region_last;
    end else if (read_fire) begin
      drain_beat <= drain_beat + 3'd1;
      if (drain_beat == 3'd7) begin
        drain_row <= drain_row + 6'd1;
        if (drain_on_last_row) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
    end else begin
      read_valid_d1 <= read_fire;
      read_valid_d2 <= read_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_d1 <= drain_row[0];
    read_bank_d2 <= read_bank_d1;
    read_end_d1 <= drain_region_last && drain_on_last_row && (drain_beat == 3'd7);
    read_end_d2 <= read_end_d1;
    read_index_d1 <= row_index[drain_row];
    read_index_d2 <= read_index_d1;
  end

  // Count free places in the FIFO
  assign fifo_push = read_valid_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 3'(FIFO_DEPTH);
    end else begin
      credit_count <= credit_count - {2'd0, read_fire} + {2'd0, fifo_pop};
    end
  end

  // Queue read data
  always_comb begin
    if (read_bank_d2) begin
      fifo_in = {read_end_d2, read_index_d2, bank_rdata[1]};
    end else begin
      fifo_in = {read_end_d2, read_index_d2, bank_rdata[0]};
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic         entry_clk;
    logic [136:0] entry_q;

    swa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((fifo_push && (fifo_write_ptr == 2'(e))) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= fifo_in;
    end

    assign fifo_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // Load the output register only while out_valid is low. Its hold enable
  // then comes from out_valid_q, and out_ready reaches out_valid_q alone, at
  // the cost of one idle cycle after each beat.
  assign fifo_pop = !out_valid_q && (fifo_count != 3'd0);

  swa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fifo_pop || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_end_q, out_index_q, out_data_q} <= fifo_entry[fifo_read_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_valid_q) begin
      out_valid_q <= !out_ready;
    end else begin
      out_valid_q <= fifo_count != 3'd0;
    end
  end

  assign out_valid = out_valid_q && !rst;
  assign out_data = out_data_q;
  assign out_index = out_index_q;

  // Count the region's last beat. out_valid falls only when its beat is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_was_q <= 1'b0;
    end else begin
      out_valid_was_q <= out_valid_q;
    end
  end

  assign region_finished = out_valid_was_q && !out_valid_q && out_end_q;

endmodule
