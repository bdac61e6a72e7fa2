r24 Memory clock gates, and the clock aims set again
====================================================

Run r22's recovered layout missed both power limits (188.585 mW against
188.5 at 1.5 GHz, 169.924 mW against 169.6 at 1.35 GHz). Its instance power
report (``build/signoff/euporie_swa_1g5_eco/power/instances.tsv``) gave each
of the 18 macros 4.04 mW of internal power, 72.7 mW in all: the macro Liberty
charges 1.345 pJ at every edge of the clock pin, whatever ``ce_in`` is. The
power workload's activity file gives the macros' ``ce_in`` high in these
shares of the cycles:

+------------------------------+-----------+
| memories                     | ``ce_in`` |
+==============================+===========+
| region Q, K and V (12)       | 1.0%      |
+------------------------------+-----------+
| index lists a and b          | 2.1%, 1.4%|
+------------------------------+-----------+
| output banks (2)             | 2.8%      |
+------------------------------+-----------+
| tiles (2)                    | 45.9%     |
+------------------------------+-----------+

Each memory wrapper now clocks its macro through ``swa_clock_gate`` enabled
by ``ce`` (commit 571598f). The flow takes the gate's clock input off the tree
in place of the memory's pin and puts the gate into the memory's chain before
its last buffer (commit c40d07d). All trials below were ``make route`` at eight
threads, 2.5 minutes each; clock means are on the router's extraction with
``scripts/clock_report.sh`` unless marked as sign-off's.

Function
--------

``signoff run signoff/euporie_swa_1g5.toml --only
lock,design,bench,coverage,mutants`` on the gated RTL: PASS for all five
(bench 15 of 15, coverage 3 of 3, mutants 2 of 2, the same five survivors as
run r22: 7, 27, 31, 94 and 101).

Clock aims
----------

+-------+---------------------------------------------+---------------------+---------------------+
| trial | clock settings                              | clk SS / TT / FF    | ctl_clk SS / TT / FF|
+=======+=============================================+=====================+=====================+
| t1    | r22's aims; clk took no root delay (the     | 280.5 / 216.0 /     | 176.4 / 135.7 /     |
|       | estimate read 293.7 ps, above its goal)     | 182.5               | 114.1               |
+-------+---------------------------------------------+---------------------+---------------------+
| t2    | clk goal 298.0 on the estimate: one buffer  | as t1               | as t1               |
|       | overshot and was taken out                  |                     |                     |
+-------+---------------------------------------------+---------------------+---------------------+
| t3    | clk goal 300.0 with SLVT sizes among the    | 291.7 / - / 189.5   | 173.8 / - / 112.6   |
|       | trims: BUFx6f in SLVT, +10.6 ps estimated   |                     |                     |
+-------+---------------------------------------------+---------------------+---------------------+
| t4    | top level of the clk tree kept LVT          | 284.3 / 218.2 /     | 173.4 / 133.7 /     |
|       |                                             | 183.5               | 112.4               |
+-------+---------------------------------------------+---------------------+---------------------+
| t5    | top two levels kept LVT                     | 289.7 / 221.7 /     | 171.5 / 132.4 /     |
|       |                                             | 185.8               | 111.5               |
+-------+---------------------------------------------+---------------------+---------------------+
| t6    | t5, ctl_clk goal 191.0 (one BUFx2 in LVT)   | 289.6 / 221.6 /     | 178.6 / 137.2 /     |
|       |                                             | 185.7               | 115.1               |
+-------+---------------------------------------------+---------------------+---------------------+
| t7    | t5, ctl_clk goal 194.0 (one BUFx6f in RVT)  | 288.0 / 220.3 /     | 175.7 / 134.8 /     |
|       |                                             | 184.5               | 113.0               |
+-------+---------------------------------------------+---------------------+---------------------+

Release 1.3's means are 292.6, 219.8 and 179.3 ps for clk and 178.4, 135.2 and
111.0 ps for ctl_clk. Sign-off read t1 at 281.0, 216.8 and 183.5 ps for clk,
11.6 ps early at SS. A root delay adds at least about 10 ps at SS (t3), which
took FF 10.2 ps late. Keeping the buffers of the top two levels in LVT adds
about 9 ps at SS and 3 ps at FF, since LVT buffers scale more from SS to FF
than SLVT ones. t6 is the committed setting (``flow/cts.mk``), and a
``make route`` of commit c40d07d gave a ``final.def`` byte for byte equal to
t6's.

Sign-off subset on t6
---------------------

``signoff run signoff/euporie_swa_1g5.toml --only
design,bench,parasitics,power,slack,clocks,electrical,structure,equiv,placement,routing``
on the routed layout of commit c40d07d, before recovery::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  figures: ... placed_cells=81461 power_mw=120.98 setup_slack_ns=0.03739 hold_slack_ns=0.004733
  SIGNOFF PARTIAL euporie_swa_1g5 (not signed off): 11 passed

+--------------------------------------+--------------------+---------------------+
| figure, routed layout before         | r22                | t6                  |
| recovery, sign-off's extraction      |                    |                     |
+======================================+====================+=====================+
| power at SS, 1.5 GHz (estimate)      | 190.772 mW         | 120.981 mW          |
+--------------------------------------+--------------------+---------------------+
| macro power, of it                   | 144.3 mW           | 76.0 mW             |
+--------------------------------------+--------------------+---------------------+
| setup at SS / hold at FF             | +40.3 / +5.6 ps    | +37.4 / +4.7 ps     |
+--------------------------------------+--------------------+---------------------+
| clk mean SS / TT / FF                | 286.3 / 220.8 /    | 291.1 / 223.1 /     |
|                                      | 186.2 ps           | 187.3 ps            |
+--------------------------------------+--------------------+---------------------+
| ctl_clk mean SS / TT / FF            | 180.7 / 137.5 /    | 177.2 / 136.5 /     |
|                                      | 114.0 ps           | 114.6 ps            |
+--------------------------------------+--------------------+---------------------+
| placed cells                         | 80,504             | 81,461              |
+--------------------------------------+--------------------+---------------------+

The r22 column's clock means are those of its recovered layout, whose clock
tree the recovery keeps; its other figures are of its routed layout. The 76.0 mW of macro power is the 68.96 mW that the
limits assume for the macros plus 7.0 mW from their Liberty at the gated
clock. The clk FF mean is 8.0 ps above release 1.3's, within the 10 ps
allowed. The whole sign-off, the recovery and the compat run of this layout
are run r25.

Memory chains climbing higher (t8)
----------------------------------

Run r25 then counted 1,996 hold buffers, 1,055 of them at the write data of
six memories whose gated chains no longer reach the 25 ps lead. Trial t8 let a
memory's chain climb four levels instead of three and counted the gate as two
stages of the lead instead of one, on a clone of commit e2c59c9 with
``make route`` on four threads. Against the same flow on four threads without
the change (whose ``final.def`` held the same 1,996 hold buffers as run r25):

+------------------------------+------------------+------------------+
| figure, router's extraction  | flow as committed| t8               |
+==============================+==================+==================+
| hold buffers in the layout   | 1,996            | 2,562            |
+------------------------------+------------------+------------------+
| memory chain buffers         | 133              | 143              |
+------------------------------+------------------+------------------+
| setup at SS / hold at FF     | +31.2 / +6.3 ps  | +26.5 / +6.2 ps  |
+------------------------------+------------------+------------------+

t8 is worse on every figure and was not taken. Why the higher taps cost more
hold buffers was not traced; the sign-off's checks were not run on t8.
