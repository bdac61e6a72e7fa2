// Kit cells and memories as black boxes for the mutant proofs

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram7_256x256 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [255:0] wd_in,
                         output [255:0] rd_out);
endmodule

(* blackbox *)
module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in,
                        output [31:0] rd_out);
endmodule

(* blackbox *)
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in,
                        output [255:0] rd_out);
endmodule

(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
endmodule
