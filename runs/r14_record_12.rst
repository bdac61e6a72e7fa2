r14 Release 1.2 record: make signoff with the spare islands
===========================================================

Run r14 is a ``make signoff SIGNOFF_OPTIONS=--record`` of commit e61aced from a
clean clone, with ``build/`` empty. It built the layout with its 47 spare
islands from synthesis, signed off the routed layout, recovered leakage,
signed off the recovered layout and ran every project check, in 54 minutes on
eight threads, with exit 0. The record option renewed ``runs/signoff.csv``.
Its routed and recovered layouts are byte for byte those of trial run r13::

  SIGNOFF PASS euporie_swa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       4 of 4 items passed
  signoff: build/flow/signoff_euporie_swa.status passed
  signoff: build/eco/signoff_euporie_swa_eco.status passed
  real	54m14.312s
  make signoff exit 0

.. image:: ../doc/images/layout.png
   :width: 480

Targets
-------

+------------------------------------------+--------------------------+---------------------+---------------------+
| target                                   | limit                    | routed              | recovered           |
+==========================================+==========================+=====================+=====================+
| spare islands placed as planned          | 47 of 22 cells           | 47, 1,034 cells     | the same, unchanged |
+------------------------------------------+--------------------------+---------------------+---------------------+
| placed standard cells, spares counted    | at most 82,000           | 78,249              | 78,249              |
+------------------------------------------+--------------------------+---------------------+---------------------+
| hold buffers                             | at most 5,433            | 972                 | 972                 |
+------------------------------------------+--------------------------+---------------------+---------------------+
| setup at SS, func                        | at least 0               | +42.1 ps            | +2.0 ps             |
+------------------------------------------+--------------------------+---------------------+---------------------+
| hold at SS and FF, both modes            | at least 0               | +11.7, +6.3 ps      | +20.1, +6.3 ps      |
+------------------------------------------+--------------------------+---------------------+---------------------+
| total power at SS, workload (estimate)   | below 162.521 mW         | 162.424 mW          | 161.538 mW          |
+------------------------------------------+--------------------------+---------------------+---------------------+
| TT leakage of the standard cells         | below 0.0637 mW          | 0.0945 mW           | 0.0408 mW, spares   |
|                                          |                          |                     | 0.000087 mW (0.21%) |
+------------------------------------------+--------------------------+---------------------+---------------------+
| SLVT share; RVT share after recovery     | at most 28%; at least 35%| 9.6%                | 2.2%; 84.2%         |
+------------------------------------------+--------------------------+---------------------+---------------------+
| port registers against the mean arrival  | within 30 ps             | 18.5 ps             | 18.3 ps             |
+------------------------------------------+--------------------------+---------------------+---------------------+
| clock transition at every tree pin       | 70 ps                    | 68.2 ps at SS       | 68.2 ps at SS       |
+------------------------------------------+--------------------------+---------------------+---------------------+
| static IR drop at SS                     | 3% per rail              | 1.39% VDD, 1.22% VSS| 1.38% VDD, 1.22% VSS|
+------------------------------------------+--------------------------+---------------------+---------------------+

The port budgets, the M7 bands (no signal shape in them, setup +3.7 ps with
them filled after recovery), the group and region times (same RTL as release
1.1) and every other target of the specification were met.

Reach of the spares
-------------------

