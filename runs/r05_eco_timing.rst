r05 Timing of the leakage recovery
==================================

The leakage recovery (``flow/leakage_recovery.tcl``) swaps LVT and SLVT logic
to slower flavours on the layout of run r03 and decides each round by the
timing of its own session. In r04 that timing read about 33 ps better than a
fresh session of the written layout, so the swaps were made with a 50 ps
session margin on top of the setup margin. This run finds the cause, removes
the session margin and derives the setup margin from the data.

Cause
-----

The recovery was run as it stood with a 20 ps margin and no session margin,
and read +19.2 ps in its session against -12.5 ps in the fresh check. Its
13,763 swaps were then replayed by ``replace_cell`` on the layout of run r03
with sign-off's SS parasitics, and the written DEF was timed in a new process.
The session read +19.18 ps, the fresh session -12.50 ps, on the same path from
``g_lane[1].u_lane.dot[6]`` to ``g_lane[1].u_lane.scale_nibble_product[1][14]``.
Stage by stage the two reports agree in every load, input slew, wire delay,
derate and clock figure, and both sessions find the same parasitics
(``report_parasitic_annotation`` finds 78 unannotated drivers in each, as on
the layout of run r03, and ``report_dcalc`` the same pi models). They part only at the two full
adders, which were swapped from SLVT to RVT, and by the slew that the second
one passes on::

  session  1.4204  73.2093  87.5459  569.9772 v _087613_/SN (FAx1_ASAP7_75t_R)
  fresh    1.8791  83.0987  51.0060  533.4374 ^ _087613_/CON (FAx1_ASAP7_75t_R)
           1.4204  73.2093  42.8147  576.2521 v _087613_/SN (FAx1_ASAP7_75t_R)
  session  0.6075  50.8369  15.2986  682.6481 v _087614_/SN (FAx1_ASAP7_75t_R)
  fresh    0.6075  48.8059  41.4043  715.0286 v _087614_/SN (FAx1_ASAP7_75t_R)

