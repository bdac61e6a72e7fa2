r16 Release 1.3: first metal fixes and their sign-off
=====================================================

Run r16 built the metal fix on a copy of release 1.2's recovered layout (run
r15's ``build/eco/final.def``, whose SHA-256 matches release 1.2's), in the
working state of commits 7a6927d to afe2f79, and ran the whole sign-off of
``euporie_swa_metal_eco`` on it twice. A separate ``make eco`` of the release
1.2 tree from a clean checkout on this machine gave the same recovered and
routed DEFs byte for byte (``1bebeb4f...`` and ``d6d78544...``), so release
1.2's base is rebuilt as released.

First fix
---------

The first fix put the read term behind the inverter that drives
``core_rdata_q[2]/D``, through an AO21 of island 18, and routed the new
branches on M2 to M5. Its sign-off failed on two checks::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 3 of 85497 loaded nets have no or partial parasitics (unrouted or open?): _023792_, net5843, scan_enable_0_421
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.068174 ns (at least 0), u_csr.access_addr_q[9]$_DFF_P_/QN to u_csr.core_rdata_q[2]$_DFF_P_/D
  PASS  frozen       10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      22 of 22 items passed

The read data path had +43.8 ps in release 1.2. The detour to the island and
back (23.7 um to the AO21 and 25.0 um back) slowed the inverter from 16.5 to
39.5 ps, and the AO21 added 62 ps, so the end missed by 68 ps. The fix now
enters the read term on the A pair of the OA211 before that inverter, which had
137 ps of slack: both A pins take an OA21 of their old nets and the inverse of
the read term. That needed a third OR-AND, so the configuration write's reset
term moved to two NOR2 cells.

The three nets without full parasitics are nets whose new branch met their old
wiring at two places. The extraction builds each net's resistor tree from its
wiring, and a ring (the layout tool's wiring check lists it as ``Loop`` or
``Overlap``) left part of the net out. The splice now keeps only the new
wiring that a new pin needs, trying the longest wires first, so that a ring is
broken where it is long; an extraction of the result by OpenROAD leaves no net
partly annotated. A first try that removed the short pieces next to old metal
left a gap of 33 nm on ``net5849`` that broke the line-end rules on M4; the
order by length cured it.

Routing on M5 changed the LEF view's M5 obstructions over the fix. The window
now routes on M2 to M4 alone, under the view's obstructions from M5 up.

Second fix
----------

The second fix, with the changes above, passed every check of the sign-off
but the record, which needs a first run with ``--record`` (run r17)::

  PASS  parasitics   3 of 3 items passed, 143 s
  PASS  frozen       10 of 10 items passed, 146 s
  PASS  slack        36 of 36 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 247 s
  PASS  gatesim      22 of 22 items passed, 660 s
  PASS  routing      5 of 5 items passed, 761 s
  PASS  mutants      2 of 2 items passed, 1146 s
  PASS  drc          3 of 3 items passed, 1167 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL euporie_swa_metal_eco (not signed off): 29 passed; failed: record

=====================================  ===================  ===================
Figure                                 first fix            second fix
=====================================  ===================  ===================
spare cells used (island 18)           14                   17
setup at SS, func                      -68.2 ps             +2.0 ps
``core_rdata_q[2]/D`` setup at SS      -68.2 ps             +30.8 ps (project timer)
hold at FF                             +6.3 ps              +6.3 ps
nets partly extracted                  3                    0
new wire                               about 219 um, M2-M5  244 um, M2-M4
router's rule check on the die         0                    0
layout tool's wiring check             49 faults            4 faults
=====================================  ===================  ===================

The worst setup of the second fix is the recovered lanes' +2.0 ps, as in
release 1.2. The fix's read-data branch of ``_022707_`` costs 18.5 ps on 12
read-data ends, of which ``core_rdata_q[8]`` keeps +2.3 ps. The sign-off of
the second fix ran from the layout's DEF as the splice then wrote it, with the
old wiring of joined nets split where a branch met it; the splice of run r17
leaves that wiring as it was, with the same shapes.

Not run here: the project's checks of ``make signoff`` as a whole, which run
r17 ran.
