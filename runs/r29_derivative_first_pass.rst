r29 One-lane derivative, first full pass
========================================

A clean clone of commit d85c145, with ``build/`` empty and the locked files
beside it, ran ``make signoff PRODUCT=l1 SIGNOFF_OPTIONS=--record`` on eight
threads with an empty home folder. It built the derivative from synthesis to
GDS on its own floorplan (run r28), ran the whole sign-off of the routed layout
(``euporie_swa_l1``), the leakage recovery on its extraction, the whole
sign-off of the recovered layout (``euporie_swa_l1_eco``) and the project's
checks on both layouts. It started at 00:09 and took 42 minutes, and ``make
signoff`` ended with exit 0::

  SIGNOFF PASS euporie_swa_l1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  leakage_recovery: as routed: setup SS 58.3 ps
  PASS
  SIGNOFF PASS euporie_swa_l1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  equivalence: PASS
  vt_mix: PASS (SLVT at most 28%, RVT at least 35%)
  hold_margins: PASS
  check_spares: PASS (1.4 s)
  signoff: build/l1/eco/signoff_euporie_swa_l1_eco.status passed

Every project check and every fault case passed, the floorplan check's new
fault case among them (``FAIL  starting utilization from 60.9% to 63.1% in the
outline (60.4%)`` on release 2.0's outline). The record check is not
applicable in a ``--record`` run; the run wrote the rows of both
configurations into ``runs/signoff.csv``. The routed DEF is byte for byte that
of the last trial of run r28 (SHA-256 cf5093ef...). No item failed, so the
pending list stays empty.

Results
-------

Release 2.0's column is its recovered layout against the 1.35 GHz limits
(``euporie_swa_1g5_compat``, run r25, repeated byte for byte by run r30).
Slacks are sign-off's, in the func mode unless stated.

+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| figure                               | derivative, routed         | derivative, recovered      | release 2.0 at 1.35 GHz     |
+======================================+============================+============================+=============================+
| setup at SS / TT / FF                | +58.4 / +193.1 / +247.8 ps | +2.2 / +182.8 / +234.4 ps  | +76.2 ps at SS              |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| hold at SS / TT / FF                 | +15.3 / +11.8 / +6.2 ps    | +20.3 / +12.2 / +6.4 ps    | +22.9 ps at SS, +4.6 ps at  |
|                                      |                            |                            | FF                          |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| shift mode, setup at SS / hold at FF | +6,395.7 / +6.2 ps         | +6,395.7 / +6.4 ps         | +6,288 ps / +4.6 ps         |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| power at SS on the workload run      | 97.307 mW                  | 96.015 mW                  | 107.486 mW                  |
| (estimate)                           |                            |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| static IR drop at SS, VDD / VSS      | 0.79% / 0.91%              | 0.79% / 0.90%              | 0.83% / 1.21%               |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| Vt mix, SLVT / LVT / RVT             | 13.7 / 10.1 / 76.2%        | 2.2 / 6.2 / 91.6%          | 3.3 / 12.9 / 83.8%          |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| TT leakage of the standard cells     | 0.1184 mW                  | 0.0376 mW                  | 0.0704 mW                   |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| placed cells, registers              | 62,452 (1,034 spares),     | the same                   | 81,461, 19,772              |
|                                      | 15,596                     |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| hold buffers: memory pins, ports,    | 510: 22, 331, 92, 60, 5    | the same                   | 1,996: 1,098, 613, 178, 92, |
| scan, register to register, other    |                            |                            | 15                          |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| utilization at the start, placed,    | 62.6%, 63.4%, 64.2%        | the same                   | 64.0%, 65.5% routed         |
| routed                               |                            |                            |                             |
+--------------------------------------+----------------------------+----------------------------+-----------------------------+
| group and region time                | 32,768 and 139,532 cycles (limits 32,768 and 141,536)   | 16,384 and 74,001 cycles    |
+--------------------------------------+---------------------------------------------------------+-----------------------------+

Clocks (``make check-clocks PRODUCT=l1``, on sign-off's extraction of the
routed layout; the recovered layout reads the same to 0.1 ps):

+---------------------------------------+---------------------------+---------------------------+
| figure                                | derivative                | release 2.0               |
+=======================================+===========================+===========================+
| ``clk`` mean insertion at SS, TT, FF  | 276.3, 215.5, 183.9 ps    | 291.1, 223.1, 187.3 ps    |
+---------------------------------------+---------------------------+---------------------------+
| ``ctl_clk`` mean at SS, TT, FF        | 121.1, 90.5, 74.5 ps      | 177.2, 136.5, 114.6 ps    |
+---------------------------------------+---------------------------+---------------------------+
| ``clk`` skew at SS                    | 35.6 ps                   |                           |
+---------------------------------------+---------------------------+---------------------------+
| port registers from the mean, SS      | -5.2 to +8.0 ps (284      | within 14.0 ps            |
|                                       | registers; limit 30 ps)   |                           |
+---------------------------------------+---------------------------+---------------------------+
| worst clock tree pin                  | 68.3 ps at SS,            | 56.4 ps at SS             |
|                                       | ``clkbuf_memory_8_1/A``   |                           |
+---------------------------------------+---------------------------+---------------------------+

The derivative's mean is free (its SoC balances to it), and ``ctl_clk`` has no
root delay now, which takes its mean 56 ps below release 2.0's.

Port slacks of the recovered layout by interface (``make port-margins
PRODUCT=l1``), setup at SS and hold at FF in func, in ps; release 2.0's are
its compatibility figures (``make port-margins-compat``, run r30):

+-----------------------+-------------------+------------------+
| ports                 | derivative        | release 2.0      |
+=======================+===================+==================+
| stream inputs         | +86.6 / +12.7     | +125.5 / +17.6   |
+-----------------------+-------------------+------------------+
| ``in_ready``          | +53.8 / +99.4     | +88.4 / +95.9    |
+-----------------------+-------------------+------------------+
| ``out_ready``         | +173.0 / +30.4    | +184.5 / +24.3   |
+-----------------------+-------------------+------------------+
| stream outputs        | +49.6 / +44.5     | +84.7 / +29.3    |
+-----------------------+-------------------+------------------+
| control port in / out | +1,895.3 / +15.5, | +1,787.8 / +15.9,|
|                       | +2,156.0 / +69.5  | +2,055.5 / +85.8 |
+-----------------------+-------------------+------------------+
| ``scan_in``, ``clk``  | +70.7 / +19.8     | +90.4 / +21.6    |
+-----------------------+-------------------+------------------+
| ``scan_out``, ``clk`` | +30.7 / +33.6     | +64.6 / +55.0    |
+-----------------------+-------------------+------------------+

With the M7 bands filled, on OpenROAD's extraction (``make check-m7-fill-eco``),
the stream outputs read +77.0 ps and ``scan_out`` +29.3 ps at SS. The
derivative's port paths keep less setup than release 2.0's at the same period;
all are met, and the difference was not traced path by path.

Hold buffers and the memory clock chains
----------------------------------------

``make hold-buffers PRODUCT=l1`` gives 22 hold buffers at memory pins, against
the aim of run r22's 56 and release 2.0's 1,098: 18 on the write data of
``u_region_v0``, 3 of ``u_region_k2`` and 1 of ``u_region_k1``. The tree step
timed each chain's start (run r28). For ``u_region_v0`` it took the lowest
start with no negative hold slack on the placement estimate, three levels up
(``0:-803.4 1:-176.2 2:-24.1 3:0.0 4:0.0 5:0.0``), with no margin; on
sign-off's extraction those write data pins stood at -16.2 ps without their
buffers. ``u_region_k2`` kept -5.9 ps of total negative slack at the highest
start allowed, six levels up. A margin in the choice, such as counting slack
below the repair's hold margin, would likely take v0 one level higher; it was
not tried. The ports take 331 buffers, 306 of them on ``in_data``, whose
inputs have no minimum delay.

Placed timing and routing
-------------------------

Placed timing at SS before the tree is +5.9 ps on the logic paths and +15.2 ps
on the port paths (run r28, the same placement); the four scan output paths
that read -57.0 to -22.4 ps there end at +30.7 ps after the chains are
ordered behind the tree. Global routing left 179 edges over capacity at the
index lists (107% at the tightest spot, 0.2% of the die above 100%), as
release 2.0 does; detailed routing ended with no violation and no unrouted
net.

Failing items
-------------

None of sign-off's checks and none of the project's checks failed. These are
weak points of the first pass, for the closure:

* The worst clock tree pin is 68.3 ps of the 70 ps limit, at the input of
  ``clkbuf_memory_8_1``, which ``u_region_q0``'s clock gate, an ICGx4 at the
  chain's start, drives over a long wire. The clock gates of chains that start
  high up the tree also load its trunks: ``clknet_1_0_0_clk``, one level
  below the root buffer, carries the gates of ``u_outbuf.u_bank0``,
  ``u_region_k2`` and ``u_region_q2``, whose clock input reads 66.6 ps (class:
  clock; cause: the gate in the tap's place and the timed start, run r28).
  The tree step's upsizing stops at ICGx4 and after three rounds, and its
  third round still upsized 15 buffers; larger gates (ICGx5, ICGx8DC) and more
  rounds were not tried.
* Recovered setup keeps 2.2 ps, the recovery's margin of 2 ps kept from
  release 2.0; the session agreed with fresh timing to 0.0000 ps on its 216
  worst endpoints, so that margin was not derived again on this layout.
* Global routing overflows at the index lists (class: routing; cause: the
  lists take 42 of the corridor's 61.8 um; the trials of run r28).
* The group time is exactly its limit of 32,768 cycles.
* The placement before the tree put no register near the north output bank's
  clock pin, and the memory clock chain's choice has no hold margin (above).
