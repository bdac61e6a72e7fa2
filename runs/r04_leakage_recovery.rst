r04 Leakage recovery on the routed block
========================================

Leakage recovery swaps standard cells to a slower, less leaky threshold flavour
on the routed database of run r03, keeping every placement and wire, and is
judged by its own sign-off configuration (``signoff/euporie_swa_eco.toml``)
with a ``[frozen]`` table against the layout of r03. The stage is
``flow/leakage_recovery.tcl``, run by ``make eco``. Clock-tree cells and
flip-flops are left alone.

First attempt
-------------

The script swapped cells in rounds in order of setup margin, in one session
with the SS and FF corners loaded, and undid a round's swaps on the paths that
fell under a 10 ps setup margin. It swapped 6,609 cells from LVT to RVT, 4,506
from SLVT to RVT and 3,323 from SLVT to LVT.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - first attempt
   * - Vt mix (SLVT / LVT / RVT)
     - 12.8% / 14.0% / 73.2%
     - 3.6% / 10.1% / 86.3%
   * - TT leakage of the standard cells (mW)
     - 0.118
     - 0.059
   * - TT leakage with the macros (mW, estimate)
     - 2.439
     - 2.379
   * - SS leakage of the standard cells (mW)
     - 0.838
     - 0.479
   * - setup at SS, script's own timing (ps)
     - +30.5
     - +10.1
   * - setup at SS, sign-off (ps)
     - +31.0
     - -27.5
   * - hold at FF, sign-off (ps)
     - +6.7
     - +9.4

The macros' 2.320 mW of TT leakage comes from their typical-only view and is an
estimate. The sign-off subset (slack, frozen, electrical, routing,
placement) failed::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 39 pins over; worst rebuffer7505/Y 0.4099 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.027547 ns (at least 0), g_lane[1].u_lane.dot[17] to
          g_lane[1].u_lane.scale_nibble_product[1][22]; 41 of 39351 endpoints miss
  PASS  frozen       4 of 4 items passed

Two causes were found. The session's incremental timing went stale after the
master swaps, so the script saw +10.1 ps where a fresh session on the written
DEF reads -27.55 ps on the same path. And the script did not check slew, so
buffers that drove large loads were swapped to flavours too weak for them.
The fix is to decide in a session with the SS corner alone, swap through the
timer so that its timing stays current, undo every swap whose pins break a
slew or capacitance limit, keep 20 ps of setup margin, and verify the written
layout in a fresh session before it is accepted.

Second attempt
--------------

The script now decides in a session with the SS corner alone, swaps through
the timer, undoes every swap of a round that drives a pin over a slew or
capacitance limit, and ends by timing the start and the written layout in
fresh sessions, failing if setup is negative or any limit is broken. At 20 ps
of margin its own timing still read +20.1 ps where the fresh session read
-12.8 ps, so the session's timing remains about 33 ps optimistic after the
swaps for a reason not found. The swaps are therefore made with 60 ps of
margin (``ECO_SETUP_MARGIN`` of 10 ps plus a session margin of 50 ps), and the
fresh session gives the verdict. Run with that margin, the script swapped 3,538
cells from LVT to RVT, 2,518 from SLVT to RVT and 3,449 from SLVT to LVT.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - second attempt
   * - Vt mix (SLVT / LVT / RVT)
     - 12.8% / 14.0% / 73.2%
     - 5.8% / 13.9% / 80.4%
   * - TT leakage of the standard cells (mW)
     - 0.1183
     - 0.0739 (37.5% less)
   * - TT leakage with the macros (mW, estimate)
     - 2.4385
     - 2.3941
   * - SS leakage of the standard cells (mW)
     - 0.8377
     - 0.5732 (31.6% less)
   * - setup at SS, fresh session (ps)
     - +30.2
     - +28.7
   * - setup at SS, sign-off (ps)
     - +31.0
     - +28.7
   * - hold at FF, sign-off (ps)
     - +6.7
     - +9.4

The sign-off subset on the recovered layout passed::

  PASS  placement    4 of 4 items passed
  PASS  frozen       4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      5 of 5 items passed
  SIGNOFF PARTIAL euporie_swa_eco (not signed off): 5 passed

Not run: the whole sign-off of the recovered layout (``make signoff-eco``),
so its DRC, LVS, power, IR drop, equivalence and gate-level checks are open.
The 50 ps session margin was set from one failing run and leaves part of the
possible recovery unused, and the script times the func mode only (shift
passed in the sign-off subset).