``make check-spares`` on the routed layout, each unit's registers with the
largest and mean distance to the nearest island with a spare flip-flop, and
the fewest spares of each kind within the 42.5 um reach of any of its
registers::

  unit          registers  largest_um  mean_um  beyond_reach  min_ff  min_tielo  min_tiehi  min_nand  min_nor  min_inv  min_ao  min_oa  min_xor  min_buf
  g_lane[0]     2601       31.51       14.16    0             2       1          1          4         4        4        2       2       1        1
  g_lane[1]     2587       34.86       13.86    0             2       1          1          4         4        4        2       2       1        1
  u_csr         346        37.96       21.04    0             2       1          1          4         4        4        2       2       1        1
  u_gather      2435       36.86       16.49    0             2       1          1          4         4        4        2       2       1        1
  u_loader      772        24.98       13.64    0             4       2          2          8         8        8        4       4       2        2
  u_normalizer  2248       36.26       16.73    0             2       1          1          4         4        4        2       2       1        1
  u_outbuf      1506       40.69       18.05    0             2       1          1          4         4        4        2       2       1        1
  u_region_k0   257        20.66       10.17    0             4       2          2          8         8        8        4       4       2        2
  u_region_k1   257        26.76       14.11    0             4       2          2          8         8        8        4       4       2        2
  u_region_k2   257        21.09       12.37    0             4       2          2          8         8        8        4       4       2        2
  u_region_k3   257        28.38       14.56    0             4       2          2          8         8        8        4       4       2        2
  u_region_q0   257        21.09       14.50    0             4       2          2          8         8        8        4       4       2        2
  u_region_q1   257        21.09       12.08    0             4       2          2          8         8        8        4       4       2        2
  u_region_q2   257        21.09       13.44    0             4       2          2          8         8        8        4       4       2        2
  u_region_q3   257        21.03       10.02    0             4       2          2          8         8        8        4       4       2        2
  u_region_v0   257        31.27       17.48    0             4       2          2          8         8        8        4       4       2        2
  u_region_v1   257        29.89       11.75    0             4       2          2          8         8        8        4       4       2        2
  u_region_v2   257        30.91       13.89    0             4       2          2          8         8        8        4       4       2        2
  u_region_v3   257        20.39       11.45    0             4       2          2          8         8        8        4       4       2        2
  u_sequencer   1424       21.79       14.31    0             4       2          2          8         8        8        4       4       2        2
  u_sorter      605        21.03       12.98    0             4       2          2          8         8        8        4       4       2        2
  check_spares: reach: 17608 registers in 21 units, nearest island with a spare flip-flop at most 40.69 um away (u_outbuf.read_valid_d2$_DFF_P_), 14.98 um on average, 0 beyond 42.5 um

Every register has at least one whole island, the cells of one planned fix,
within reach. The census found the 47 islands as planned on the placed,
routed and recovered layouts, every spare unchanged from placement. Its bad
inputs failed as they must: with ``spare_i46`` removed, the only island in
reach of 945 registers of the output buffer, the census missed the island and
the reach failed (farthest 73.20 um); with one NAND resized the census failed
on the master.

Closed items of release 1.1
---------------------------

- The recovery's final hold check at FF failed on its bad input, ten
  launching flip-flops of the worst hold paths swapped to SLVT::

    FAIL hold at FF in func mode is -7.2 ps, under 2.0 ps, from u_gather.v_line[9][22]$_DFF_P_/QN to g_lane[0].u_lane.weighted_high[3][4]$_DFF_P_/SI

- The agreement check judged the 586 endpoints within 14 ps of the worst, and
  the recovery's session agreed with the fresh session at every one
  (``within 0.0000 ps``). Its bad input, one endpoint raised by 1.5 ps, failed.
  The five endpoints of r11 were scan outputs whose port budgets counted from a
  reference register that the flip-flop swaps had moved to another branch of
  the tree; the recovery now reads the constraints again after each flip-flop
  swap (18 times in this run).
- The hand-off check passed on release 1.2's views with csr_req's hold time
  5.82 ps pessimistic at SS and 2.77 ps at FF, and ``make handoff-trace``
  traced every arc: 5.67 ps of the 5.82 lie on the AO32x1 ``_101348_``, as in
  r10 (5.74 ps) and r11 and r12 (6.00 ps). The limit of 6.6 ps is the largest
  of these and the largest difference on any other setup or hold arc
  (0.59 ps, r10). Its bad input, csr_req's slow hold tables raised by 1 ps,
  failed.

Other checks
------------

Every project check passed: floorplan and layout, equivalence of both
netlists, four-state reset, scan shift of all 17 chains on both netlists, Vt
mix on both layouts, clock report on both and its fault case, filled-band
timing on both, one-lane bench (32,767 cycles a group), hold buffer census
(972) and its fault case, hold margins and their fault case, spare census and
reach with its fault cases, spare leakage, the recovery's two fault cases, the
hand-off check with its two fault cases, the nominal-view comparison, the port
arc trace with its fault case, and the port margins.
