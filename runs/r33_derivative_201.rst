r33 One-lane derivative with the mended loader
==============================================

The mended loader (run r31) changes the derivative's netlist as well, so it
was laid out again and signed off. ``make signoff PRODUCT=l1
SIGNOFF_OPTIONS=--record`` ran on eight threads in the working build, on the
sources of commit 98f5bc3, with the locked files beside it. It started at
13:31, shared the machine with the end of run r32 and a CI run, took 74
minutes, and ended with exit 0::

  SIGNOFF PASS euporie_swa_l1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  leakage_recovery: as routed: setup SS 38.9 ps
  PASS
  SIGNOFF PASS euporie_swa_l1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: build/l1/flow/signoff_euporie_swa_l1.status passed
  signoff: build/l1/eco/signoff_euporie_swa_l1_eco.status passed

Every project check and every fault case passed. The run wrote the rows of
both configurations into ``runs/signoff.csv``. The routed DEF (SHA-256
afcbf369...) is the same as that of the trial layout below and of the CI run
at commit 98f5bc3.

The clock transition at the memory chains
-----------------------------------------

The first layout of the mended RTL (commit 42aa42d, the settings of run r29)
routed clean, but ``make ci`` failed its route check on the flow's timing of
the routed layout at SS::

  clkbuf_memory_13_1/A                   70.00   80.80  -10.80 (VIOLATED)
  clkbuf_memory_5_1/A                    70.00   73.54   -3.54 (VIOLATED)
  u_region_v1.u_clock_gate.u_icg/GCLK    70.00   72.87   -2.87 (VIOLATED)

The new placement started the chains of ``u_region_k1`` and ``u_region_v1``
at the same tree net, and each clock gate, already at ICGx4 after three rounds
of upsizing, drove about 100 um to its chain's next buffer. Run r29 had met
the limit with 68.3 ps at the same kind of pin. Commit 98f5bc3 puts a BUFx12f
beside each such gate to drive the chain (``MEMORY_CLOCK_GATE_BUFFER``, set
for the derivative only). On the trial layout no pin was over the limit, the
tree step upsized 14 buffers in two rounds against 63 in three, and the
routed setup and hold on the router's extraction read +34.3 and +6.2 ps
(before: +40.5 and +6.4 ps). Sign-off's extraction gives the worst tree pin
as 60.2 ps at SS, at ``clkbuf_1_0_0_clk/A``, a trunk buffer.

Results
-------

Run r29's column is the derivative's first pass, before the mend.

+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| figure                               | routed                     | recovered                  | r29, recovered              |
+======================================+============================+============================+=============================+
| setup at SS / TT / FF                | +39.5 / +207.5 / +250.6 ps | +2.0 / +159.8 / +220.0 ps  | +2.2 / +182.8 / +234.4 ps   |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| hold at SS / TT / FF                 | +16.2 / +11.7 / +6.4 ps    | +21.0 / +12.5 / +6.1 ps    | +20.3 / +12.2 / +6.4 ps     |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| shift mode, setup at SS / hold at FF | +6,545.8 / +6.4 ps         | +6,516.8 / +6.1 ps         | +6,395.7 / +6.4 ps          |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| power at SS on the workload run      | 96.220 mW                  | 95.769 mW                  | 96.015 mW                   |
| (estimate)                           |                            |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| static IR drop at SS, VDD / VSS      | 0.72% / 0.75%              | 0.71% / 0.75%              | 0.79% / 0.90%               |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| Vt mix, SLVT / LVT / RVT             | 6.0 / 15.1 / 79.0%         | 1.7 / 8.4 / 89.9%          | 2.2 / 6.2 / 91.6%           |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| TT leakage of the standard cells     | 0.0659 mW                  | 0.0366 mW                  | 0.0376 mW                   |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| placed cells, registers              | 62,233 (1,034 spares),     | the same                   | 62,452, 15,596              |
|                                      | 15,596                     |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| hold buffers: memory pins, ports,    | 747: 149, 364, 104, 120,   | the same                   | 510: 22, 331, 92, 60, 5     |
| scan, register to register, other    | 10                         |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| utilization at the start, placed,    | 62.6%, 63.4%, 63.8%        | the same                   | 62.6%, 63.4%, 64.2%         |
| routed                               |                            |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| group and region time                | 32,768 and 139,532 cycles (limits 32,768 and 141,536)   | the same                    |
+--------------------------------------+---------------------------------------------------------+-----------------------------+

Clocks (``make check-clocks PRODUCT=l1`` on sign-off's extraction of the
recovered layout): the ``clk`` means at SS, TT and FF are 266.6, 206.3 and
174.8 ps (run r29: 276.3, 215.5, 183.9), ``ctl_clk`` 106.4, 78.3 and 63.6 ps
(121.1, 90.5, 74.5), the ``clk`` skew at SS is 40.3 ps, the port registers lie
-11.2 to +4.8 ps from the mean at SS (limit 30 ps), and the worst clock tree
pin is 60.2 ps at SS. The mean is free for the derivative.

Port slacks of the recovered layout (``make port-margins PRODUCT=l1``), setup
at SS and hold at FF in func, in ps: stream inputs +62.9 / +11.1, ``in_ready``
+20.0 / +113.3, ``out_ready`` +201.5 / +20.9, stream outputs +63.3 / +38.0,
control port inputs +2,021.4 / +15.5 and outputs +2,206.5 / +70.7,
``scan_in[0:15]`` +34.9 / +15.4 and ``scan_out[0:15]`` +7.7 / +28.6. The test
outputs keep 7.7 ps, against +30.7 ps in run r29; not traced.

Hold buffers at memory pins are 149, against 22 in run r29: 79 on the write
data of the south output bank, 18 of ``u_region_k2``, 16 of ``u_region_v2``
and 36 on seven other memories. The tree step chose the bank's start at level
5, the lowest with no negative hold slack on the placement estimate
(``0:-4756.9 1:-3115.4 2:-1785.7 3:-919.4 4:-0.4 5:0.0 6:0.0``), again with
no margin. The buffer beside each gate adds a stage to every chain, which the
timed choice counts; its share in the rise was not separated from the new
placement's.

The hold margins check: the router's extraction was at most 3.73 ps
optimistic at registers and 8.23 ps at memories against sign-off's, within the
routed margins of 6 and 12 ps. The recovery's session agreed with fresh
sessions within 0.0000 ps at the 260 endpoints within 14.0 ps of the worst,
and sign-off read +2.0 ps on the recovered layout.

Placed timing and routing
-------------------------

``make report-place PRODUCT=l1``, at SS before the tree: the logic paths read
-5.3 ps at worst (``g_lane[0].u_lane.key[127]`` to ``half_high[15][10]``), and
the scan output paths -71.3 ps, which end at +7.7 ps after the chains are
ordered behind the tree. Global routing left 100 edges over capacity (179 in
run r29), and detailed routing ended with no violation and no unrouted net.
