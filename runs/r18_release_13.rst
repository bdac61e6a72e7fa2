r18 Release 1.3: make signoff from a clean checkout
===================================================

Release 1.3 is commit 7decdd8. A clean clone of that commit, with ``build/``
empty and the locked files beside its folder, ran ``make signoff
SIGNOFF_OPTIONS=--release``, so that all three sign-off runs applied the
release bars, ran the lock check and compared their figures with
``runs/signoff.csv`` of run r17. It started at 05:59 and took 88 minutes on
eight threads, with exit 0::

  PASS  lock         3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-base: both databases are release 1.2's
  PASS  lock         2 of 2 items passed
  PASS  frozen       10 of 10 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: build/metal/signoff_euporie_swa_metal_eco.status passed
  make signoff exit 0

The rebuilt recovered and routed layouts match release 1.2's sums, and the
fixed layout (``build/metal/final.def``) is byte for byte that of run r17, so
the figures of ``runs/r17_record_13.rst``, the README and the integration
notes are release 1.3's. The project's checks all passed with r17's results,
and the checks added after r17's commit ran as well: the port margins of the
fixed layout (``make port-margins-metal``) and the fix report, which now names
the layers of the new wiring (M2, M3 and M4).

A ``make ci`` in a clean clone of the same commit with an empty HOME passed
its 23 steps in 18 minutes on four threads.
