// Control port and registers

module swa_csr #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  input  logic         region_started,
  input  logic         region_finished,
  output logic         rst,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic [137:0] cfg_live
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4100 + LANES;
  localparam logic [8:0] SIZE_RESET = 9'd256;
  localparam logic [15:0] SCALE_RESET = 16'h5C55;

  // Resets

  logic ctl_rst;
  logic core_reset_clk;
  logic core_reset_n_ctl;
  logic block_n_clk;
  logic rst_q;
  logic core_reset_seen_ctl;
  logic ack_block;

  // Synchronize each reset in its own domain
  swa_reset_sync u_ctl_reset_sync (
    .clk        (ctl_clk),
    .reset_n_in (ctl_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ctl_rst)
  );

  swa_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_clk)
  );

  // Bring the core reset into ctl_clk to block acknowledges
  swa_sync #(
    .WIDTH (1)
  ) u_core_reset_ctl_sync (
    .clk (ctl_clk),
    .d   (rst_n),
    .q   (core_reset_n_ctl)
  );

  // Return the block to clk
  swa_sync #(
    .WIDTH (1)
  ) u_block_sync (
    .clk (clk),
    .d   (core_reset_n_ctl),
    .q   (block_n_clk)
  );

  // Assert the core reset only once the block is in place
  always_ff @(posedge clk) begin
    rst_q <= test_mode ? core_reset_clk : core_reset_clk && !block_n_clk;
  end

  assign rst = rst_q;

  // Hold the block until the core is seen out of reset
  swa_sync #(
    .WIDTH (1)
  ) u_core_reset_seen_sync (
    .clk (ctl_clk),
    .d   (rst_q),
    .q   (core_reset_seen_ctl)
  );

  assign ack_block = !core_reset_n_ctl || core_reset_seen_ctl;

  // Control front end (ctl_clk)

  logic        fe_req_q;
  logic        csr_ack_q;
  logic        ack_seen_ctl;
  logic        forward;
  logic        complete;
  logic        req_we_q;
  logic [11:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        rdata_clk;
  logic [31:0] csr_rdata_q;
  logic [31:0] core_rdata_q;
  logic        core_ack_q;

  swa_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ctl_clk),
    .d   (core_ack_q),
    .q   (ack_seen_ctl)
  );

  // Forward only after the core has dropped its last acknowledge
  assign forward = csr_req && !fe_req_q && !csr_ack_q && !ack_seen_ctl && !ack_block && !ctl_rst;
  assign complete = fe_req_q && ack_seen_ctl && !ack_block;

  // Run the four-phase sequence
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      fe_req_q <= 1'b0;
      csr_ack_q <= 1'b0;
    end else if (fe_req_q) begin
      // A core reset withdraws the request, which is forwarded again after it
      if (ack_block) begin
        fe_req_q <= 1'b0;
      end else if (ack_seen_ctl) begin
        fe_req_q <= 1'b0;
        csr_ack_q <= 1'b1;
      end
    end else if (csr_ack_q) begin
      if (!csr_req) begin
        csr_ack_q <= 1'b0;
      end
    end else if (forward) begin
      fe_req_q <= 1'b1;
    end
  end

  // Hold the request for the core. A plain enable is used, not a clock gate,
  // because these flops must keep their value through a control reset while
  // the core may still be taking an access.
  always_ff @(posedge ctl_clk) begin
    if (forward) begin
      req_we_q <= csr_we;
      req_addr_q <= csr_addr;
      req_wdata_q <= csr_wdata;
    end
  end

  // Capture read data with the acknowledge
  swa_clock_gate u_rdata_gate (
    .clk         (ctl_clk),
    .enable      (complete || ctl_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (ctl_rst) begin
      csr_rdata_q <= '0;
    end else begin
      csr_rdata_q <= core_rdata_q;
    end
  end

  assign csr_ack = csr_ack_q && !ctl_rst;
  assign csr_rdata = csr_rdata_q;

  // Core side handshake (clk)

  logic        req_seen_clk;
  logic        access_take;
  logic        access_valid_q;
  logic        access_clk;
  logic        access_we_q;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        access_write;
  logic        access_read;

  swa_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (fe_req_q),
    .q   (req_seen_clk)
  );

  assign access_take = req_seen_clk && !core_ack_q && !access_valid_q;

  // Acknowledge one cycle after taking the request
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      access_valid_q <= access_take;
      if (access_valid_q) begin
        core_ack_q <= 1'b1;
      end else if (!req_seen_clk) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // Take the held request into clk
  swa_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_take || rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_we_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
    end else begin
      access_we_q <= req_we_q;
      access_addr_q <= req_addr_q;
      access_wdata_q <= req_wdata_q;
    end
  end

  assign access_write = access_valid_q && access_we_q;
  assign access_read = access_valid_q && !access_we_q;

  // Registers (clk)

  logic        aligned;
  logic [7:0]  word;
  logic        select_id;
  logic        select_axis;
  logic        select_size;
  logic        select_status;
  logic        select_count;
  logic [7:0]  select_scale;
  logic        size_legal;
  logic        size_refused;
  logic        axis_q;
  logic [8:0]  size_q;
  logic [15:0] scale_q [8];
  logic        size_error_q;
  logic        config_write;
  logic        config_write_q;
  logic        config_late_q;
  logic [15:0] started_q;
  logic [15:0] finished_q;
  logic        busy;
  logic [31:0] read_value;
  logic        read_clk;

  // Decode the word address
  assign aligned = access_addr_q[1:0] == 2'b00;
  assign word = access_addr_q[9:2];
  assign select_id = aligned && access_addr_q[11:10] == 2'b00 && word == 8'h00;
  assign select_axis = aligned && access_addr_q[11:10] == 2'b00 && word == 8'h01;
  assign select_size = aligned && access_addr_q[11:10] == 2'b00 && word == 8'h02;
  assign select_status = aligned && access_addr_q[11:10] == 2'b00 && word == 8'h03;
  assign select_count = aligned && access_addr_q[11:10] == 2'b00 && word == 8'h04;

  for (genvar h = 0; h < 8; h++) begin : g_scale_select
    assign select_scale[h] = aligned && access_addr_q[11:10] == 2'b00 && word == 8'(8 + h);
  end

  // Check the region size against 1..256
  assign size_legal = access_wdata_q != 32'd0 && access_wdata_q <= 32'd256;
  assign size_refused = access_write && select_size && !size_legal;

  // Write axis and size
  always_ff @(posedge clk) begin
    if (rst) begin
      axis_q <= 1'b0;
      size_q <= SIZE_RESET;
    end else begin
      if (access_write && select_axis) begin
        axis_q <= access_wdata_q[0];
      end
      if (access_write && select_size && size_legal) begin
        size_q <= access_wdata_q[8:0];
      end
    end
  end

  // Write the scales
  for (genvar h = 0; h < 8; h++) begin : g_scale
    logic scale_clk;
    logic [15:0] value_q;

    swa_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      ((access_write && select_scale[h]) || rst),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      if (rst) begin
        value_q <= SCALE_RESET;
      end else begin
        value_q <= access_wdata_q[15:0];
      end
    end

    assign scale_q[h] = value_q;
  end

  // Update the sticky size error
  always_ff @(posedge clk) begin
    if (rst) begin
      size_error_q <= 1'b0;
    end else if (size_refused) begin
      size_error_q <= 1'b1;
    end else if (access_write && select_status && access_wdata_q[0]) begin
      size_error_q <= 1'b0;
    end
  end

  // Note each configuration write that takes effect
  assign config_write = access_write && (select_axis || (select_size && size_legal) || (|select_scale));

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write_q <= 1'b0;
    end else begin
      config_write_q <= config_write;
    end
  end

  // Update the sticky late flag. A write is judged one cycle after it takes
  // effect, because the region start's strobe arrives one cycle after the
  // loader's copy and BUSY one cycle after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_late_q <= 1'b0;
    end else if (config_write_q && (region_started || busy)) begin
      config_late_q <= 1'b1;
    end else if (access_write && select_status && access_wdata_q[2]) begin
      config_late_q <= 1'b0;
    end
  end

  // Count regions started and finished
  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= '0;
      finished_q <= '0;
    end else begin
      if (region_started) begin
        started_q <= started_q + 16'd1;
      end
      if (region_finished) begin
        finished_q <= finished_q + 16'd1;
      end
    end
  end

  assign busy = started_q != finished_q;

  // Select read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_axis) begin
      read_value = {31'd0, axis_q};
    end
    if (select_size) begin
      read_value = {23'd0, size_q};
    end
    if (select_status) begin
      read_value = {29'd0, config_late_q, busy, size_error_q};
    end
    if (select_count) begin
      read_value = {finished_q, started_q};
    end
    for (int h = 0; h < 8; h++) begin
      if (select_scale[h]) begin
        read_value = {16'd0, scale_q[h]};
      end
    end
  end

  // Hold read data for the control side
  swa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_read || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      core_rdata_q <= '0;
    end else begin
      core_rdata_q <= read_value;
    end
  end

  // Pack the live configuration
  always_comb begin
    cfg_live[8:0] = size_q;
    cfg_live[9] = axis_q;
    for (int h = 0; h < 8; h++) begin
      cfg_live[10 + 16 * h +: 16] = scale_q[h];
    end
  end

endmodule
