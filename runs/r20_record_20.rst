r20 Release 2.0 flow, first record
==================================

A clean clone of commit 37f58b8, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_OPTIONS=--record`` on eight threads. It
built the 1.5 GHz block from synthesis to GDS, ran the whole sign-off of the
routed layout, the leakage recovery on its extraction, the whole sign-off of
the recovered layout at 1.5 GHz and against the 1.35 GHz limits, and then the
project's checks. It started at 11:10 and was stopped at 13:02, in the
hand-off checks, once its abstract showed moved pins (below)::

  SIGNOFF PASS euporie_swa_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  leakage_recovery: PASS, setup SS 37.2 -> 2.1 ps, hold FF 4.8 -> 4.8 ps
  SIGNOFF PASS euporie_swa_1g5_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_1g5_compat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  equivalence: FAIL, no proof (exit 2)
  make[1]: *** [Makefile:309: equivalence] Error 2
  make[1]: *** [Makefile:414: equivalence-eco] Error 2
  check_handoff: passed

The record check is not applicable in a ``--record`` run; the run wrote the
rows of the three configurations into ``runs/signoff.csv``, which run r22
replaced.

Pins
----

The floorplan had placed the pins by wire length inside their regions on each
edge, as for release 1.0, and the 1.5 GHz netlist drew 210 of the 421 pins to
other places than release 1.3's. The comparison of this run's abstract with
release 1.3's (``scripts/compare_lef.py``, run by hand before ``make`` reached
``check-lef``) found them::

  pins: 421 here, 421 in release 1.3, 210 with other shapes
  FAIL pin clk has 1 shapes removed and 1 added

Sign-off has no rule on it. Commit 166d340 fixes every signal pin at release 1.3's place from a
table written from that abstract. The fixed pins moved the placement and so the
clock tree, whose insertion delay then needed the changes of commit d72b792.
The record was made again as run r22, and these figures are superseded.

Equivalence
-----------

Both equivalence checks of the project ended without an answer. The checker
paired no registers: the 1.5 GHz RTL holds registers that the golden keeps
apart and synthesis joins, such as bit 0 of 3 x acc beside bit 0 of acc in the
normalizer, and the routed netlist has them once. Bisecting over the commits
of the grade on trial layouts showed the fault to come with the normalizer
change (2841be3): the ports change alone and the flow changes passed in 45 s.
Commit 3296614 lets synthesis write its stages, which name the fate of every
register and do not change the netlist (byte-identical), and the equivalence
job takes them as hints. With them the routed and the recovered netlists of
this run were proved equivalent to the RTL in 13 s each, and the check's fault
case, with the gate in front of the ``csr_ack`` buffer changed, ended in a
difference (exit 1) in 51 s. The eco check of this run was stopped after 8
minutes, since it could only end without an answer.

Results
-------

+------------------------------------------+----------------------+---------------------------+
| figure                                   | routed               | recovered                 |
+==========================================+======================+===========================+
| setup at SS, func, 666.6 ps              | +37.4 ps             | +2.1 ps                   |
+------------------------------------------+----------------------+---------------------------+
| setup at SS, func, 740.7 ps              |                      | +71.9 ps (compatibility)  |
+------------------------------------------+----------------------+---------------------------+
| hold at SS / FF, func and shift          | +9.9 / +4.8 ps       | +13.1 / +4.8 ps           |
+------------------------------------------+----------------------+---------------------------+
| power at SS, workload run (estimate)     | 191.031 mW           | 188.773 mW at 1.5 GHz,    |
|                                          |                      | 170.091 mW at 1.35 GHz    |
+------------------------------------------+----------------------+---------------------------+
| static IR drop at SS, VDD / VSS          | 1.03% / 1.19%        | 1.03% / 1.19%             |
+------------------------------------------+----------------------+---------------------------+
| Vt mix, SLVT / LVT / RVT                 | 15.9 / 14.9 / 69.1%  | 3.1 / 10.9 / 86.0%        |
+------------------------------------------+----------------------+---------------------------+
| TT leakage of the standard cells         | 0.1824 mW            | 0.0652 mW                 |
+------------------------------------------+----------------------+---------------------------+
| placed cells, registers, hold buffers    | 80,310, 19,772, 949  | the same                  |
+------------------------------------------+----------------------+---------------------------+
| region and group time                    | 74,001 and 16,384 cycles                         |
+------------------------------------------+----------------------+---------------------------+

The mean clock insertion delays at SS, TT and FF are 287.3, 221.2 and 186.3 ps
for ``clk`` and 172.9, 130.5 and 107.4 ps for ``ctl_clk`` (release 1.3: 292.6,
219.8, 179.3 and 178.4, 135.2, 111.0 ps), and the worst clock tree pin is
64.5 ps at SS. The floorplan check read 64.0% starting utilization in the fixed
outline and 65.5% after routing. The path from the routed layout to the
checks is deterministic at a fixed thread count.

The two fixes of release 1.3
----------------------------

Each fix was taken out of commit 37f58b8 on a trial layout of its own, routed
on four threads and timed on the router's extraction, to see its cost:

+-----------------------------------+-------------+-------------------+---------------------+
| figure                            | r20         | without the M5    | without legalizing  |
|                                   |             | row-end straps    | before upsizing     |
+===================================+=============+===================+=====================+
| worst clock tree pin at SS        | 57.4 ps     | 54.1 ps           | 59.6 ps             |
+-----------------------------------+-------------+-------------------+---------------------+
| setup at SS / hold at FF          | +32.2 / +6.3| +27.7 / +6.2 ps   | +35.6 / +6.8 ps     |
+-----------------------------------+-------------+-------------------+---------------------+
| hold buffers                      | 949         | 839               | 991                 |
+-----------------------------------+-------------+-------------------+---------------------+
| M5 capacity in global routing     | 2,096,036   | 2,118,226         | 2,096,036           |
+-----------------------------------+-------------+-------------------+---------------------+
| edges over capacity after global  | 116         | 111               | 100                 |
| routing                           |             |                   |                     |
+-----------------------------------+-------------+-------------------+---------------------+

The straps take 1.0% of the M5 tracks and 5 more congested edges. The worst
static drop on VDD fell from release 1.3's 1.38% to 1.03%, and moved away from
the channel's mouth to the index lists. The trial without the straps was not
signed off, so its drop was not measured. The hold buffer counts of the trials
differ by more than either fix explains and were not traced further. Legalizing
before upsizing took the worst tree pin from 59.6 to 57.4 ps on the router's
extraction; at sign-off it is 64.5 ps, against release 1.3's 68.2 ps.
