r07 Clock transition, closure margins and make signoff with the recovery
========================================================================

The constraints now limit the clock transition to 70 ps at every pin of both
clock trees (Euporie-SWA specification, section Clocks, resets and test). On
the layout of run r03 the project's clock report reads 86.2 ps at SS on
``clkbuf_memory_4/A`` and seven tree pins over the limit. The memory clock
buffers stood at the memory's clock pin and shared the input net of the leaf
buffer nearest to it, up to 107 um away, so that net carried a long wire to
the buffer's input. This run rebuilt the layout from synthesis with the tree
changed and the repair margins raised, and ran ``make signoff`` through the
leakage recovery and both whole sign-offs. It ran in a clean clone of commit
142cb52, with ``SIGNOFF_OPTIONS=--record``, so that ``runs/signoff.csv``
holds its figures. The recovery and the sign-off of the recovered layout ran
on the same build at that commit.

Changes
-------

Each memory now hangs on the tree through a copy of the nearest leaf buffer
placed beside that buffer, so the leaf's input wire stays as the tree builder
made it. A memory further than 45 um gets a second buffer at its clock pin,
because its 25 fF pin at the end of a long wire broke the limit (83 ps at SS
on ``u_region_k0``, 107 um away, in a trial). Chains of two buffers start one
level further up the tree, so that the memory clock passes as many buffers as
the registers'. Without that, the late memory clocks cost hold at the memories'
write data: the first layout with the limit signed off at +14.5 ps of setup
and +5.9 ps of hold at FF (on ``u_region_k0.u_macro/wd_in[112]``).

A repair after detailed routing (``flow/detail_route_finish.tcl``) now works
on extracted routes with 25 ps of setup and 15 ps of hold margin, and the
repairs after the tree and at global route aim at 25 ps of setup. Raising the
global-route hold margin to 30 ps instead doubled the hold buffers (21,023,
97,087 cells), so it stays at 15 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS (ps)
     - hold at FF (ps)
     - worst clock tree pin at SS (ps)
     - cells
     - hold buffers
   * - r03
     - +31.0
     - +6.7
     - 86.2
     - 84,717
     - 9,060
   * - limit and new memory buffers, no other change
     - +14.5
     - +5.9
     - 62.4
     - 85,938
     - not counted
   * - with the routed repair and a 30 ps global-route hold margin
     - +24.4
     - +22.4
     - not measured
     - 97,087
     - 21,023
   * - r07
     - +24.9
     - +14.0
     - 68.9
     - 86,907
     - 10,867

Setup and hold are the sign-off command's, on layouts each rebuilt from
synthesis; cells are standard cells without taps, fill and decap.

Sign-off of the routed layout
-----------------------------

The whole sign-off of ``euporie_swa`` passed::

  SIGNOFF PASS euporie_swa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass setup/func/SS 0.024915 ns (at least 0), in_valid to u_loader.u_cfg_gate.u_icg/ENA
  pass hold/func/FF 0.013999 ns (at least 0), u_gather.tile_wdata_q[175]$_DFF_P_/QN to u_gather.u_tile1.u_macro/wd_in[175]
  pass drop/VDD 0.92143 % (at most 3), 5.8 mV at clkbuf_6_5__f_clk (80.082, 136.35)
  pass total 163.6 mW on the run test=workload,seed=1, mode func, corner SS

The lock check is not applicable in a clone outside the project's folder, and
the record check wrote the figures instead of comparing them.

The project's clock report reads every pin of both trees on sign-off's
parasitics. The worst pin at SS is ``clkbuf_leaf_3__021520_/A`` at 68.9 ps,
under the 70 ps limit, with 63.9 ps at TT and 63.2 ps at FF, and the same in
the shift mode::

  figures SS func clk insertion_ps 302.1 min_ps 291.0 max_ps 312.9 skew_ps 21.9 tree_slew_ps 68.9
  figures SS func ctl_clk insertion_ps 128.2 min_ps 124.5 max_ps 136.4 skew_ps 11.9 tree_slew_ps 49.2

Leakage recovery
----------------

The recovery ran on the layout tool with the script of commit 9df1a64 and its
2 ps margin (``runs/r05_eco_timing.rst``), in 16 s::

  swaps: 7867 LVT to RVT, 4509 SLVT to RVT, 3865 SLVT to LVT
  setup SS (ps)                        24.6        2.0
  setup SS, fresh session (ps)         24.6        2.0
  session against fresh: worst 100 endpoints within 0.0000 ps, all within 0.0000 ps optimistic, 0 over 1 ps
  leakage TT cells (mW)              0.1249     0.0637

.. list-table::
   :header-rows: 1

   * - figure
     - routed layout
     - recovered layout
   * - Vt mix (SLVT / LVT / RVT)
     - 13.1% / 14.3% / 72.6%
     - 3.4% / 9.7% / 86.8%
   * - TT leakage of the standard cells (mW)
     - 0.1249
     - 0.0637 (49.0% less)
   * - TT leakage of the memories (mW, estimate)
     - 2.3202
     - 2.3202
   * - SS leakage of the standard cells (mW)
     - 0.8800
     - 0.5056
   * - setup at SS, sign-off (ps)
     - +24.9
     - +2.1
   * - hold at FF, sign-off (ps)
     - +14.0
     - +14.0
   * - setup at SS with the M7 bands filled (ps)
     - +32.8
     - +3.7
   * - power at SS on the workload run (mW, estimate)
     - 163.6
     - 162.5

Sign-off of the recovered layout
--------------------------------

The whole sign-off of ``euporie_swa_eco``, with its ``[frozen]`` table against
the routed layout, passed::

  SIGNOFF PASS euporie_swa_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  pass setup/func/SS 0.002109 ns (at least 0), g_lane[1].u_lane.query[74]$_DFF_P_/QN to g_lane[1].u_lane.product[9][14]$_DFF_P_/D
  pass hold/func/FF 0.013999 ns (at least 0), u_gather.tile_wdata_q[175]$_DFF_P_/QN to u_gather.u_tile1.u_macro/wd_in[175]
  pass drop/VDD 0.92016 % (at most 3), 5.8 mV at clkbuf_6_5__f_clk (80.082, 136.35)

The frozen check counted 16,241 cells resized and none added, moved or
removed, and no net rerouted.

Project checks
--------------

``make signoff`` ended with exit 0 after 57 minutes. On the routed layout the
floorplan and layout checks, equivalence with the RTL (57 s), the four-state
reset check, the scan shift (17 chains), the Vt mix, the clock report at every
corner and mode, its fault case, the filled-band timing and the one-lane bench
passed. On the recovered layout the Vt mix (RVT at least 35%, SLVT at most
28%), equivalence (53 s), the scan shift, the clock report, the filled-band
timing and the hand-off check with both fault cases passed. The hand-off check
found 20 port arcs of each view within 0.54 ps (SS) and 0.60 ps (FF) of the
block's own timing.

Not checked
-----------

The recovery leaves setup at +2.1 ps at SS, its derived margin, so the
recovered block has almost no setup margin at sign-off, and +3.7 ps with the
M7 bands filled. The clock tree's worst pin is 1.1 ps under its limit at SS.
The memories' timing and leakage rest on their typical-only views. The DRC
deck ran on 173 of the die's 864 windows. IR drop is with ideal supplies on the
M9 straps.
