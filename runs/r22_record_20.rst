r22 Release 2.0 flow, figures recorded
======================================

A clean clone of commit d72b792, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_OPTIONS=--record`` on eight threads. It
built the 1.5 GHz block from synthesis to GDS with every signal pin fixed at
release 1.3's place, ran the whole sign-off of the routed layout, the leakage
recovery on its extraction, the whole sign-off of the recovered layout at
1.5 GHz and against the 1.35 GHz limits, and the project's checks. It started
at 13:02 and took 79 minutes::

  SIGNOFF PASS euporie_swa_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  leakage_recovery: PASS, setup SS 37.1 -> 2.0 ps, hold FF 5.6 -> 5.2 ps
  SIGNOFF PASS euporie_swa_1g5_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_1g5_compat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  equivalence: PASS
  check_handoff: passed
  pins: 421 here, 421 in release 1.3, 0 with other shapes
  make[1]: *** [Makefile:302: check-clocks-fault] Error 1
  make[1]: *** [Makefile:438: check-eco-hold-fault] Error 2
  signoff: build/eco/signoff_euporie_swa_1g5_compat.status passed
  make: *** [Makefile:673: signoff] Error 1

The record check is not applicable in a ``--record`` run; the run wrote the
rows of the three configurations into ``runs/signoff.csv``. The routed DEF is
byte-identical to that of the trial layout on which the clock aims were set,
since the flow repeats exactly at eight threads.

Two fault cases
---------------

Every check passed, and two fault cases did not show their check failing, so
``make signoff`` ended with exit 1. Both were bad inputs too mild for this
layout, and both were mended in the cases alone; the checks and the layout are
unchanged. The clock report's case weakened the first leaf buffer of the DEF,
which on this layout drives few registers, and the check still passed on it; it
now weakens the leaf buffer of the most loads (20), and the check fails on 20
tree pins (commit 39fe624, run by hand on this run's layout). The
recovery's hold case swapped the launch of the worst hold path at FF to SLVT,
but that launch is LVT and gains only 3.41 ps, so the case could not promise a
failure and stopped; it now takes the path whose launch gains most against its
slack (an RVT launch, 9.25 ps against 5.49 ps), and the recovery's hold check
fails at -7.6 ps in both modes on it (commit 4cc5a22, run by hand).

Results
-------

+------------------------------------------+----------------------+---------------------------+
| figure                                   | routed               | recovered                 |
+==========================================+======================+===========================+
| setup at SS, func, 666.6 ps              | +40.3 ps             | +2.1 ps                   |
+------------------------------------------+----------------------+---------------------------+
| setup at SS, func, 740.7 ps              |                      | +76.2 ps (compatibility)  |
+------------------------------------------+----------------------+---------------------------+
| hold at SS / FF, func and shift          | +13.9 / +5.6 ps      | +15.0 / +5.3 ps           |
+------------------------------------------+----------------------+---------------------------+
| power at SS, workload run (estimate)     | 190.772 mW           | 188.585 mW at 1.5 GHz,    |
|                                          |                      | 169.924 mW at 1.35 GHz    |
+------------------------------------------+----------------------+---------------------------+
| static IR drop at SS, VDD / VSS          | 2.13% / 2.15%        | 2.13% / 2.15%             |
+------------------------------------------+----------------------+---------------------------+
| Vt mix, SLVT / LVT / RVT                 | 15.9 / 17.4 / 66.7%  | 3.2 / 12.1 / 84.7%        |
+------------------------------------------+----------------------+---------------------------+
| TT leakage of the standard cells         | 0.1831 mW            | 0.0682 mW                 |
+------------------------------------------+----------------------+---------------------------+
| placed cells, registers, hold buffers    | 80,504, 19,772, 703  | the same                  |
+------------------------------------------+----------------------+---------------------------+
| region and group time                    | 74,001 and 16,384 cycles                         |
+------------------------------------------+----------------------+---------------------------+

The mean clock insertion delays at SS, TT and FF are 286.3, 220.8 and 186.2 ps
for ``clk`` and 180.7, 137.5 and 114.0 ps for ``ctl_clk`` (release 1.3: 292.6,
219.8, 179.3 and 178.4, 135.2, 111.0 ps), and the worst clock tree pin is
61.1 ps at SS. The floorplan check read 64.0% starting utilization in the fixed
outline and 65.5% after routing. Placed timing at SS before the tree was
-34.9 ps on the logic paths and -126.1 ps on the scan output paths (``make
report-place`` on the same placement).

The worst static drop, 2.15% on VSS, sits at ``clkbuf_5_0_0_clk``, an SLVT
clock buffer at (80.6, 116.1) um at the west end of the channel between the
index lists, where release 1.3's worst drop was. In run r20, whose pins and
clock tree differed, the row-end straps had taken the drop there away (1.03%
on VDD); with the fixed pins the tree put an upper-level buffer, now SLVT, on
that spot again. It is within the 3% limit.

Power misses both limits by a little: 188.585 mW against 188.5 mW at 1.5 GHz
and 169.924 mW against 169.6 mW at 1.35 GHz. The leakage record gives the
split.
