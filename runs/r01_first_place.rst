r01 First synthesis and placement
=================================

The whole RTL at full size (``LANES`` = 2) was synthesized at 740.7 ps against
the SS libraries and placed on the designed floorplan, with scan flops swapped
in after the floorplan, clock gates kept and 5% OCV. Commit 56093e1.

Cell count and the lane decision
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 65,724 (16,307 registers, 62 clock gates)
   * - synthesized area
     - 49,224 um2, of which 40,139 um2 are the 18 macros
   * - Vt mix at synthesis
     - RVT 71.0%, LVT 17.2%, SLVT 11.8%
   * - placed standard cells
     - 71,346, plus 8,937 tap cells
   * - one lane (unit synthesis)
     - 14,274 cells
   * - normalizer at two lanes (unit synthesis)
     - 7,775 cells

The planned size is about 82,000 placed cells. The placed count before the
clock tree and hold repair is 71,346, and clock buffers and the hold buffers at
the macro inputs are still to come. ``LANES`` stays at 2, its largest legal
value. One lane would remove about 14,000 lane cells and a part of the
normalizer, which takes the block further from the plan, and halves the
throughput.

The outline was recomputed from this netlist at 62% utilization on a 1.5:1
core: 350.946 x 234.090 um (6,499 sites by 867 rows), in a die of 356.352 x
239.490 um that is 58 M7 reservation periods wide.

Placed timing
-------------

WNS is -17.7 ps and TNS -142.8 ps at SS before the clock tree, against the
trial target of -37 ps. The worst paths, from ``place_timing.rpt``::

  -17.7 clk  14 levels  671.4 cell  24.2 wire  g_lane[0].u_lane.weight[11][6] -> weighted_high[11][11]
   -7.4 clk  17 levels  690.6 cell   2.2 wire  u_normalizer.operand_reciprocal[2][11] -> partial_high[2][22]
   -2.7 clk  21 levels  696.5 cell   1.3 wire  g_lane[1].u_lane.query[33] -> pair_sum[2][11]

Thirteen of the twenty worst paths run from one bit of the lane's weight p to
the p x v partial products. That bit drives all 16 channel multipliers through
a buffer of 39 loads that costs about 93 ps. Six more are the normalizer's
reciprocal products, and one is the lane's q x k pair sum. All are logic depth
and fan-out, not wire. The fix that follows is in the RTL: copies of the
weight register for groups of channels, and one more stage in the p x v and
normalizer products, within the 18-cycle budget.

Earlier RTL versions placed at -39 and -57 ps, and a change of the synthesis
script alone moved this netlist between -17.7 and -44.3 ps, so figures within
about 25 ps of each other are not told apart by one run.

Not checked in this run: clock tree, routing, hold at FF, the shift mode.
