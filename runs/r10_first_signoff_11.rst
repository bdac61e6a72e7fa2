r10 First whole sign-off of the hold buffer flow
================================================

A clean clone of commit 08d09b6 (the flow of trial t11 in
``runs/r09_hold_buffers.rst``), with ``build/`` empty, ran ``make signoff
SIGNOFF_OPTIONS=--record`` from 15:08 to 16:06, 58 minutes on eight threads.
Both whole sign-offs passed; the make target failed on the hand-off check; and
the leakage recovery missed the TT leakage target of release 1.1. The next two
commits changed the recovery and the port buffers, and run r11 repeats the
whole sign-off.
This run's ``runs/signoff.csv`` was not kept.

Sign-off
--------

::

  SIGNOFF PASS euporie_swa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS euporie_swa_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - release 1.0, routed (r08)
     - release 1.0, recovered (r08)
     - r10, routed
     - r10, recovered
   * - placed standard cells
     - 86,907
     - 86,907
     - 77,535
     - 77,535
   * - hold buffers (``make hold-buffers``)
     - 10,867
     - 10,867
     - 1,187
     - 1,187
   * - setup at SS (ps)
     - +24.9
     - +2.1
     - +35.2
     - +2.4
   * - hold at FF (ps)
     - +14.0
     - +14.0
     - +5.1
     - +4.7
   * - total power at SS, workload run (mW, estimate)
     - 163.57
     - 162.52
     - 163.53
     - 162.52
   * - TT leakage of the standard cells (mW, the recovery's figure)
     - 0.1249
     - 0.0637
     - 0.1411
     - 0.0790

The power of the recovered block was 162.518 mW against 162.521 mW in
release 1.0, a saving of 0.003 mW, and its TT cell leakage missed the target
(below 0.0637 mW) by 0.0153 mW.

Leakage: flip-flops in SLVT
---------------------------

The per-instance power of sign-off (``power/instances.tsv``) of both routed
layouts, SS leakage in mW:

=====================  ==============  ==============
cells                  r08, routed     r10, routed
=====================  ==============  ==============
flip-flops, SLVT       625, 0.131      1,147, 0.242
flip-flops, LVT        1,421, 0.044    1,371, 0.039
logic, SLVT            10,724, 0.602   10,102, 0.580
logic, LVT             9,919, 0.086    11,201, 0.097
hold buffers (RVT)     10,863, 0.011   1,187, 0.002
=====================  ==============  ==============

The repair had put twice as many flip-flops in SLVT (lane query, key, value and
accumulator registers, normalizer operands), and the recovery left every
flip-flop in its flavour. The SLVT flip-flops were the whole of the miss. The
recovery (``flow/leakage_recovery.tcl``) now swaps flip-flops after the logic,
by setup at their outputs and data inputs, and times each swapped flip-flop
for hold at FF in the func and shift modes, each in a session of its own,
undoing any within 2 ps of hold. Its first trial on this run's layout broke
setup (-49.3 ps in the fresh session, which failed the recovery): the undo of
a swap that broke setup matched the timer's names against the database's,
which keep the escapes of ``operand_acc\[0\]\[22\]``, so no flip-flop was
ever found on its own path. With the names matched, on the same layout::

  swaps: 8401 LVT to RVT, 4602 SLVT to RVT, 3492 SLVT to LVT
  flip-flop swaps: 981 LVT to RVT, 384 SLVT to RVT, 505 SLVT to LVT, 0 undone for hold at FF
  setup SS, fresh session (ps)         35.7        2.0
  hold FF func, fresh session (ps)        5.1        4.7
  hold FF shift, fresh session (ps)        5.1        4.7
  leakage TT cells (mW)              0.1411     0.0459

That trial was not signed off; r11 signs off the same recovery on its own layout.

Hand-off: a port buffer far from its pin
----------------------------------------

``make check-handoff`` failed on one arc at both corners::

  FAIL  slow hold arc of csr_req from ctl_clk: view 48.51 ps, block 42.77 ps, 5.74 ps pessimistic (limit 1.5 ps)
  FAIL  fast hold arc of csr_req from ctl_clk: view 48.90 ps, block 46.11 ps, 2.79 ps pessimistic (limit 1.5 ps)

Every other port arc was within 0.58 ps. The view's pin ``csr_req`` had
12.0 fF against 2.8 fF in release 1.0: its port buffer ``input47`` stood 81 um
from the pin (12.7 um in release 1.0). The block's hold of 42.77 ps is the
view's table at a 40 ps input transition rather than at the 20 ps the check
drives, so the long wire ahead of the buffer is what the view and the block
read differently. Timing-driven global placement pulls port buffers towards
their loads; 76 stood more than 30 um from their pins, most of them on the
control port (up to 92 um at ``csr_rdata[21]``). The flow now moves each
buffer or inverter that is alone on a port's net back to its pin after
global placement (``flow/port_buffers.tcl``), and the repair after placement
buffers the net behind it.

Correction from run r11: the buffer's distance does not explain the arc. With
the buffer at its pin (2.8 fF) the same arc was still 6.00 ps pessimistic, and
there the cause was the two timers' reading of an AO32x1 on the path
(``runs/r11_record_11.rst``); the check's limits were derived again. Traced
later with ``make handoff-trace`` (release 1.2's work), 5.67 ps of this run's
5.74 ps lay on the AO32x1 ``_101350_``, whose A1 input carries ``csr_req`` as
well: the layout tool times the two inputs as switching together, and the
check's timer each on its own.

Other checks
------------

All other checks of ``make signoff`` passed: floorplan, layout, equivalence,
four-state reset, scan shift (17 chains), Vt mix (routed 14.5% SLVT, 17.6%
LVT, 67.9% RVT; recovered 4.1%, 11.3%, 84.6%), clock report (worst tree pin
68.6 ps at SS, 63.9 at TT, 63.1 at FF), its fault case, filled-band timing,
the one-lane bench (32,767 cycles a group), the hold buffer census and its
fault case, the hold margin check and its fault case, equivalence, scan shift,
clock report and filled-band timing of the recovered layout, and the two fault
cases of the hand-off check.

The hold margin check on this layout (optimism of each estimate against
sign-off's extraction, endpoints under 30 ps, ps)::

  estimate       class        ends  median     p99   p99.9     max
  placement      registers   15623    0.51    5.23   13.76   21.73
  global_route   registers   15623    0.38    5.01    8.66   16.39
  flow           registers   15623    0.50    2.91    3.88    4.68
  flow           memories      417    2.55    6.82    8.17    8.17
  hold_margins: PASS
