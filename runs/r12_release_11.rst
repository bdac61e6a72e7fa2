r12 Release 1.1: make signoff from a clean checkout
===================================================

Release 1.1 is commit 7b103ed. A clean clone of that commit, with ``build/``
empty, ran ``make signoff SIGNOFF_OPTIONS=--release``, so that both sign-off
runs applied the release bars and compared their figures with
``runs/signoff.csv`` of run r11. It started at 17:16 and ended at 18:16,
60 minutes in all on eight threads, with exit 0::

  SIGNOFF PASS euporie_swa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  signoff: build/flow/signoff_euporie_swa.status passed
  signoff: build/eco/signoff_euporie_swa_eco.status passed
  real	59m49.980s
  make signoff exit 0

The lock check found no locked files beside the clone's folder and was not
applicable in the run. Run afterwards on the same clone with the locked files
in place (``signoff run ... --only lock``, an output folder of its own), it
passed for both configurations (3 of 3 and 2 of 2 items).

Every figure of the two sign-off reports equals run r11's, and the recovered
layout (``build/eco/final.def``) is byte for byte that of r11: the flow
repeats exactly at its fixed thread count. The figures of
``runs/r11_record_11.rst``, the README and the integration notes are therefore
release 1.1's: 76,914 placed cells, 1,019 hold buffers, setup +27.1 ps routed
and +2.1 ps recovered at SS, hold +5.5 and +5.4 ps at FF, 161.573 mW at SS on
the workload run (estimate), 0.0422 mW of TT cell leakage after recovery.

The project's checks all passed: floorplan, layout, equivalence of both
netlists, four-state reset, scan shift of all 17 chains on both netlists, Vt
mix on both layouts, clock report on both (worst tree pin 65.2 ps at SS) and
its fault case, filled-band timing on both, one-lane bench (32,767 cycles a
group), the hold buffer census (1,019) and its fault case, the hold margin check
and its fault case, and the hand-off check, now with the limits derived again,
with its two fault cases::

  check_handoff: slow port arcs: largest difference 6.00 ps
  check_handoff: fast port arcs: largest difference 2.83 ps
  check_handoff: passed

``make handoff-nominal`` and ``make port-margins`` ran in the same target and
gave r11's figures (in the integration notes).

Probe of the recovery's hold gate
---------------------------------

The recovery's hold check at swapped flip-flops was run once with a hold margin
of 100 ps (``ECO_HOLD_MARGIN=100``) on r11's routed layout, outside the make
target. It undid all 1,340 flip-flop swaps (``flip-flops: 0 swaps kept, 1340
undone for hold at FF``) and kept the logic swaps; the TT cell leakage was then
0.0559 mW, so the layout of r11 meets the leakage target even without the
flip-flop swaps. The final hold check of the recovery, which compares hold at
FF with the routed layout's, was not seen to fail on a bad input.
