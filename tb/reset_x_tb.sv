// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.37035;
  localparam real CONTROL_HALF = 2.5;
  localparam int CORE_RESET_NS = 80;
  localparam int CONTROL_RESET_NS = 40;
  localparam int CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = 'x;
  logic [31:0]  in_coord = 'x;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [7:0]   out_index;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_we = 'x;
  logic [11:0]  csr_addr = 'x;
  logic [31:0]  csr_wdata = 'x;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = 'x;
  logic [16:0]  scan_out;
  int           errors = 0;

  euporie_swa dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_coord  (in_coord),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_index (out_index),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CORE_HALF) clk = !clk;
  always #(CONTROL_HALF) ctl_clk = !ctl_clk;

  // Check the control outputs on every core edge after the reset
  task automatic check_controls(input string phase);
    if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(csr_ack) || $isunknown(scan_out)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s at %0t: in_ready=%b out_valid=%b csr_ack=%b scan_out=%b", phase, $time, in_ready, out_valid, csr_ack, scan_out);
      end
    end
  endtask

  initial begin
    // Hold both resets for their minimum lengths from an unknown start
    $display("reset_x: both resets low for %0d and %0d ns", CORE_RESET_NS, CONTROL_RESET_NS);
    fork
      #(CONTROL_RESET_NS) ctl_rst_n = 1'b1;
      #(CORE_RESET_NS) rst_n = 1'b1;
    join

    // Check idle outputs after both resets
    $display("reset_x: checking control outputs for %0d core cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #0.1;
      check_controls("after reset");
    end

    // Check again while the core alone is reset
    $display("reset_x: core reset alone");
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #0.1;
      check_controls("after core reset");
    end

    if (errors == 0) begin
      $display("reset_x: 1 passed, 0 failed");
      $display("RESET X PASS");
    end else begin
      $display("reset_x: 0 passed, 1 failed (%0d unknown samples)", errors);
      $fatal(1, "RESET X FAIL");
    end
    $finish;
  end

endmodule
