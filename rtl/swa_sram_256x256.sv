// 256x256 SRAM wrapper

module swa_sram_256x256 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic read_q;
  logic [255:0] macro_rdata;
  logic [255:0] rdata_q;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Delay read strobe
  always_ff @(posedge clk) begin
    read_q <= ce && !we;
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
