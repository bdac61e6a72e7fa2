r09 Hold buffers at their cause
===============================

Release 1.0 (run r08) places 86,907 standard cells, 10,867 of them hold
buffers. The hold buffer census (``make hold-buffers``, on the layout and
sign-off parasitics of r08, layout mode, hold at FF in ps) sorts them by the
path they serve. "Without" removes the buffers and times the same sinks on
wires estimated from placement::

                      buffers mixed  sinks | with, extracted | without, estimated
                                           |  worst   median |  worst  median  negative
  scan shift             7285    66   5660 |   20.6    31.3  |  -22.3   11.5      587
  macro pins             1140    99   1197 |   20.4    52.3  |  -42.6   26.4      173
  ports                   395     0    144 |   24.2    28.4  |  -22.5  -18.9      131
  register to register   1923    56   1923 |   19.7    33.3  |  -14.7   20.2       14
  other sinks             124    76    307 |   22.4    61.2  |  -14.7   21.3       19
  all                   10867   297   9231 |   19.7    32.7  |  -42.6   14.6      924

Most sinks of every class meet hold without their buffers, so most buffers were
margin, not repair. Four causes were found and fixed in turn.

Causes and fixes
----------------

Scan shift. The chains were stitched by location before the tree, so
neighbours hung on different leaves up to 60 ps apart. They are now ordered
again after the tree (``flow/scan_reorder.tcl``): 16,435 of 17,577 steps stay on
one leaf, and the rest go to a leaf that arrives earlier or at most 5.7 ps
later. Scan shift buffers fell from 7,285 to 488 (t3) and 170 (t4).

Margins. The flat 10, 15 and 15 ps were replaced by margins derived from the
change of hold slack at FF between each stage's estimate and sign-off's
extraction on the same routed netlist and endpoints (``make
check-hold-margins``). Endpoints within 30 ps of hold at sign-off:

=========================  ==================  ===================  ======================
estimate                   registers, 99%      registers, largest   memory inputs, largest
=========================  ==================  ===================  ======================
placement, r08             4.8                 13.5                 43.1
global route, r08          5.7                 10.3                 28.7
router's extraction, r08   2.0                 5.0                  9.8
placement, t4              6.7                 51.3                 42.9
global route, t4           4.7                 21.4                 24.6
router's extraction, t4    2.4                 4.3                  9.3
=========================  ==================  ===================  ======================

The margins before routing cover 99% of register ends (7 ps), the one after
routing the largest change (6 ps, and 12 ps at the memories). With those alone
(t2) the count barely moved, because the layout tool padded every end that met
the margin "for coupling and variation" on top of it (tools/README.rst). Turning that
padding off (t4) took the register-to-register buffers from 2,635 to 236.

Memory pins. The macros' typical-only view has 50 ps of hold time at every
input, and the memory clock arrived with or after its launching registers
(173 to 198 ps at FF against a register mean of 182 ps in r08), so nearly every
write-data bit needed buffers. Write setup had 50 to 219 ps of slack and read
setup 278 to 377 ps, so the memory clock chains now start up to three tree
levels above the nearest leaf and the memory is clocked about 25 ps ahead of its
registers. Macro-pin buffers fell from 1,140 to 150 (t3) and 13 (t4).

Ports. The 395 buffers on ``in_data`` and ``in_coord`` stay: without them
every such sink misses hold by about 19 to 31 ps against the port budgets.
The port budgets follow a register near the final layout's mean arrival, which
moved input hold by 7.6 ps against the repair after routing (t7 failed sign-off
hold by 1.07 ps at ``in_coord[11]``), so the layout mode gives the data inputs
8 ps more.

Trials
------

Each trial is a whole flow run to GDS from the commit of this run's series
(about two minutes). Figures are the flow's own extraction unless marked.

=====  ==========================================  =======  =======  =======  =======  ==================================
trial  change                                      hold     cells    setup    hold     sign-off (slack, electrical,
                                                   buffers           SS       FF       project clock report)
=====  ==========================================  =======  =======  =======  =======  ==================================
r08    release 1.0                                 10,867   86,907   +24.9    +14.0    all passed (sign-off figures)
t1     scan chains ordered by the tree             4,838    80,951   +30.8    +16.9    not run
t2     derived margins                             4,798    80,783   +26.4    +8.5     not run
t3     memory clock 25 ps ahead                    3,714    79,455   +33.1    +6.0     not run
t4     no padding beyond the margins               812      76,544   +30.0    +4.7     +35.8 / +3.97, clock 72.6 ps at a
                                                                                       memory chain, fails
t5     memory chain stages every 60 um             853      77,009   +26.6    +6.2     clock 70.8 ps at a tapped net
t6     tapped nets' drivers upsized                1,068    77,320   +28.2    +6.1     clock 70.8 ps
t7     two chains a net at most                    1,008    77,488   +25.7    -0.3     hold -1.07 ps at ``in_coord[11]``
t8     data inputs 8 ps more hold margin           1,129    78,302   +28.1    +6.4     ``in_valid`` lost its port buffer
t9     port buffers kept out of repair             1,263    78,382   +35.0    +6.5     ``in_valid`` port inverter lost,
                                                                                       clock 74.2 ps at root taps
t10    small tap buffer, 3 chains a net, 3 levels  1,328    77,569   +29.4    +6.2     +32.9 / +4.7 passed, clock 78.9 ps
                                                                                       at a gated trunk
t11    clock buffers upsized at 52 ps estimated    1,187    77,535   +32.1    +6.3     +35.2 / +5.1 passed, clock report
                                                                                       passed (worst tree pin 68.6 ps)
=====  ==========================================  =======  =======  =======  =======  ==================================

The flow of t11 is the one committed with this record. Its sign-off check of
slack and electrical rules::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.7407 setup_slack_ns=0.035246 hold_slack_ns=0.005072

and its clock report, on sign-off's parasitics, at SS, FF and TT in both modes::

  clock_report: PASS at SS FF TT in func shift
    buffer inputs                1081     68.6        0   clkbuf_leaf_2__021519_/A

What is open
------------

* The clock transition at tree pins, within 70 ps in r08 (68.9 ps), broke the
  limit in t4 to t10 by up to 8.9 ps, first at the longer memory chains and
  then at a gated trunk that routing and extraction slowed by 18 ps against the
  placement estimate. t11 upsizes clock buffers whose loads exceed 52 ps on the
  estimate (24 buffers) and passes at 68.6 ps, 1.4 ps under the limit.
* No whole sign-off, leakage recovery, power or hand-off run was made on the
  new flow, so the power target, the TT leakage target and release 1.1 are
  open. The hand-off check's pessimism limit was derived again (1.5 ps) on the
  views of r08 only.
* Hold at FF at sign-off is +4.7 ps (t10), against +14.0 ps in r08, by design:
  the margins now cover the measured estimate-to-sign-off change and no more.
