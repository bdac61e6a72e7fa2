r28 One-lane derivative: first synthesis, outline and trial layouts
===================================================================

These trials built the one-lane derivative (``make PRODUCT=l1``) from its first
synthesis to global or detailed routing, to fix its outline and to choose its
memory clock chains and its index list places. The RTL is frozen, so the
outline was fixed at the first synthesis, before any layout. Every trial ran
from the same synthesized netlist. The clock tree trials ran at eight threads
from one placement; the list trials ran at three threads, which gives the same
placement and a slightly different global route.

First synthesis and outline
---------------------------

``make synth PRODUCT=l1`` (commit 786fa77's scripts) gave 53,939 standard cells
and 18 macros, with 15,596 flip-flops and 8,347.9 um2 of cell area; release
2.0's netlist has 70,635 cells and 19,772 flip-flops. ``scripts/outline.py``
gave the outline that the specification derives, section One-lane derivative:

::

  synthesized cell area 8347.9 um2, 15596 flops, 9484.8 um2 with scan flops
  memories 40139.4 um2
  core at 62%: 80039 um2, 346.5 x 231.0 um
  die 350.208 x 235.170 um (57 bands)
  core 344.790 x 229.770 um (6385 sites, 851 rows), 1.5006:1, 62.6%

The two-lane synthesis of the same commit is byte for byte release 2.0's
netlist (``cmp`` against the netlist of run r26), and its ``make route``
rebuilt release 2.0's routed DEF, SHA-256 3d7e7e1c94fb8d65..., before and
after the clock tree script was changed.

Placement
---------

With release 2.0's macro rule on the new core, the placement reached 64.0%
utilization, 47 spare islands and 17 scan chains (16 of 969 or 968 flip-flops
on ``clk``, one of 80 on ``ctl_clk``). Placed timing at SS before the tree
(``make report-place PRODUCT=l1``)::

  slack group levels  cell   wire  start -> end
  -57.0 clk      4   458.8   94.7  g_lane[0].u_lane.weighted_high[10][7]$_DFF_P_ -> scan_out[8]
  -22.4 clk      4   414.3  104.5  u_outbuf.out_data_q[41]$_DFF_P_ -> scan_out[13]
    5.9 clk     17   679.9    0.9  g_lane[0].u_lane.half_low[0][0]$_DFF_P_ -> g_lane[0].u_lane.quad_low[0][12]$_DFF_P_
   15.2 clk      3   289.0  122.9  scan_in[12] -> g_lane[0].u_lane.weight[14][5]$_DFF_P_

The logic and port paths meet the period before the tree (+5.9 ps), and the
four scan output paths below zero are judged after the chains are ordered
again behind the tree.

Memory clock chains
-------------------

Each row is ``make cts PRODUCT=l1`` from the same placement, with the hold
buffers that the tree step's repair inserted, sorted by where they lead
(through buffers to a memory pin, or elsewhere).

+----+-------------------------------------------------------+--------------+-------------------+
| t  | chains                                                | hold buffers | at memory pins    |
+====+=======================================================+==============+===================+
| t1 | release 2.0's: gate beside the memory, start          | 797          | not counted       |
|    | predicted against the nearest leaf, at most three     |              |                   |
|    | levels up, and release 2.0's clock aims               |              |                   |
+----+-------------------------------------------------------+--------------+-------------------+
| t2 | gate in the tap buffer's place, no clock aim          | 702          | 276               |
+----+-------------------------------------------------------+--------------+-------------------+
| t3 | t2, at most four levels up                            | 607          | 126               |
+----+-------------------------------------------------------+--------------+-------------------+
| t4 | t2, five levels and four taps on a net                | 591          | 123               |
+----+-------------------------------------------------------+--------------+-------------------+
| t5 | t3 with a lead of 35 ps                               | 671          | 117               |
+----+-------------------------------------------------------+--------------+-------------------+
| t6 | t3, lead counted from the registers that write the    | 652          | 130               |
|    | memory                                                |              |                   |
+----+-------------------------------------------------------+--------------+-------------------+
| t7 | t3, start chosen by timing, worst hold slack          | 593          | 151               |
+----+-------------------------------------------------------+--------------+-------------------+
| t8 | t3, start chosen by timing, total negative hold slack | 600          | 135               |
+----+-------------------------------------------------------+--------------+-------------------+
| t9 | t8, at most six levels up (taken)                     | 447          | 13                |
+----+-------------------------------------------------------+--------------+-------------------+

The setting that t6 tried left the flow once t9 was taken; with it gone, both
products' routed DEFs rebuilt byte for byte (commit bc58619).

In t3 the routed layout still had 137 hold buffers at memory pins, 94 of them
at the two output banks. Their timing at FF (run on the routed database)
showed why the predicted lead did not hold. The chain of
``u_outbuf.u_bank0`` started beside a leaf 199 um away, since no register
lies near the top of the bank, where its clock pin is; it was an ICGx4 and three BUFx12f, and
reached the macro at 190.4 ps late against the normalizer register's 164.6 ps
early. The 5% derate acts on both branches below the point where they part,
so the memory's late arrival, less 12.3 ps of common path, still stood 17 ps
after the register's early one. A start higher up the tree shortens the tree
part of the chain's branch but not its buffers, and the derate takes back part
of the gain. This is a likely cause of release 2.0's trial t8 of run r24, whose
chains climbed four levels and gave more hold buffers, but it was not traced
on that layout. Timing each start
directly (t7 to t9) measures what the prediction leaves out. The total of
negative slack follows the count better than the worst slack (t8 against t7),
and six levels let the banks and the far region buffers reach a start where
their inputs need no hold buffer:

::

  u_outbuf.u_bank0.u_macro total negative hold slack at the fast corner by start level 0:-4973.5 1:-4430.1 2:-1933.1 3:-1409.1 4:-806.7 5:-327.5 6:-0.5
  u_region_k0.u_macro total negative hold slack at the fast corner by start level 0:-2089.5 1:-688.5 2:-253.0 3:-103.8 4:-35.2 5:0.0 6:0.0

With t9's settings the routed layout (``make route PRODUCT=l1``) met setup at
SS with +55.0 ps and hold at FF with +6.2 ps on the router's extraction, with
about 510 hold buffers, 22 of them at memory pins.

Index lists
-----------

Global routing of the first layouts overflowed at the index lists: 144 edges
at eight threads, 179 at three, with the tightest area at (96.9, 142.5) um, at
107% of what detailed routing can fill and 0.2% of the die above 100%.
Release 2.0 has the same spot (227 edges, run r26's build). The lists take 42
of the corridor's 61.8 um there, and the loader's region buffer bus and the
sorter's wiring pass above and below them in 9.9 um each. Detailed routing
ended with no violation all the same.

+----+----------------------------------------------+----------+-----------------------------------------------+
| t  | index lists                                  | overflow | placed timing at SS, logic and port paths     |
+====+==============================================+==========+===============================================+
| h0 | release 2.0's rule (taken)                   | 179      | +5.9 ps                                       |
+----+----------------------------------------------+----------+-----------------------------------------------+
| h1 | h0 with soft placement blockages 10 um deep  | 164      | not measured                                  |
|    | above and below the lists                    |          |                                               |
+----+----------------------------------------------+----------+-----------------------------------------------+
| h2 | at the corridor's west end, mid-height       | 48       | -143.8 ps, the control port's read mux        |
|    |                                              |          | (``u_csr.access_addr_q[11]`` to               |
|    |                                              |          | ``core_rdata_q[0]``); +37.1 ps after the tree |
+----+----------------------------------------------+----------+-----------------------------------------------+
| h3 | at the west end, against the north row, over | 76       | -97.3 ps at ``out_valid``; -36.8 ps after the |
|    | the input pins                               |          | tree                                          |
+----+----------------------------------------------+----------+-----------------------------------------------+
| h4 | between the second and third channel mouths  | failed   | the scan stitch found the scan enable         |
|    |                                              |          | inverted through a repair buffer              |
+----+----------------------------------------------+----------+-----------------------------------------------+

The west end takes the lists out of the bus's path and most of the overflow
with them, but both such placements lost the placed timing. In h3 the
``out_valid`` register stayed beside the output bank, and the AND gate that
masks it with the core reset moved about 105 um west, toward the reset's
drivers, so the port path crossed the block twice. The first full pass keeps
release 2.0's rule and its mild overflow; the list places are left for the
closure, with the reset mask of each port kept beside its register.

Not done
--------

The trials judged at the tree stage were not routed, except t3 and t9. The
list trials were not routed, and their placed timing is the placement step's
own repair, before the tree's.
