r02 Lane and normalizer split
=============================

Run r01 left WNS at -17.7 ps, set by the lane's p x v products (one bit of p
drove all 16 channel multipliers through a buffer of 39 loads), the
normalizer's reciprocal products and the lane's q x k pair sums. Commit
8c77eef changed the RTL at those places without changing any latency seen at
the lane's or normalizer's ports:

- the q x k product and sum now take three stages (products, sums of four, dot
  product), and the scale multiply three (nibble products, byte products,
  score), using weight-delay stages that were spare;
- p is copied once for each pair of channels, and the accumulator shift
  selects once for each channel;
- the normalizer multiply takes one more stage, and its divider became
  non-restoring (normalizer latency 32 cycles for two results, against 64).

The unit benches of the lane and normalizer pass bit-exactly at one and two
lanes, and the top-level workload, keys, stalls and regions runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - synthesized cells
     - 65,724
     - 69,090
   * - registers
     - 16,307
     - 17,606
   * - synthesized area, macros included (um2)
     - 49,224
     - 49,883
   * - placed WNS at SS (ps)
     - -17.7
     - +7.3
   * - placed TNS at SS (ps)
     - -142.8
     - 0.0

The ten worst placed paths are now all in the lane's front end, for example::

   7.3 ps  21 levels  g_lane[0].u_lane.query[10] -> product[1][14]
  14.9 ps  19 levels  g_lane[1].u_lane.scale_high_product[7] -> score[25]
  17.1 ps  16 levels  g_lane[1].u_lane.key[122] -> product[15][12]

Synthesis aims every path at zero estimated slack and spends what is left on
area, so more stages in the RTL do not buy more placed margin on their own;
margin for the later stages has to come from the synthesis target and repair.
An extra p x v stage was not taken, because those paths placed at +30 to +45 ps
and it would cost 400 to 640 flops a lane.

Not checked in this run: clock tree, routing, hold, the shift mode.
