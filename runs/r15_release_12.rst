r15 Release 1.2: make signoff from a clean checkout
===================================================

Release 1.2 is commit d7f36bb. A clean clone of that commit, with ``build/``
empty, ran ``make signoff SIGNOFF_OPTIONS=--release``, so that both sign-off
runs applied the release bars and compared their figures with
``runs/signoff.csv`` of run r14. It started at 23:54 and took 62 minutes on
eight threads, with exit 0::

  PASS  lock         3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed
  PASS  frozen       4 of 4 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS euporie_swa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: build/flow/signoff_euporie_swa.status passed
  signoff: build/eco/signoff_euporie_swa_eco.status passed
  real	61m51.363s
  make signoff exit 0

The locked files stood beside the clone's folder, so the lock check ran in
both sign-offs and passed. The recovered layout (``build/eco/final.def``) is
byte for byte that of runs r13 and r14, and the record check found every
figure within its bar, so the figures of ``runs/r14_record_12.rst``, the
README and the integration notes are release 1.2's: 78,249 placed cells of
which 1,034 spares in 47 islands, 972 hold buffers, setup +42.1 ps routed and
+2.0 ps recovered at SS, hold +6.3 ps at FF, 161.538 mW at SS on the workload
run (estimate), 0.0408 mW of TT cell leakage after recovery, of which the
spares 0.000087 mW.

The project's checks all passed, with the same results as in run r14: the
spare census and reach (every register within 40.69 um of a spare flip-flop)
with their fault cases, the recovery's hold and agreement fault cases, the
hand-off check (csr_req's hold time 5.82 ps pessimistic at SS, 2.77 ps at FF)
with its fault cases, the port arc trace (40 arcs) and its fault case, the
hold buffer census (972) and every other check of ``make signoff``.
