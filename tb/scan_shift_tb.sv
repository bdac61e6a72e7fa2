// Scan shift testbench of the routed netlist

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_list::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int PREFIX = 64;
  localparam int MIN_WINDOW = 64;
  localparam string CLOCK_NAME [2] = '{"clk", "ctl_clk"};

  logic               clk = 1'b0;
  logic               ctl_clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               ctl_rst_n = 1'b1;
  logic               in_ready;
  logic               out_valid;
  logic [127:0]       out_data;
  logic [7:0]         out_index;
  logic               csr_ack;
  logic [31:0]        csr_rdata;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  logic               stimulus [CHAINS][CYCLES];
  logic               captured [CHAINS][CYCLES];
  int                 failures = 0;

  euporie_swa dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (128'd0),
    .in_coord  (32'd0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (out_data),
    .out_index (out_index),
    .csr_req   (1'b0),
    .csr_ack   (csr_ack),
    .csr_we    (1'b0),
    .csr_addr  (12'd0),
    .csr_wdata (32'd0),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Pulse one clock while the other stays low
  task automatic pulse(input int clock);
    #(HALF_PERIOD);
    if (clock == 0) begin
      clk = 1'b1;
    end else begin
      ctl_clk = 1'b1;
    end
    #(HALF_PERIOD);
    clk = 1'b0;
    ctl_clk = 1'b0;
  endtask

  // Return the next state of a 32-bit xorshift generator
  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Return whether a chain's output repeats its input after a delay, inverted or not
  function automatic bit repeats_input(input int chain, input int delay, input bit inverted);
    for (int cycle = delay; cycle < SHIFTS[CLOCK[chain]]; cycle++) begin
      if (captured[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int unsigned state;
    int length;
    bit inverted;
    bit found;

    // Build 0011 repeated, then a random tail of each chain's own
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = SEED + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        stimulus[chain][cycle] = cycle < PREFIX ? cycle[1] : state[16];
      end
    end

    // Shift the chains of one clock at a time, sampling and driving while it is low
    for (int clock = 0; clock < 2; clock++) begin
      if (SHIFTS[clock] == 0) begin
        continue;
      end
      $display("scan_shift: shifting the chains on %s for %0d cycles at 100 MHz, %s held low",
               CLOCK_NAME[clock], SHIFTS[clock], CLOCK_NAME[1 - clock]);
      for (int cycle = 0; cycle < SHIFTS[clock]; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CLOCK[chain] == clock) begin
            captured[chain][cycle] = scan_out[chain];
            scan_in[chain] = stimulus[chain][cycle];
          end
        end
        pulse(clock);
        if (cycle % 256 == 255) begin
          $display("scan_shift: %0d of %0d cycles", cycle + 1, SHIFTS[clock]);
        end
      end
    end

    // Find the delay and polarity at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      for (int delay = 1; delay <= SHIFTS[CLOCK[chain]] - MIN_WINDOW && !found; delay++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          if (repeats_input(chain, delay, polarity[0])) begin
            found = 1'b1;
            length = delay;
            inverted = polarity[0];
          end
        end
      end

      if (found && length == LENGTH[chain] && inverted == INVERTED[chain]) begin
        $display("scan_shift: chain %0d length %0d inversion %0d PASS", chain, length, inverted);
      end else if (found) begin
        failures++;
        $display("scan_shift: chain %0d length %0d inversion %0d FAIL (list: length %0d inversion %0d)",
                 chain, length, inverted, LENGTH[chain], INVERTED[chain]);
      end else begin
        failures++;
        $display("scan_shift: chain %0d length none inversion none FAIL (list: length %0d inversion %0d)",
                 chain, LENGTH[chain], INVERTED[chain]);
      end
    end

    $display("scan_shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
