r32 Release 2.0.1: the two-lane block with the mended loader, figures recorded
==============================================================================

The mended loader (run r31) changes the two-lane netlist, so the block was laid
out again and signed off. ``make signoff SIGNOFF_OPTIONS=--record`` ran on
eight threads in the working build, on the sources of commit 82fca94 (later
commits change the derivative's settings and documents only), with the locked
files beside it. It built the block from synthesis to GDS with release 2.0's
outline, pin places, M7 bands and flow settings, ran the whole sign-off of the
routed layout, the leakage recovery on its extraction, the whole sign-off of
the recovered layout at 1.5 GHz and against the 1.35 GHz limits, and the
project's checks. It started at 11:17, shared the machine with the function
checks of run r31 and a CI run, took 135 minutes, and ended with exit 0::

  SIGNOFF PASS euporie_swa_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  leakage_recovery: as routed: setup SS 33.2 ps
  PASS
  SIGNOFF PASS euporie_swa_1g5_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_1g5_compat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  equivalence: PASS
  vt_mix: PASS (SLVT at most 28%, RVT at least 35%)
  check_handoff: slow port arcs: largest difference 5.43 ps
  pins: 421 here, 421 in release 1.3, 0 with other shapes
  signoff: build/eco/signoff_euporie_swa_1g5_compat.status passed

Every project check and every fault case passed. The record check is not
applicable in a ``--record`` run; the run wrote the rows of the three
configurations into ``runs/signoff.csv``. The check of release 2.0's sums left
``make signoff`` with this run (commit 82fca94): the layouts are new. The
routed DEF (SHA-256 b2993b89...) is the same as that of the first layout of
the mended RTL, made before the scan stitch change of commit 42aa42d.

Results
-------

Release 2.0's column is its record run r25.

+------------------------------------------+----------------------+---------------------------+---------------------------+
| figure                                   | routed               | recovered                 | release 2.0, recovered    |
+==========================================+======================+===========================+===========================+
| setup at SS, func, 666.6 ps              | +37.8 ps             | +1.9 ps                   | +2.1 ps                   |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| setup at SS, func, 740.7 ps              |                      | +56.8 ps (compatibility)  | +76.2 ps                  |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| setup at SS with the M7 bands filled     | +39.5 ps (router's   | +2.6 ps (router's         | +3.3 ps                   |
|                                          | extraction)          | extraction)               |                           |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| hold at SS / FF, func and shift          | +19.6 / +5.5 ps      | +19.3 / +5.5 ps           | +22.9 / +4.6 ps           |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| power at SS, workload run (estimate)     | 119.727 mW           | 118.764 mW at 1.5 GHz,    | 119.207 and 107.486 mW    |
|                                          |                      | 107.080 mW at 1.35 GHz    |                           |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| static IR drop at SS, VDD / VSS          | 1.20% / 1.04%        | 1.20% / 1.04% (1.08% /    | 0.93% / 1.34%             |
|                                          |                      | 0.94% at 1.35 GHz)        |                           |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| Vt mix, SLVT / LVT / RVT                 | 8.2 / 21.3 / 70.5%   | 2.5 / 14.4 / 83.1%        | 3.3 / 12.9 / 83.8%        |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| TT leakage of the standard cells         | 0.1083 mW            | 0.0602 mW                 | 0.0704 mW                 |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| placed cells, registers, hold buffers    | 80,740, 19,772,      | the same                  | 81,461, 19,772, 1,996     |
|                                          | 1,013                |                           |                           |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| utilization at the start, placed, routed | 64.0%, 64.8%, 65.4%  | the same                  | 64.0%, 65.5% routed       |
+------------------------------------------+----------------------+---------------------------+---------------------------+
| region and group time                    | 74,001 and 16,384 cycles                         | the same                  |
+------------------------------------------+----------------------+---------------------------+---------------------------+

