// Euporie-SWA sorted-window attention block

// Lane count of the product: two, or one for the derivative's build
`ifndef EUPORIE_SWA_PRODUCT_LANES
`define EUPORIE_SWA_PRODUCT_LANES 2
`endif

module euporie_swa #(
  parameter int LANES = `EUPORIE_SWA_PRODUCT_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_coord,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_index,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the layout, so the RTL leaves scan_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out
);

  localparam int V_LAG = 10;

  logic                    rst;
  logic [137:0]            cfg_live;
  logic                    region_started;
  logic                    region_finished;
  logic                    region_release;

  logic [11:0]             rb_we;
  logic [7:0]              rb_waddr;
  logic [255:0]            rb_wdata;
  logic [11:0]             rb_ce;
  logic [7:0]              rb_addr [12];
  logic [255:0]            rb_rdata [12];
  logic [3:0][255:0]       q_rdata;
  logic [3:0][255:0]       k_rdata;
  logic [3:0][255:0]       v_rdata;

  logic                    a_we;
  logic [7:0]              a_waddr;
  logic [31:0]             a_wdata;
  logic                    load_done;
  logic [137:0]            load_cfg;
  logic [143:0]            hist0;
  logic                    seq_a_re;
  logic [7:0]              seq_a_addr;
  logic [31:0]             seq_a_rdata;
  logic                    sort_done;
  logic [137:0]            sort_cfg;
  // No unit waits on the sorter's busy flag.
  // verilator lint_off UNUSEDSIGNAL
  logic                    sorter_busy;
  // verilator lint_on UNUSEDSIGNAL

  logic [3:0]              q_read;
  logic [7:0]              q_addr;
  logic [3:0]              kv_read;
  logic [7:0]              kv_addr;

  logic                    fill_start;
  logic                    fill_tile;
  logic [2:0]              fill_head;
  logic [6:0]              fill_count;
  logic                    fill_done;
  logic [5:0]              member_slot;
  logic [7:0]              member_index;

  logic                    seq_key_valid;
  logic                    seq_key_first;
  logic                    seq_key_last;
  logic                    seq_key_mask;
  logic [15:0]             seq_key_scale;
  logic                    seq_key_tile;
  logic [5:0]              seq_key_slot;

  logic                    key_valid;
  logic                    key_first;
  logic                    key_last;
  logic                    key_mask;
  logic [15:0]             key_scale;
  logic [127:0]            k_data;
  logic [127:0]            v_data;

  logic [LANES-1:0]        q_load;
  logic [127:0]            q_data;
  logic [19:0]             q_tag;

  // All lanes finish together, so the normalizer takes lane 0's strobe.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]        res_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][383:0] res_acc;
  logic [LANES-1:0][15:0]  res_sum;
  logic [LANES-1:0][19:0]  res_tag;

  logic                    hold_empty;
  logic                    wr_valid;
  logic                    wr_ready;
  logic [127:0]            wr_data;
  logic [19:0]             wr_tag;

  assign scan_out = 17'd0;

  // Synchronize resets and hold registers
  swa_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .region_started  (region_started),
    .region_finished (region_finished),
    .rst             (rst),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .cfg_live        (cfg_live)
  );

  // Load regions
  swa_loader u_loader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_coord       (in_coord),
    .cfg_live       (cfg_live),
    .region_release (region_release),
    .in_ready       (in_ready),
    .region_started (region_started),
    .rb_we          (rb_we),
    .rb_waddr       (rb_waddr),
    .rb_wdata       (rb_wdata),
    .a_we           (a_we),
    .a_waddr        (a_waddr),
    .a_wdata        (a_wdata),
    .load_done      (load_done),
    .load_cfg       (load_cfg),
    .hist0          (hist0)
  );

  // Sort by key
  swa_sorter u_sorter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .a_we        (a_we),
    .a_waddr     (a_waddr),
    .a_wdata     (a_wdata),
    .load_done   (load_done),
    .load_cfg    (load_cfg),
    .hist0       (hist0),
    .seq_a_re    (seq_a_re),
    .seq_a_addr  (seq_a_addr),
    .seq_a_rdata (seq_a_rdata),
    .sort_done   (sort_done),
    .sort_cfg    (sort_cfg),
    .sorter_busy (sorter_busy)
  );

  // Give loader writes priority at the region buffers
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rb_ce[m] = rb_we[m] || q_read[m];
      rb_ce[4+m] = rb_we[4+m] || kv_read[m];
      rb_ce[8+m] = rb_we[8+m] || kv_read[m];
      if (rb_we[m]) begin
        rb_addr[m] = rb_waddr;
      end else begin
        rb_addr[m] = q_addr;
      end
      if (rb_we[4+m]) begin
        rb_addr[4+m] = rb_waddr;
      end else begin
        rb_addr[4+m] = kv_addr;
      end
      if (rb_we[8+m]) begin
        rb_addr[8+m] = rb_waddr;
      end else begin
        rb_addr[8+m] = kv_addr;
      end
      q_rdata[m] = rb_rdata[m];
      k_rdata[m] = rb_rdata[4+m];
      v_rdata[m] = rb_rdata[8+m];
    end
  end

  // Keep Q, K and V of the region
  swa_sram_256x256 u_region_q0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[0]),
    .we      (rb_we[0]),
    .addr    (rb_addr[0]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[0])
  );

  swa_sram_256x256 u_region_q1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[1]),
    .we      (rb_we[1]),
    .addr    (rb_addr[1]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[1])
  );

  swa_sram_256x256 u_region_q2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[2]),
    .we      (rb_we[2]),
    .addr    (rb_addr[2]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[2])
  );

  swa_sram_256x256 u_region_q3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[3]),
    .we      (rb_we[3]),
    .addr    (rb_addr[3]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[3])
  );

  swa_sram_256x256 u_region_k0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[4]),
    .we      (rb_we[4]),
    .addr    (rb_addr[4]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[4])
  );

  swa_sram_256x256 u_region_k1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[5]),
    .we      (rb_we[5]),
    .addr    (rb_addr[5]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[5])
  );

  swa_sram_256x256 u_region_k2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[6]),
    .we      (rb_we[6]),
    .addr    (rb_addr[6]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[6])
  );

  swa_sram_256x256 u_region_k3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[7]),
    .we      (rb_we[7]),
    .addr    (rb_addr[7]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[7])
  );

  swa_sram_256x256 u_region_v0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[8]),
    .we      (rb_we[8]),
    .addr    (rb_addr[8]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[8])
  );

  swa_sram_256x256 u_region_v1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[9]),
    .we      (rb_we[9]),
    .addr    (rb_addr[9]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[9])
  );

  swa_sram_256x256 u_region_v2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[10]),
    .we      (rb_we[10]),
    .addr    (rb_addr[10]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[10])
  );

  swa_sram_256x256 u_region_v3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rb_ce[11]),
    .we      (rb_we[11]),
    .addr    (rb_addr[11]),
    .wdata   (rb_wdata),
    .rdata   (rb_rdata[11])
  );

  // Schedule groups, heads and queries
  swa_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sort_done      (sort_done),
    .sort_cfg       (sort_cfg),
    .seq_a_re       (seq_a_re),
    .seq_a_addr     (seq_a_addr),
    .seq_a_rdata    (seq_a_rdata),
    .region_release (region_release),
    .q_read         (q_read),
    .q_addr         (q_addr),
    .q_rdata        (q_rdata),
    .fill_start     (fill_start),
    .fill_tile      (fill_tile),
    .fill_head      (fill_head),
    .fill_count     (fill_count),
    .fill_done      (fill_done),
    .member_slot    (member_slot),
    .member_index   (member_index),
    .key_valid      (seq_key_valid),
    .key_first      (seq_key_first),
    .key_last       (seq_key_last),
    .key_mask       (seq_key_mask),
    .key_scale      (seq_key_scale),
    .key_tile       (seq_key_tile),
    .key_slot       (seq_key_slot),
    .q_load         (q_load),
    .q_data         (q_data),
    .q_tag          (q_tag),
    .hold_empty     (hold_empty)
  );

  // Gather tiles and broadcast keys
  swa_gather #(
    .V_LAG (V_LAG)
  ) u_gather (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_start    (fill_start),
    .fill_tile     (fill_tile),
    .fill_head     (fill_head),
    .fill_count    (fill_count),
    .fill_done     (fill_done),
    .member_slot   (member_slot),
    .member_index  (member_index),
    .kv_read       (kv_read),
    .kv_addr       (kv_addr),
    .k_rdata       (k_rdata),
    .v_rdata       (v_rdata),
    .seq_key_valid (seq_key_valid),
    .seq_key_first (seq_key_first),
    .seq_key_last  (seq_key_last),
    .seq_key_mask  (seq_key_mask),
    .seq_key_scale (seq_key_scale),
    .seq_key_tile  (seq_key_tile),
    .seq_key_slot  (seq_key_slot),
    .key_valid     (key_valid),
    .key_first     (key_first),
    .key_last      (key_last),
    .key_mask      (key_mask),
    .key_scale     (key_scale),
    .k_data        (k_data),
    .v_data        (v_data)
  );

  // Compute attention
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    swa_lane #(
      .V_LAG     (V_LAG),
      .TAG_WIDTH (20)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .key_valid (key_valid),
      .key_first (key_first),
      .key_last  (key_last),
      .key_mask  (key_mask),
      .key_scale (key_scale),
      .k_data    (k_data),
      .v_data    (v_data),
      .q_load    (q_load[l]),
      .q_data    (q_data),
      .q_tag     (q_tag),
      .res_valid (res_valid[l]),
      .res_acc   (res_acc[l]),
      .res_sum   (res_sum[l]),
      .res_tag   (res_tag[l])
    );
  end

  // Normalize results
  swa_normalizer #(
    .LANES (LANES)
  ) u_normalizer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .res_valid  (res_valid[0]),
    .res_acc    (res_acc),
    .res_sum    (res_sum),
    .res_tag    (res_tag),
    .wr_ready   (wr_ready),
    .hold_empty (hold_empty),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_tag     (wr_tag)
  );

  // Buffer and drain rows
  swa_outbuf u_outbuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_tag          (wr_tag),
    .wr_ready        (wr_ready),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_index       (out_index),
    .region_finished (region_finished)
  );

endmodule
