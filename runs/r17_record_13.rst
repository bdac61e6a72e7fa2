r17 Release 1.3 flow, figures recorded
======================================

A clean clone of commit 942a843, with ``build/`` empty, ran ``make signoff
SIGNOFF_OPTIONS=--record`` on eight threads. It rebuilt release 1.2's routed
and recovered layouts, ran their two whole sign-offs, checked both DEFs
against release 1.2's sums, applied the metal fix, ran the whole sign-off of
the fixed layout and every project check of the three layouts. It started at
04:30 and took 84 minutes, with exit 0::

  check-base: build/eco/final.def and build/flow/final.def against .../eco/base.sha256
  build/eco/final.def: OK
  build/flow/final.def: OK
  SIGNOFF PASS euporie_swa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  metal_finish: router's rule check: 0 violations; wiring check: 4 faults
  PASS  frozen       10 of 10 items passed, 206 s
  PASS  equiv        6 of 6 items passed, 242 s
  PASS  gatesim      22 of 22 items passed, 778 s
  SIGNOFF PASS euporie_swa_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: build/metal/signoff_euporie_swa_metal_eco.status passed
  make signoff exit 0

The record check is not applicable in a ``--record`` run; the run wrote the
rows of ``euporie_swa_metal_eco`` into ``runs/signoff.csv`` and left the rows
of the other two configurations as run r14 had them. The fixed layout is the
second fix of run r16 with the old wiring of joined nets no longer split, and
every figure of that sign-off came out the same.

Fix and layout
--------------

Island 18 gives 17 spare cells (2 SDFHx1, 4 NAND2, 4 NOR2, 3 INV, 2 AO21, 2
OA21), 18.34 um from ``core_rdata_q[2]``, the register whose read data
changes. The fix cuts 41 pins from five nets (38 spare inputs from the island's two
tie nets, the two A pins of the OA211 that forms read data bit 2, and the scan
input of ``cur_count_m1[2]``), adds 244.5 um of wire on M2 to M4 in 33
nets and moves no cell. The new flip-flops sit in chain 7 after
``cur_count_m1[1]`` on ``clknet_leaf_140_clk``, whose worst transition rose from
22.0 to 24.2 ps at SS. Sign-off's frozen check counted 0 cells added, removed,
moved or resized and 0 changes on M6 to M9; the mask change list adds and
removes shapes on M1 to M4 and their vias only::

  layer   shapes added   um2 added  shapes removed  um2 removed  mask
  M3               273      2.1239              45       0.0527  new
  V3                81      0.0350               7       0.0030  new
  M4               124      2.1639              10       0.0750  new
  V4                 0      0.0000               0       0.0000  as release 1.2
  new masks: M1, V1, M2, V2, M3, V3, M4

Timing and disturbance
----------------------

=======================================  ====================  ====================
Figure                                   release 1.2 (r14)     release 1.3 (r17)
=======================================  ====================  ====================
setup at SS, func                        +2.0 ps               +2.0 ps
hold at SS / FF, both modes              +20.1 / +6.3 ps       +20.1 / +6.3 ps
port registers from the mean, SS         18.3 ps               18.3 ps
worst clock tree pin, SS                 68.2 ps               68.2 ps
IR drop VDD / VSS                        1.38% / 1.22%         1.38% / 1.22%
power at SS (estimate)                   161.538 mW            161.542 mW
TT cell leakage                          0.0408 mW             0.0408 mW
placed cells                             78,249                78,249
=======================================  ====================  ====================

The disturbance report (``build/metal/disturbance.txt``) times both layouts on
their own sign-off extractions. 1,874 endpoint views outside the fix moved by
more than 1 ps: 1,194 are port paths, whose budgets count from the register
nearest the mean clock arrival, which the two new registers changed at SS and
FF; 524 have a changed net on their data path or the changed leaf on their
clock, the largest the read-data ends behind ``_022707_`` (``core_rdata_q[8]``
from +20.8 to +2.3 ps); 142 pass a net whose extracted capacitance changed
beside new wire. The other 14 are hold views of the SCALE clock-gate enables
and one count bit whose hold slack rose, by up to 10.7 ps; their worst path
after the fix passes no changed net, and the path that was worst before was
not traced. No hold
miss is on the fix's endpoints; the tightest is +23.4 ps at FF on
``spare_i18_ff1/SI``.

Project checks
--------------

All passed: the base check and its fault, the probe runs of the patched bench
(11 of 11) and their fault, the Vt mix, scan shift (17 chains, chain 7 of 1,097
flip-flops), spare census (17 used as listed, every other spare unchanged,
every register within 42.26 um of a spare flip-flop), clock report, filled-band
timing (+3.7 ps), the fixed layout's hand-off views and their check, the LEF
comparison (421 pins identical, obstructions changed on M3 and M4 only), the
mask change list, each with its fault twin, and the reports of disturbance,
spare power and leakage.

Not run: the hand-off's nominal-view comparison on the fixed layout.