The mean clock insertion delays at SS, TT and FF are 291.3, 222.0 and 185.0 ps
for ``clk`` and 181.0, 137.8 and 114.4 ps for ``ctl_clk`` on the routed
layout (release 1.3: 292.6, 219.8, 179.3 and 178.4, 135.2, 111.0 ps;
differences -1.3, +2.2, +5.7 and +2.6, +2.6, +3.4 ps, against +8.0 ps at
worst for release 2.0), and the recovered layout reads the same within
0.1 ps. The port registers lie within 7.0 ps of the mean clock arrival (at
FF), the ``clk`` skew is 35.8 ps at SS, and the worst clock tree pin is
56.1 ps at SS (``clkbuf_2_3__f__023688_/A``). The clock aims of release 2.0
were kept; they held on this layout without being set again.

The worst static drop, 1.20% on VDD at 1.5 GHz, is at ``clkbuf_memory_12_1``,
a buffer of a memory's clock chain at (50.4, 189.3) um.

Hold buffers by class (``make hold-buffers``): 431 at memory pins, 430 at
ports, 99 on scan paths, 48 between registers and 5 others, 1,013 in all
against release 2.0's 1,098, 613, 178, 92 and 15 (1,996). The memory chains
are built by release 2.0's rule, so the fall at memory pins comes from where
this placement put the chains' starts; it was not traced memory by memory.

The leakage recovery swapped 6,302 logic cells from LVT to RVT, 1,989 from
SLVT to RVT and 2,174 from SLVT to LVT, and 1,798 flip-flops from LVT to RVT,
101 from SLVT to RVT and 297 from SLVT to LVT, none undone for hold. Its
session agreed with fresh sessions within 0.0000 ps at the 680 endpoints
within 14.0 ps of the worst. Sign-off read +1.9 ps at SS against the
session's +2.0 ps, 0.1 ps lower, well inside the 2 ps setup margin.

Port slacks of the recovered layout (``make port-margins`` and ``make
port-margins-compat``), setup at SS at 666.6 / 740.7 ps and hold at FF, in
ps; release 2.0's from run r25:

+-----------------------------+---------------------------+---------------------------+
| ports                       | release 2.0.1             | release 2.0               |
+=============================+===========================+===========================+
| stream inputs               | +57.7 / +131.8 / +17.6    | +51.4 / +125.5 / +17.6    |
+-----------------------------+---------------------------+---------------------------+
| ``in_ready``                | +19.7 / +93.8 / +85.4     | +14.3 / +88.4 / +95.9     |
+-----------------------------+---------------------------+---------------------------+
| ``out_ready``               | +75.9 / +150.0 / +28.9    | +110.4 / +184.5 / +24.3   |
+-----------------------------+---------------------------+---------------------------+
| stream outputs              | +58.5 / +132.6 / +34.7    | +10.6 / +84.7 / +29.3     |
+-----------------------------+---------------------------+---------------------------+
| ``scan_in[0:15]``           | +7.1 / +59.0 / +28.8      | +38.5 / +90.4 / +21.6     |
+-----------------------------+---------------------------+---------------------------+
| ``scan_out[0:15]``          | +16.0 / +67.9 / +48.5     | +12.7 / +64.6 / +55.0     |
+-----------------------------+---------------------------+---------------------------+

With the M7 bands filled, on OpenROAD's extraction, the test ports read
``scan_in[0:15]`` at +6.4 ps and ``scan_out[0:15]`` at +9.4 ps at SS at
666.6 ps. The stream input group now holds the new path from ``in_valid``
through one gate to ``in_ready_q``; the group's worst setup slack is
+57.7 ps. The test input paths keep less slack than release 2.0's and the
stream outputs more; neither was traced path by path.

Placed timing
-------------

``make report-place`` on this layout's placement, at SS before the clock tree:
the worst paths are from ``u_loader.even_q[43]`` into the write data of four
region buffers (-161.4 ps, of which 525.8 ps is wire on the placement
estimate, before repair), then scan output paths (-131.9 ps), then the lane's
accumulators (-44.0 ps). The routed layout meets setup with +37.8 ps.
Release 2.0 placed at -52.3 ps on its logic paths and -127.3 ps on its scan
output paths. The loader's path was not traced further.

Global routing left 171 edges over capacity, as release 2.0's layout did, and
detailed routing ended with no violation and no unrouted net.
