r25 Release 2.0 with gated memory clocks, figures recorded
==========================================================

A clean clone of commit 79075a7, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_OPTIONS=--record`` on eight threads. It
built the 1.5 GHz block from synthesis to GDS, with each memory's clock gated
by its chip enable (run r24), ran the whole sign-off of the routed layout, the
leakage recovery on its extraction, the whole sign-off of the recovered layout
at 1.5 GHz and against the 1.35 GHz limits, and the project's checks. It
started at 15:53 and took 78 minutes, and ``make signoff`` ended with exit 0::

  SIGNOFF PASS euporie_swa_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  leakage_recovery: as routed: setup SS 35.8 ps
  PASS
  SIGNOFF PASS euporie_swa_1g5_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_1g5_compat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  equivalence: PASS
  vt_mix: PASS (SLVT at most 28%, RVT at least 35%)
  check_spares: PASS (0.8 s)
  check_handoff: slow port arcs: largest difference 5.98 ps
  signoff: build/eco/signoff_euporie_swa_1g5_compat.status passed

Every project check and every fault case passed. The record check is not
applicable in a ``--record`` run; the run wrote the rows of the three
configurations into ``runs/signoff.csv`` (commit df2b77c). The routed DEF is
byte-identical to that of trial t6 of run r24.

Results
-------

+------------------------------------------+----------------------+---------------------------+
| figure                                   | routed               | recovered                 |
+==========================================+======================+===========================+
| setup at SS, func, 666.6 ps              | +37.4 ps             | +2.1 ps                   |
+------------------------------------------+----------------------+---------------------------+
| setup at SS, func, 740.7 ps              |                      | +76.2 ps (compatibility)  |
+------------------------------------------+----------------------+---------------------------+
| setup at SS with the M7 bands filled     | +38.3 ps (router's   | +3.3 ps (router's         |
|                                          | extraction)          | extraction)               |
+------------------------------------------+----------------------+---------------------------+
| hold at SS / FF, func and shift          | +16.1 / +4.7 ps      | +22.9 / +4.6 ps           |
+------------------------------------------+----------------------+---------------------------+
| power at SS, workload run (estimate)     | 120.981 mW           | 119.207 mW at 1.5 GHz,    |
|                                          |                      | 107.486 mW at 1.35 GHz    |
+------------------------------------------+----------------------+---------------------------+
| static IR drop at SS, VDD / VSS          | 0.93% / 1.34%        | 0.93% / 1.34% (0.83% /    |
|                                          |                      | 1.21% at 1.35 GHz)        |
+------------------------------------------+----------------------+---------------------------+
| Vt mix, SLVT / LVT / RVT                 | 12.4 / 18.4 / 69.3%  | 3.3 / 12.9 / 83.8%        |
+------------------------------------------+----------------------+---------------------------+
| TT leakage of the standard cells         | 0.1617 mW            | 0.0704 mW                 |
+------------------------------------------+----------------------+---------------------------+
| placed cells, registers, hold buffers    | 81,461, 19,772,      | the same                  |
|                                          | 1,996                |                           |
+------------------------------------------+----------------------+---------------------------+
| region and group time                    | 74,001 and 16,384 cycles                         |
+------------------------------------------+----------------------+---------------------------+

The mean clock insertion delays at SS, TT and FF are 291.1, 223.1 and 187.3 ps
for ``clk`` and 177.2, 136.5 and 114.6 ps for ``ctl_clk`` (release 1.3:
292.6, 219.8, 179.3 and 178.4, 135.2, 111.0 ps; differences -1.5, +3.3, +8.0
and -1.2, +1.3, +3.6 ps), the port registers lie within 14.0 ps of the mean
clock arrival, and the worst clock tree pin is 56.4 ps at SS. The floorplan
check read 64.0% starting utilization in the fixed outline and 65.5% after
routing. The worst static drop, 1.34% on VSS, is at ``clkbuf_memory_5_1``, a
buffer of a memory's clock chain at (122.5, 177.1) um; release 1.3's was
1.38%.

Hold buffers by class: 1,098 at memory pins, 613 at ports, 178 on scan
paths and 92 between registers (``make hold-buffers``; run r22 had 56, 393,
141 and 113). The gate adds a stage to each memory's clock chain. The clock
tree step predicted the chains of ``u_region_k0``, ``k2``, ``v0`` and ``v2``
and of both output banks, three or four buffers long, to reach their memories
no earlier than the nearest leaf's registers instead of 25 ps before them
(for example 196.1 ps against the leaf's 195.7 ps for ``u_region_v0``), since
a chain climbs at most three levels. Those six memories take 1,055 of the
1,098 buffers, on their write data and enables, against the memories' 50 ps
hold time. The ports most likely took more because ``clk`` arrives 4.8 ps
later than in r22, which the input hold at the stream pins pays for; this was
not traced path by path. The total stays within the limit of 5,433.

Placed timing at SS before the tree (``make report-place`` on this run's
placement): -52.3 ps on the logic paths, from ``u_normalizer.pending[0]`` to
the output bank's macro through 17 levels, and -127.3 ps on the scan output
paths, whose chains end beside their pins only once they are ordered again
after the tree. The routed layout meets setup with +37.4 ps.

.. image:: ../doc/images/layout.png
   :width: 480
