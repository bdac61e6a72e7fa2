r08 Release 1.0: make signoff from a clean checkout
===================================================

Release 1.0 is commit c99c4de. A clean clone of that commit, with ``build/``
a link to an empty folder, ran ``make signoff SIGNOFF_OPTIONS=--release``, so
that both sign-off runs applied the release bars and compared their figures
with ``runs/signoff.csv`` of run r07. It started at 05:31 and ended at 06:29,
58 minutes in all on eight threads.

Both whole sign-offs passed with the release bars, and the record check found
every recorded figure of r07 again::

  SIGNOFF PASS euporie_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed

The lock check compared the locked limits and passed in both runs. The layout,
the recovery and every figure equal those of run r07, which the flow repeats
exactly at its fixed thread count:

.. list-table::
   :header-rows: 1

   * - figure
     - routed layout
     - recovered layout
   * - setup at SS, func (ps)
     - +24.9
     - +2.1
   * - hold at FF (ps)
     - +14.0
     - +14.0
   * - cell area (um2)
     - 13,299
     - 13,299
   * - wire length (um)
     - 833,698
     - 833,698
   * - power at SS on the workload run (mW, estimate)
     - 163.6
     - 162.5

The project's checks passed on both layouts, with the same figures as in r07:
equivalence of the routed and the recovered netlist with the RTL, the
four-state reset check, the scan shift of all 17 chains, the Vt mix (3.4% SLVT,
9.7% LVT, 86.8% RVT after recovery), the clock report at every corner and mode
(worst tree pin 68.9 ps at SS), its fault case, the filled-band timing (setup
+32.8 ps routed and +3.7 ps recovered, with the bands filled), the one-lane
bench, and the hand-off check with its two fault cases (port arcs within
0.54 ps at SS and 0.60 ps at FF). The recovery swapped the same 7,867, 4,509
and 3,865 cells as in r07::

  make signoff exit 0
  signoff: build/flow/signoff_euporie_swa.status passed
  signoff: build/eco/signoff_euporie_swa_eco.status passed
  real	57m52.035s

The one-lane run is not a sign-off bench, so the release bars did not judge
it; ``make check-one-lane`` ran it within the same ``make signoff``.
