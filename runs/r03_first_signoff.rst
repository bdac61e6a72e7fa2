r03 Routing and the first whole sign-off
========================================

The placed design of r02, with the resets registered after their test bypass
(commit e6d750a), went through scan stitching, the clock tree, global and
detailed routing, fill and the GDS merge. The sign-off command then ran whole
on that layout, at every mode and corner, and gave SIGNOFF PASS. The layout's
inputs are those of commit bc473fd, and the configuration that judged it is
that of commit aadb166.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - scan
     - 16 chains of 1,094 to 1,095 flops on clk and one of 80 on ctl_clk,
       stitched by location, with a four-level buffer tree of 1,179 cells
       for ``scan_en``
   * - clock tree
     - BUFx12f tree with a BUFx16f root, 1,064 buffers, 67 clock gates kept;
       the memory clock pins are taken off before the tree and each is driven
       by a copy of its nearest leaf buffer
   * - hold repair
     - 9,060 hold buffers, about 4,480 of them on scan shift paths
   * - global route
     - 56 edges over the capacity that the 25% adjustment leaves, all with
       free real tracks, at most 106% at (211, 106) um
   * - detailed route
     - 0 violations, 0 unrouted nets, signals on M2 to M7, 0 signal shapes in
       the M7 bands
   * - run time
     - 2 min 46 s from synthesis to GDS on eight threads

Sign-off
--------

Excerpts from the sign-off report::

  PASS  slack        36 of 36 items passed, 305 s
  PASS  clocks       16 of 16 items passed, 810 s
  PASS  ir           2 of 2 items passed, 1240 s
  PASS  mutants      2 of 2 items passed, 1413 s
  PASS  drc          3 of 3 items passed, 1476 s
  SIGNOFF PASS euporie_swa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  slack setup/func/SS  0.031037 ns, g_lane[0].u_lane.query[112] to g_lane[0].u_lane.product[14][14]
  slack hold/func/FF   0.00673 ns, u_loader.even_q[54] to u_region_k0.u_macro/wd_in[54]
  clocks port_skew/func/SS/clk 0.0094923 ns (at most 0.037035); 0 of 341 port registers over
  ir drop/VDD 0.94714 % (at most 3), 5.97 mV

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (placed)
     - r03 (routed, sign-off)
   * - setup WNS at SS, func (ps)
     - +7.3
     - +31.0
   * - hold WNS at FF, func (ps)
     - not measured
     - +6.7
   * - placed cells
     - not recorded
     - 84,717
   * - cell area (um2)
     - not recorded
     - 13,196
   * - utilization
     - 62.7%
     - 65.2%
   * - SLVT share of cells
     - 4.4%
     - 12.8%
   * - clk insertion delay SS / TT / FF (ps)
     - no tree
     - 299.7 / 223.5 / 181.6
   * - power at SS on the workload (mW)
     - not measured
     - 163.3, of which 129.9 is the macro allowance (estimate)

The project's own checks on this layout all pass: the floorplan and layout
rules, equivalence of the routed netlist with the RTL (66 s), the four-state
reset check, the scan shift through all 17 chains, the Vt mix, the clock
report (port registers within 11.6 ps of the mean at every corner), and setup
at SS with the M7 bands filled (WNS 32.9 ps before filling, 32.5 ps after, with
1,856 fill wires on the 58 bands).

What was not checked, or is weak
--------------------------------

- Hold at FF has 6.7 ps, on a write-data path into a region buffer. Any
  change of the layout can take it negative.
- The static drop is with ideal supplies on all 29 M9 strap pins of each rail.
  At the top level the drop of the SoC's grid adds to it.
- The sign-off DRC deck ran on 173 of the die's 864 windows, as the command
  samples large dies.
- The ``rtl`` check rests on 20,000 random cycles for 276 of 57,093 compare
  points in the lanes' product stages, which its proof did not close.
- Five mutants survive (the bars pass at 27 of 30 and 18 of 20): a wrapper's
  read strobe stuck at 1, the sequencer's ``fill_go`` stuck at 0 inside the
  fill-more condition, one bit of the normalizer's small-sum compare, a lane
  clock-gate enable stuck on in reset, and the reset of the output buffer's
  read-valid delay. Three of them change only power or a reset branch that the
  next cycle clears; the ``fill_go`` and small-sum cases were not analysed to
  the end and are listed as bench weaknesses.
- Clock-tree buffer inputs reach 76 ps of slew at TT (nine pins over 60 ps,
  worst ``clkbuf_memory_4/A``). No SDC limit applies there, and the register
  clock pins, which sign-off judges, are at most 24 ps.