``report_dcalc`` of the arc from ``_087614_/CON`` to ``SN`` names the RVT cell
in both sessions, but the session looks its delay up in the SLVT table (first
entry 14.8298 ps, the SLVT library's value) and the fresh session in the RVT
table (32.0357 ps). A single ``replace_cell`` of ``_087614_`` on the routed
layout shows the same: its input arcs (CI to CON) take the RVT tables at
once, the CON to SN arc keeps the SLVT ones. The timer moves a swapped cell's
arcs to the new master only from its input pins, and ``FAx1`` and ``HAxp5``
are the only cells of the kit with an arc that starts at an output. The
parasitics were not at fault.

Fix
---

After a batch of swaps that touches such a cell, the script now rebuilds the
timing graph (``sta::network_changed_non_sdc``), which drops every net's
parasitics, and reads the SPEF again. The rebuild costs about 40 s in
OpenROAD. The replayed swaps then read -12.5041 ps in the session and in the
fresh session, and all 39,539 endpoints agree to 0.0001 ps:

==========================  =====================  ====================
endpoints                   before the fix         after the fix
==========================  =====================  ====================
worst 100, largest gap      36.74 ps optimistic    0.0000 ps
all, over 1 ps apart        1,328                  0
all, over 0.01 ps apart     1,362                  0
==========================  =====================  ====================

The first rows of the worst 100, by the fresh session's slack (ps)::

  fresh     before    after   endpoint
  -12.5041  19.1817  -12.5041  g_lane[1].u_lane.scale_nibble_product[1][14]
   -5.9178  22.5585   -5.9178  g_lane[0].u_lane.scale_nibble_product[1][23]
   -5.3435  27.4248   -5.3435  g_lane[1].u_lane.scale_nibble_product[1][23]
   -4.6534  20.5562   -4.6534  u_normalizer.nibble_product[0][3][27]

The replay of r04's second recovery (60 ps margin) showed the same fault on
929 endpoints, by up to 25.7 ps, although its worst path was untouched.

The fresh check stays and now also compares the session's slack with the fresh
session's at every endpoint, failing if any of the worst 100 is more than
``ECO_AGREEMENT`` (1 ps) apart. It times SS in a session of its own and takes
the TT leakage in another, because the SDC sets the port budgets from the clock
arrival over every corner loaded: with TT loaded as well, 430 endpoints, 188
of them output ports, moved by up to 3.1 ps, and the layout of run r03 read
30.19 ps instead of sign-off's 31.04 ps. Slew and capacitance limits are
judged against the routed layout. When no cell of the round lies on a failing path, the undo step now also looks
at the drivers of the path's side inputs, one and two cells back, since a
path was left at 1.99 ps for a 2 ps margin by a swap there.

Setup margin
------------

With the fix the session's timing equals a fresh session's, so what is left is
the difference between the recovery's timer and sign-off's:

* OpenROAD in a fresh SS session against sign-off's own slack: within
  0.0006 ps at all 39,539 endpoints, on the layout of run r03 and on the layout
  of r04's second recovery, for which sign-off extracted its own parasitics.
  The swaps leave the wires alone and the flavours share their LEF, so the
  parasitics of the start serve the recovered layout.
* The router's timer (see Tools, section "Leakage recovery and filled-band
  timing"), on the same two layouts: at most 0.70 ps optimistic at any
  endpoint, +0.03 ps among the worst 100, and pessimistic elsewhere, by up to
  16 ps on logic paths and 36 ps at the output ports. Its slews near the
  320 ps limit read up to 0.54 ps low, and its capacitances agree.

``ECO_SETUP_MARGIN`` is therefore 2 ps: the 1 ps that the agreement check lets
pass and the 0.70 ps of the router's optimism, rounded up. ``ECO_SESSION_MARGIN``
is gone. A slew within ``ECO_SLEW_MARGIN`` (1 ps) of its limit counts as over,
because the first recovery at 2 ps left two buffers that the router read at
319.94 and 319.73 ps and OpenROAD at 320.38 and 320.09 ps.

Results
-------

The recovery ran with the router on the layout of run r03, with a margin of
2 ps and the SDC of r05. The fresh SS timing is given by both timers, and the
limits as OpenROAD counts them, over a limit or within 1 ps of the slew limit.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04, second attempt
     - r05
   * - swaps (LVT to RVT, SLVT to RVT, SLVT to LVT)
     -
     - 3,538, 2,518, 3,449
     - 6,744, 4,470, 3,542
   * - Vt mix (SLVT / LVT / RVT)
     - 12.8% / 14.0% / 73.2%
     - 5.8% / 13.9% / 80.4%
     - 3.4% / 10.2% / 86.4%
   * - TT leakage of the standard cells (mW)
     - 0.1183
     - 0.0739
     - 0.0581 (50.9% less)
   * - TT leakage of the macros (mW, estimate)
     - 2.3202
     - 2.3202
     - 2.3202
   * - setup at SS, the script's session (ps)
     - +30.5
     - +28.7
     - +2.0
   * - setup at SS, fresh session, router (ps)
     - +30.52
     - +26.14
     - +2.02
   * - setup at SS, fresh session, OpenROAD (ps)
     - +31.04
     - +28.68
     - +2.03
   * - pins over a slew or capacitance limit at SS
     - 0
     - 0
     - 0
   * - setup at SS with the M7 bands filled, OpenROAD (ps)
     - +32.5
     - not run
     - +4.5

The macros' leakage comes from their typical-only view and is an estimate. The
filled-band timing is the check of ``check-m7-fill-eco`` and extracts the
layout itself (+4.2 ps as routed in r05). The router counts seven clock buffer
inputs over the SDC's 70 ps clock transition limit, in r03 as in r05, which
OpenROAD does not list. The script judges limits against the routed layout, so
they do not fail it.

OpenROAD ran the same script on the same layout (before the slew margin was
added) in 1,106 s, with 17 graph rebuilds: 6,795, 4,558 and 3,505 swaps,
3.3% / 10.1% / 86.6%, 0.0576 mW of TT leakage in the cells, and +2.0 ps in
the session and in the fresh session, which agreed at every endpoint. The
router took 24 s. With the graph rebuild taken out and a 20 ps margin, the
script reproduces r04's figures and fails on its new guard::

  setup SS (ps)                        31.0       20.1
  setup SS, fresh session (ps)         31.0      -12.8
  session against fresh: worst 100 endpoints within 37.3542 ps, all within 37.3542 ps optimistic, 1328 over 1 ps
  FAIL the session's slack is 37.35 ps off the fresh session's at one of the worst 100 endpoints

Not checked
-----------

No sign-off was run on the recovered layout, so its slack and limits at
sign-off, DRC, LVS, equivalence and power are open (``make signoff-eco``). The
margins rest on two layouts. Hold was not timed, since the clock tree and
flip-flops are not swapped, and the script times neither the shift mode nor the
TT and FF corners. Recovering to 2 ps leaves 32 endpoints within 5 ps of
failing at SS, by OpenROAD's timing.
