r26 Release 2.0, release run
============================

A clean clone of commit df2b77c, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_OPTIONS=--release`` on eight threads:
the flow from synthesis to GDS, the whole sign-off of the routed layout, the
leakage recovery, the whole sign-off of the recovered layout at 1.5 GHz and
against the 1.35 GHz limits, each with the release bars, and the project's
checks on both layouts. It started at 17:13 and took 74 minutes, and ``make
signoff`` ended with exit 0::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS euporie_swa_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS euporie_swa_1g5_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS euporie_swa_1g5_compat: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: build/flow/signoff_euporie_swa_1g5.status passed
  signoff: build/eco/signoff_euporie_swa_1g5_eco.status passed
  signoff: build/eco/signoff_euporie_swa_1g5_compat.status passed

Every project check and every fault case passed. The record check compared
each configuration's figures with the rows that run r25 wrote into
``runs/signoff.csv`` and passed all 20 items. The routed and the recovered
DEF are byte-identical to run r25's, and every figure of the three
``report.json`` files equals run r25's except the simulator's run time, so
the figures in the README and in run r25's record are release 2.0's.

A release-bar run of the earlier commit e03212d, before the memory clocks
were gated, had also given SIGNOFF PASS for all three configurations against
run r22's record (83 minutes). It is not a release, because its power missed
both limits.
