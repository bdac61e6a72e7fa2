r30 Release 2.0 rebuilt byte for byte beside the derivative
===========================================================

A clean clone of commit 786fa77, the first commit with both products, with
``build/`` empty and the locked files beside it (the lock now holds the
derivative's limits too), ran ``make signoff SIGNOFF_OPTIONS=--release`` on
eight threads with an empty home folder. It started at 23:13 and took 71
minutes, and ``make signoff`` ended with exit 0::

  SIGNOFF PASS euporie_swa_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS euporie_swa_1g5_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS euporie_swa_1g5_compat: 30 passed; not applicable: antenna, rebuilt, levels, faults
  sha256sum --check runs/release_20.sha256
  build/flow/final.def: OK
  build/eco/final.def: OK
  signoff: build/eco/signoff_euporie_swa_1g5_compat.status passed

The new check of the release 2.0 sums passed on both layouts, and its fault
case, the sums with the first digit changed, failed as it must
(``build/flow/final.def: FAILED``). The record check passed 20 of 20 items in
each configuration, so every main figure lies within 2% of run r25's rows of
``runs/signoff.csv``, and they are in fact equal: setup at SS +37.4 ps routed,
+2.1 ps recovered and +76.2 ps against the 1.35 GHz limits, hold at FF +4.7
and +4.6 ps, power 120.981, 119.207 and 107.486 mW, IR drop 1.34%. Every
project check and fault case passed, among them the hand-off views (slow port
arcs within 5.98 ps of the block) and the LEF's pins, identical to release
1.3's.

Later commits
-------------

After 786fa77, commit d8a7adf let the leakage recovery and the checks take
the product's SDC (for the two-lane block still the 1.5 GHz grade's). The
recovery is the only one of these that writes a layout. In the same clone,
brought to commit 9ca6a1d, ``make check-release-20`` redid the recovery alone
(the flow's stages kept their stamps) and checked the sums again::

  sha256sum --check runs/release_20.sha256
  build/flow/final.def: OK
  build/eco/final.def: OK

The two-lane synthesis of the RTL with the product define is byte for byte
release 2.0's netlist (run r28), and ``make route`` of the two-lane block
rebuilt release 2.0's routed DEF before and after the clock tree script took
the derivative's settings.
