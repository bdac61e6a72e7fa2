r23 Power trial: the input pin registers gated
==============================================

Release 2.0's recovered layout misses its power limits by 0.085 mW at 1.5 GHz
and 0.324 mW at 1.35 GHz (run r22). The 145 registers at the input stream
pins (``in_data_q``, ``in_coord_q``) load in every cycle, although the port
is open for about 6,100 of the 74,000 cycles of a region, so they were the
first candidate. This trial gave them a clock gate of their own, enabled by
``in_ready_q`` (and in reset), so that they load only in cycles in which a
beat can transfer; ``in_valid_q`` still loads in every cycle. Nothing comes
before the registers on the data side, and the gate's enable comes from a
register, not from a port. The change to ``rtl/swa_loader.sv``::

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
  end

  swa_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_ready_q | rst),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    in_data_q <= in_data;
    in_coord_q <= in_coord[15:0];
  end

On a clone of commit 4ba0a2d with this change, ``make route`` on eight threads
and the sign-off's design, bench, parasitics and power checks gave:

+------------------------------------------+--------------------+--------------------+
| figure, routed layout before recovery    | r22                | trial              |
+==========================================+====================+====================+
| bench, region and group time             | pass, 74,001 and   | pass, 74,001 and   |
|                                          | 16,384 cycles      | 16,384 cycles      |
+------------------------------------------+--------------------+--------------------+
| power at SS, 1.5 GHz (estimate)          | 190.772 mW         | 190.384 mW         |
+------------------------------------------+--------------------+--------------------+
| clock tree / flip-flops                  | 14.808 / 23.964 mW | 14.373 / 24.264 mW |
+------------------------------------------+--------------------+--------------------+
| setup at SS, router's extraction         | +32.8 ps           | +37.0 ps           |
+------------------------------------------+--------------------+--------------------+
| clk mean at SS / FF, router's extraction | 284.8 / 184.9 ps   | 284.0 / 187.1 ps   |
+------------------------------------------+--------------------+--------------------+

The trial saves 0.39 mW before recovery. If the recovery takes off what it
took from r22, the recovered block would come to about 188.2 mW at 1.5 GHz and
169.6 mW at 1.35 GHz, which is at the second limit. The trial was not
recovered or signed off, its coverage and mutants were not run, and its clock
tree's FF mean moved 2.2 ps toward its limit, so the clock aims of
``flow/cts.mk`` would have to be set again. The change is not in the RTL.
