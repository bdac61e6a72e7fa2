Euporie-SWA integration notes
=============================

Euporie-SWA is delivered as a hard macro with the input stream on the west
edge, the output stream on the east edge and the register port, both clocks,
both resets and the test ports on the north edge. The accelerator places two
instances, one per sweep pipeline. They share nothing, so each gets its own
clocks, resets, streams and register port. The ports themselves are described
in the Euporie-SWA interface, and the design behind them in the Euporie-SWA
specification.

Every figure below names the run that produced it. The figures are those of
release 2.0, the 1.5 GHz grade, whose record run is r25. Release 2.0 is an
all-layer spin of the block on release 1.3's outline, pin places and M7 bands,
and its recovered layout is the product. It is signed off with the core clock
at 666.6 ps, and the same layout against release 1.3's 1.35 GHz limits, so you
can run it at either grade. Release 1.3's figures are in the notes of commit
7decdd8, and those of earlier releases in the notes of their commits.

If you replace release 1.3 with release 2.0, these change for you:

- The pins, the outline, the M7 reservation and the M9 supply straps are
  release 1.3's, and the LEF's 421 pins are identical to release 1.3's. The
  obstructions below M8 are those of the new layout.
- The mean clock insertion delay of each clock is within 10 ps of release
  1.3's at every corner (section Clocks), so a top balanced to release 1.3
  needs no new balance, and the port margins below already allow for the
  difference.
- Every view is new: take the GDS, netlist, SPEF and timing views into the
  top again. The hand-off carries one SDC for each grade.
- The streams keep their rules, with two changes in timing (Euporie-SWA
  interface): the region start is one cycle after the first beat is accepted,
  and the block offers at most one output beat in two cycles.
- The block draws less power: 119.2 mW at 1.5 GHz and 107.5 mW at 1.35 GHz on
  the workload run at SS, against release 1.3's 161.5 mW at 1.35 GHz
  (estimates, in the Euporie-SWA leakage record). Both are below release 1.3's
  because each memory's clock is gated by its chip enable.

Outline and pins
----------------

+---------------------------+------------------------------------------+------+
| item                      | value                                    | run  |
+===========================+==========================================+======+
| die                       | 356.352 x 239.490 um                     | r25  |
+---------------------------+------------------------------------------+------+
| core                      | 350.946 x 234.090 um, 2.7 um inside the  | r25  |
|                           | die on every side                        |      |
+---------------------------+------------------------------------------+------+

Each pin is a rectangle 0.084 um deep and 0.024 um wide at the die edge, as the
LEF of r25 gives them, identical to release 1.3's (``make check-lef``).

+------------+-----------------------------------------+-------+-------+--------------------------+
| edge       | ports                                   | pins  | layer | span                     |
+============+=========================================+=======+=======+==========================+
| west       | ``in_valid``, ``in_ready``,             | 162   | M4    | y = 88.704 to 150.744 um |
|            | ``in_data``, ``in_coord``               |       |       |                          |
+------------+-----------------------------------------+-------+-------+--------------------------+
| east       | ``out_valid``, ``out_ready``,           | 138   | M4    | y = 88.704 to 150.648 um |
|            | ``out_data``, ``out_index``             |       |       |                          |
+------------+-----------------------------------------+-------+-------+--------------------------+
| north      | ``csr_*``, ``clk``, ``ctl_clk``,        | 119   | M5    | x = 63.168 to 200.760 um |
|            | ``rst_n``, ``ctl_rst_n``, ``scan_*``,   |       |       |                          |
|            | ``test_mode``                           |       |       |                          |
+------------+-----------------------------------------+-------+-------+--------------------------+

On the north edge the scan inputs sit at the west end (x = 63.2 to 64.7 um), then
``scan_en``, ``test_mode`` and the scan outputs, then ``ctl_clk``,
``ctl_rst_n`` and ``rst_n`` together at x = 168.2 to 168.4 um, ``clk`` at
x = 180.5 um and the register port at x = 193.2 to 200.8 um.

The LEF's obstructions are the block's own shapes on M1 to M9, grown and merged
rather than blocking whole layers, together with the M7 guard tracks described
below. The obstruction section also carries the cells' threshold-voltage
implant layers, which routing ignores.

+-------+-----------------------------+-----------------------------+
| layer | shapes, release 2.0 (r25)   | shapes, release 1.3         |
|       |                             | (r17 fixed)                 |
+=======+=============================+=============================+
| M1    | 35                          | 35                          |
+-------+-----------------------------+-----------------------------+
| M2    | 873                         | 681                         |
+-------+-----------------------------+-----------------------------+
| M3    | 6,882                       | 8,089                       |
+-------+-----------------------------+-----------------------------+
| M4    | 5,007                       | 5,570                       |
+-------+-----------------------------+-----------------------------+
| M5    | 7,008                       | 7,375                       |
+-------+-----------------------------+-----------------------------+
| M6    | 3,767                       | 3,839                       |
+-------+-----------------------------+-----------------------------+
| M7    | 1,513                       | 1,479                       |
+-------+-----------------------------+-----------------------------+
| M8    | 66, as release 1.3's        | 66                          |
+-------+-----------------------------+-----------------------------+
| M9    | 29, as release 1.3's        | 29                          |
+-------+-----------------------------+-----------------------------+

Below M8 the obstructions are the new layout's own shapes, so they differ from
release 1.3's all over the block. Their outer edge, the M7 reservation and its
guard tracks, and the M8 and M9 supply straps are release 1.3's (``make
check-lef`` compares them with release 1.3's LEF).

Placing the macro under the M7 reservation
------------------------------------------

The block routes its signals on M1 to M7 and uses M8 and M9 only for its power
grid. One third of the M7 tracks over the block is reserved for your cluster
bus. M7 runs vertically with tracks at x = 0.016 + 0.064 i um (i = 0 to 5,567)
across the die, and the reservation is a set of vertical bands over the full
die height.

+------------------------------+-----------------------------------------------+
| item                         | value                                         |
+==============================+===============================================+
| bands                        | 58, one every 96 tracks (6.144 um)            |
+------------------------------+-----------------------------------------------+
| reserved tracks of band k    | 32, centred at x = 2.064 + 6.144k to          |
| (k = 0 to 57)                | 4.048 + 6.144k um                             |
+------------------------------+-----------------------------------------------+
| guard tracks of band k       | one on each side, centred at x = 2.000 +      |
|                              | 6.144k and 4.112 + 6.144k um                  |
+------------------------------+-----------------------------------------------+
| tracks kept by the block     | 62 of every 96                                |
+------------------------------+-----------------------------------------------+

You can route the cluster bus on every reserved track at minimum width and
pitch. The guard tracks carry no wire or via of the block and must carry none of
yours either, so that every bus wire stays two pitches or more from the block's
wires. The LEF leaves the reserved tracks open and obstructs each guard track
over the die height. The hand-off check of r25 finds all 116 guard tracks
blocked and none of the 1,513 M7 obstructions on a reserved track.

The hand-off parasitics, and the timing views written from them, were extracted
with every reserved track filled by a grounded wire of minimum width over the
core height and the guard tracks empty. The bus therefore adds no load that the
views do not already carry, and the ports need no re-timing. The table gives
the effect on the recovered layout of r25, timed on OpenROAD's extraction.
With the bands empty, that extraction finds 1.2 ps more setup slack than the
sign-off of r25 (2.1 ps), so compare the two slack rows with each other rather
than with the sign-off.

+-----------------------------------------------+--------------------+--------------+
| effect of the filled bands at SS, 666.6 ps    | value              | run          |
+===============================================+====================+==============+
| capacitance added                             | 1,077.6 fF over    | r25          |
|                                               | 9,913 nets, at     |              |
|                                               | most 1.57 fF a net |              |
+-----------------------------------------------+--------------------+--------------+
| worst setup slack, bands empty                | 3.3 ps             | r25          |
+-----------------------------------------------+--------------------+--------------+
| worst setup slack, bands filled               | 3.3 ps             | r25          |
+-----------------------------------------------+--------------------+--------------+

Power
-----

The supply pins are the block's M9 straps, and your grid connects to them from
above.

+--------+-----------------------------------------------------------------------+--------------+
| pin    | shapes                                                                | run          |
+========+=======================================================================+==============+
| VDD    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r25          |
|        | x = 6.5 um, each from y = 2.691 to 236.799 um                         |              |
+--------+-----------------------------------------------------------------------+--------------+
| VSS    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r25          |
|        | x = 3.9 um, each from y = 2.691 to 236.799 um                         |              |
+--------+-----------------------------------------------------------------------+--------------+

Static IR drop is limited to 3% of the supply on each rail at SS (18.9 mV of
0.63 V), counted from your bumps to the block's cells. The block's own drop was
measured with ideal supplies on its M9 straps, so whatever your grid drops down
to those straps comes out of what remains. Each instance draws its own current,
so the share applies at both.

+------+--------------+------------------------+-------------------------------+--------------+
| rail | limit at SS  | drop inside the block  | left for your grid, bumps to  | run          |
|      |              |                        | the block's M9 straps         |              |
+======+==============+========================+===============================+==============+
| VDD  | 3% (18.9 mV) | 0.93% (5.8 mV)         | 2.07% (13.1 mV)               | r25          |
+------+--------------+------------------------+-------------------------------+--------------+
| VSS  | 3% (18.9 mV) | 1.34% (8.5 mV)         | 1.66% (10.4 mV)               | r25          |
+------+--------------+------------------------+-------------------------------+--------------+

The drop is that of the sign-off of the recovered layout at 1.5 GHz in r25,
with the memories' assumed power scaled from 1.35 to 1.5 GHz. The worst drop on
VDD is at ``clkbuf_leaf_21_clk`` (x = 339.12, y = 112.05 um), an SLVT buffer of
the ``clk`` tree near the east edge. The worst drop on VSS is at
``clkbuf_memory_5_1`` (x = 122.526, y = 177.12 um), an SLVT buffer in the clock
chain of the memory of ``u_region_k1``. At 1.35 GHz the drop is 0.83% on VDD and
1.21% on VSS (r25, compatibility sign-off).

Clocks
------

The port budgets count from the mean clock arrival at the block's registers, so
you balance your clock to the block's mean insertion delay at each corner. The
table gives the insertion delay from the clock pin to the register clock pins,
midway between early and late arrival, with the block's 5% on-chip variation.
The spread at the port registers is the offset from the mean of every register
on an ``in_*`` or ``out_*`` port path, and the block keeps it within 30 ps. For
``ctl_clk`` the table gives the offset of all 88 of its registers, the register
port's among them.

+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| clock       | corner            | mean (ps) | release 1.3's    | range (ps)      | spread at the port     | run   |
|             |                   |           | mean (ps)        |                 | registers (ps), within |       |
+=============+===================+===========+==================+=================+========================+=======+
| ``clk``     | SS, 0.63 V, 100 C | 291.1     | 292.6            | 276.4 to 309.6  | 12.4                   | r25   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``clk``     | TT, 0.70 V, 25 C  | 223.1     | 219.8            | 208.9 to 238.7  | 11.5                   | r25   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``clk``     | FF, 0.77 V, 0 C   | 187.3     | 179.3            | 172.7 to 205.1  | 13.9                   | r25   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``ctl_clk`` | SS, 0.63 V, 100 C | 177.2     | 178.4            | 171.6 to 181.0  |                        | r25   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``ctl_clk`` | TT, 0.70 V, 25 C  | 136.5     | 135.2            | 133.8 to 138.9  |                        | r25   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``ctl_clk`` | FF, 0.77 V, 0 C   | 114.6     | 111.0            | 110.1 to 118.8  |                        | r25   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+

The figures come from the block's clock report in ``func`` mode on the
parasitics of the sign-off of the routed layout of r25, which the leakage
recovery leaves unchanged (the clock tree is not swapped). The means are the
same at both grades. Most of the tree's buffers above the leaves are SLVT, and
the top two levels of the ``clk`` tree stay LVT. ``clk`` takes no root
delay and ``ctl_clk`` takes one root delay buffer, and with these each clock
stays within 10 ps of release 1.3's mean at every corner. If your top is
balanced to release 1.3, release 2.0's registers are clocked by the difference
of the two means later than your clock assumes (earlier where it is negative).
The port margins below are given against the block's own mean, so take that
difference off the margins that it shrinks: input setup and output hold where
the block is early, input hold and output setup where it is late. The smallest
margin after that is 9.6 ps, the hold of the stream inputs at FF (17.6 ps less
8.0 ps). ``clk`` has 19,684 registers and the 18 memory clock pins, and
``ctl_clk`` has 88 registers. The worst transition at a tree pin is 56.4 ps at
SS (limit 70 ps).

Each SRAM wrapper gates its memory's clock with the chip enable. Each memory's
clock chain is tapped higher in the tree so that the memory is clocked 25 ps
ahead of the registers of its nearest leaf (Euporie-SWA specification, section
Clocks, resets and test). In r25 six chains are predicted to reach their
memories no earlier than those registers, namely those of ``u_region_k0``,
``u_region_k2``, ``u_region_v0``, ``u_region_v2`` and both output banks. The clock gate adds a
stage to each memory's clock chain, and these six chains could not be moved
higher in the tree, so the write data of these memories takes hold buffers
instead.

Port budgets and margins
------------------------

Port delays count from the mean clock arrival at the block's registers. The
block's constraints drive every input with ``BUFx4_ASAP7_75t_R``, load every
output with 5 fF and set every minimum delay to 0.

+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+
| ports                                   | mode | input delay | output delay | time left       | time left       |
|                                         |      |             |              | inside at       | inside at       |
|                                         |      |             |              | 666.6 ps        | 740.7 ps        |
+=========================================+======+=============+==============+=================+=================+
| ``in_valid``, ``in_data``, ``in_coord`` | func | 330 ps      |              | 314.6 ps        | 388.7 ps        |
+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+
| ``in_ready``                            | func |             | 330 ps       | 314.6 ps        | 388.7 ps        |
+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+
| ``out_ready``                           | func | 300 ps      |              | 344.6 ps        | 418.7 ps        |
+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+
| ``out_valid``, ``out_data``,            | func |             | 300 ps       | 344.6 ps        | 418.7 ps        |
| ``out_index``                           |      |             |              |                 |                 |
+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+
| ``csr_`` ports                          | func | 2.5 ns      | 2.5 ns       | 2,478 ps        | 2,478 ps        |
+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+
| every port in ``shift``, and ``scan_``  | both | 30% of the  | 30% of the   | 70% of the      | 70% of the      |
| and ``test_mode`` in both modes         |      | period      | period       | period less     | period less     |
|                                         |      |             |              | 22 ps           | 22 ps           |
+-----------------------------------------+------+-------------+--------------+-----------------+-----------------+

The table below gives the block's worst slack on the port paths of the
recovered layout of r25 under these budgets, at both grades, on the parasitics
of its sign-off (``make port-margins`` and ``make port-margins-compat``). Hold
does not depend on the grade. At an input, a hold slack is how far ahead of the
block's mean clock arrival your data may change. At an output, it is how far
your capturing register's clock may lag that mean. In both cases your own
minimum path delay adds to it, and at an output your register's hold time
comes off it. Every stream input and ``out_ready`` meets a register at the pin,
and every stream output and ``in_ready`` leaves one.

+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ports                                     | setup at SS, | setup at SS, | hold at FF,   | hold at FF,   | run   |
|                                           | func,        | func,        | func          | shift         |       |
|                                           | 666.6 ps     | 740.7 ps     |               |               |       |
+===========================================+==============+==============+===============+===============+=======+
| ``in_valid``, ``in_data``, ``in_coord``   | 51.4 ps      | 125.5 ps     | 17.6 ps       | 17.6 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``in_ready``                              | 14.3 ps      | 88.4 ps      | 95.9 ps       | 95.9 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``out_ready``                             | 110.4 ps     | 184.5 ps     | 24.3 ps       | 24.3 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``out_valid``, ``out_data``,              | 10.6 ps      | 84.7 ps      | 29.3 ps       | 29.3 ps       | r25   |
| ``out_index``                             |              |              |               |               |       |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``csr_req``, ``csr_we``, ``csr_addr``,    | 1,787.8 ps   | 1,787.8 ps   | 15.9 ps       | 15.9 ps       | r25   |
| ``csr_wdata``                             |              |              |               |               |       |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``csr_ack``, ``csr_rdata``                | 2,055.5 ps   | 2,055.5 ps   | 85.8 ps       | 85.8 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_in[0]`` to ``scan_in[15]``         | 38.5 ps      | 90.4 ps      | 21.6 ps       | 21.6 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_out[0]`` to ``scan_out[15]``       | 12.7 ps      | 64.6 ps      | 55.0 ps       | 55.0 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_in[16]``                           | 3,264.4 ps   | 3,264.4 ps   | 37.3 ps       | 37.3 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_out[16]``                          | 3,278.4 ps   | 3,278.4 ps   | 67.4 ps       | 67.4 ps       | r25   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+

The budgets are applied at the register nearest the mean clock arrival. Setup
with the M7 bands filled is given in section Placing the macro under the M7
reservation.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer of its own clock and then asserts and releases
synchronously, so both clocks must run while either reset is low.

+---------------------+----------------------------------------------------------------+
| reset               | minimum low time                                               |
+=====================+================================================================+
| ``rst_n`` alone     | 16 ``ctl_clk`` periods (80 ns)                                 |
+---------------------+----------------------------------------------------------------+
| ``ctl_rst_n`` alone | 8 ``ctl_clk`` periods (40 ns)                                  |
+---------------------+----------------------------------------------------------------+
| both                | each at least its own minimum, overlapping in any way and      |
|                     | released in either order                                       |
+---------------------+----------------------------------------------------------------+

The core reset acts within 4 ``ctl_clk`` periods of the fall of ``rst_n`` and
ends within 4 ``clk`` cycles of its rise. ``in_ready`` and ``out_valid`` stay
low while the core is in reset, and ``csr_ack`` while the control front end is.
No ``csr_ack`` rises during a core reset, and one that is already high stays
high until ``csr_req`` falls. A core reset
abandons the region in progress and any partial output row, and returns every
register, the configuration included, to its reset value. After it your stream
source must restart with beat 0 of voxel 0 of a new region, and your sink must
drop any partial row it holds. Write the configuration again before the first
region if it differs from the reset values. A control reset alone leaves the
streams and the registers alone, and you should repeat the access that it
interrupted. The constraints bound each reset input to one core period
(666.6 ps at 1.5 GHz, 740.7 ps at 1.35 GHz) from the pin and check no hold on
it.

Scan
----

Every flip-flop is a scan flip-flop except the two stages of each synchronizer.
In shift mode both clocks run at 10 ns, with ``scan_en`` and ``test_mode`` at
1. In functional use both are tied to 0. ``test_mode`` also bypasses the reset
synchronizers, so the resets then act directly. The chains were stitched after
placement and ordered again after the clock tree, each ending on its register
nearest its scan output, and the leakage recovery left them unchanged.

+--------------+----------------------+--------------------+-------------+----------------------------+-------+
| chains       | ports                | shift clock        | flip-flops  | ``scan_out`` against       | run   |
|              |                      |                    | each        | ``scan_in``                |       |
+==============+======================+====================+=============+============================+=======+
| 0 to 13      | ``scan_in[n]``,      | ``clk``            | 1,231       | inverted                   | r25   |
|              | ``scan_out[n]``      |                    |             |                            |       |
+--------------+----------------------+--------------------+-------------+----------------------------+-------+
| 14, 15       | ``scan_in[n]``,      | ``clk``            | 1,230       | same polarity              | r25   |
|              | ``scan_out[n]``      |                    |             |                            |       |
+--------------+----------------------+--------------------+-------------+----------------------------+-------+
| 16           | ``scan_in[16]``,     | ``ctl_clk``        | 81          | inverted                   | r25   |
|              | ``scan_out[16]``     |                    |             |                            |       |
+--------------+----------------------+--------------------+-------------+----------------------------+-------+

Each of the 19,775 flip-flops on the chains passes its bit on inverted,
because the kit's scan flip-flop has only an inverting output, so a chain of
odd length inverts from end to end. The 94 spare flip-flops are on none of
them. The longest chains need 1,231 shift cycles, and chain 16 shifts on
``ctl_clk`` while the others shift on ``clk``. ``scan_en`` and ``test_mode``
are held constant in both timing modes, so the timing views carry no arc for
them.

Spare cells
-----------

The macro carries 47 islands of spare cells for metal-only fixes, 1,034 cells
in all, locked in place on a staggered grid over its standard-cell area. Each
island holds two scan flip-flops, 18 small RVT gates and a tie cell of each
level, with every input tied and every output open. Their flip-flops have their
clock pins tied low, so they are on no clock tree, take no clock power and are
in no scan chain. They add no pin and no timing arc. A fix made with them comes
to you as new metal and via masks for the macro together with new views, which
you must take into the top's timing again. The specification, section Spare
cells, gives the plan and what a fix must meet. Release 2.0 uses none of them.

Hand-off views
--------------

+--------------------+-------------------------------------------------------------------------------------+--------------+
| view               | content                                                                             | run          |
+====================+=====================================================================================+==============+
| GDS                | the merged recovered layout                                                         | r25          |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| LEF                | outline, pins, the M9 supply straps and the obstructions, with the M7 reserved      | r25          |
|                    | tracks open and the guard tracks blocked                                            |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| gate-level netlist | the recovered netlist, with the scan chains stitched                                | r25          |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| Liberty            | timing models at SS and at FF, each written in a session of its own, from           | r25          |
|                    | parasitics extracted with the M7 bands filled                                       |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| SPEF               | the parasitics with the M7 bands filled, one extraction for both corners            | r25          |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| SDC                | the block's constraints by mode (``func`` and ``shift``) for each grade:            | r25          |
|                    | ``euporie_swa.sdc`` at 666.6 ps and ``euporie_swa_1g35.sdc`` at 740.7 ps            |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+

The timing views
~~~~~~~~~~~~~~~~

The Liberty views carry the block's own derates, and you apply none to the
macro. A setup or hold time at an input is the block's data path, derated late
or early, less its clock path, derated the other way. No derate applied to the
view's check afterwards can reproduce that, so the block's derate must be in
the view.

The table shows what a nominal view would cost you. It was written from the
same layout and parasitics with none of the block's derates, timed with 0.95
early and 1.05 late on the macro, and compared with the block's own timing of
the same port arcs (``scripts/handoff_nominal.py``). Its clock-to-output arcs
follow the block, but its setup and hold times are optimistic, most of all at
the ``clk`` inputs. Run r04 gave similar figures (28.7 ps on the hold times at
SS).

+--------+--------------------------+-------------------------+------------------+---------------------+
| corner | largest optimism of a    | release 1.0 (run r08)   | release 1.1 (run | release 1.2 (run    |
|        | nominal view derated 5%  |                         | r11)             | r14)                |
+========+==========================+=========================+==================+=====================+
| SS     | hold times               | 28.99 ps                | 30.29 ps         | 29.28 ps            |
|        |                          | (``out_ready``)         | (``in_data[0]``) | (``in_data[0]``)    |
+--------+--------------------------+-------------------------+------------------+---------------------+
| SS     | setup times              | 25.67 ps                | 27.14 ps         | 26.59 ps            |
|        |                          | (``in_data[0]``)        | (``in_valid``)   | (``in_data[0]``)    |
+--------+--------------------------+-------------------------+------------------+---------------------+
| SS     | clock to output          | 0.02 ps                 | 0.00 ps          | 0.12 ps             |
|        |                          | (``out_data[0]`` early) |                  | (``in_ready`` late) |
+--------+--------------------------+-------------------------+------------------+---------------------+
| FF     | hold times               | 17.57 ps                | 18.99 ps         | 18.48 ps            |
|        |                          | (``out_ready``)         | (``in_valid``)   | (``in_data[0]``)    |
+--------+--------------------------+-------------------------+------------------+---------------------+
| FF     | setup times              | 15.82 ps                | 16.55 ps         | 16.58 ps            |
|        |                          | (``out_ready``)         | (``in_data[0]``) | (``in_data[0]``)    |
+--------+--------------------------+-------------------------+------------------+---------------------+
| FF     | clock to output          | 0.01 ps                 | none             | 0.00 ps             |
|        |                          | (``out_data[0]`` early) |                  |                     |
+--------+--------------------------+-------------------------+------------------+---------------------+

At the ``ctl_clk`` inputs the nominal view was up to 9.89 ps optimistic at SS
(``csr_wdata[0]`` hold time) and 6.57 ps at FF (``csr_req`` hold time) on
release 1.0 (run r08), up to 14.16 ps at SS and 8.52 ps at FF
(``csr_wdata[0]`` hold time) on release 1.1 (run r11), and up to 16.34 ps at SS
and 10.89 ps at FF (``csr_wdata[0]`` hold time) on release 1.2 (run r14). A
nominal view is not delivered, and ``make handoff-nominal`` repeats the
comparison. It was not repeated on the fixed layout of release 1.3. On release
2.0 (run r25) it was: the nominal view was up to 28.07 ps optimistic on hold
times (at ``in_valid``) and 25.51 ps on setup times (at ``in_data[0]``) at SS,
and 18.88 and 17.04 ps at FF (both at ``in_data[0]``), and no clock-to-output
arc was optimistic. At the ``ctl_clk`` inputs it was up to 15.54 ps optimistic
at SS and 10.61 ps at FF (``csr_wdata[0]`` hold time).

+------------------------------------+---------------------------------+--------------------------------------------+
| item                               | in the views                    | what you do                                |
+====================================+=================================+============================================+
| block's on-chip variation (0.95    | in every arc                    | apply no derate to the macro's arcs, for   |
| early, 1.05 late)                  |                                 | example ``set_timing_derate -cell_delay``  |
|                                    |                                 | and ``-cell_check`` of 1.0, early and      |
|                                    |                                 | late, on ``euporie_swa``                   |
+------------------------------------+---------------------------------+--------------------------------------------+
| memories' 10% derate on their      | in the setup and hold arcs, and | nothing                                    |
| typical-only view                  | no output comes from a memory   |                                            |
+------------------------------------+---------------------------------+--------------------------------------------+
| clock uncertainty                  | not included                    | apply your own at your checks, which       |
|                                    |                                 | include the macro's setup and hold arcs    |
+------------------------------------+---------------------------------+--------------------------------------------+
| port budgets                       | not included, every arc starts  | meet the budgets above with your paths     |
|                                    | or ends at the pin              |                                            |
+------------------------------------+---------------------------------+--------------------------------------------+
| board driver and load of the       | not included, the arcs are      | nothing, your own drivers and loads apply  |
| block's constraints                | tables of input slew and load   |                                            |
+------------------------------------+---------------------------------+--------------------------------------------+
| clock insertion delay              | inside every arc, and as        | balance to the mean in the Clocks table    |
|                                    | nominal clock tree path tables  |                                            |
+------------------------------------+---------------------------------+--------------------------------------------+
| filled M7 bands                    | in every arc and in the SPEF    | keep your bus on the reserved tracks       |
+------------------------------------+---------------------------------+--------------------------------------------+

The hand-off check times the port arcs of ten ports in each view, with no
derate applied, and compares them with the block's own timing of the same paths
at the same corner, on the same layout and parasitics. It fails where a view is
more than 2 ps optimistic, or more than 1.5 ps pessimistic on a clock-to-output
arc or 6.6 ps on a setup or hold time. A missing or doubled derate moves an arc
by 5.5 ps or more, a clock-to-output arc by 11 ps or more, and a setup or hold
time by 7.7 ps or more. The 1.5 ps covers the view's tables, which lie up to
0.79 ps above the block at their own load points, and the interpolation between
load points at the 5 fF of the check, up to 0.64 ps (release 1.0, run r08). The
6.6 ps covers the way the layout tool, which writes the views, times a gate
whose inputs carry one signal. It takes them as switching together, which makes
the gate faster on early paths, where the check's timer takes each input on its
own. On one AO32x1 behind ``csr_req`` this made the view's hold time of
``csr_req`` 5.74 ps (run r10), 6.00 ps (release 1.1, runs r11 and r12) and
5.82 ps (release 1.2, run r14, and release 1.3, r17 fixed) pessimistic at SS,
so the view is the safer of the two. The 6.6 ps is that 6.00 ps and the
largest difference on any other setup or hold arc (0.59 ps), in case a second
such gate stands on a path.
``make handoff-trace`` traces each port arc step by step on both timers.

+--------+---------------------+-------------------------+---------------------+---------------------+---------------------+
| corner | largest difference, | release 1.0 (run r08)   | release 1.1 (run    | release 1.2 (run    | release 1.3 (run    |
|        | view against block  |                         | r11)                | r14)                | r17 fixed)          |
+========+=====================+=========================+=====================+=====================+=====================+
| SS     | pessimistic         | 0.54 ps                 | 6.00 ps             | 5.82 ps             | 5.82 ps             |
|        |                     | (``csr_wdata[0]`` hold  | (``csr_req`` hold   | (``csr_req`` hold   | (``csr_req`` hold   |
|        |                     | time)                   | time)               | time)               | time)               |
+--------+---------------------+-------------------------+---------------------+---------------------+---------------------+
| SS     | optimistic          | 0.07 ps                 | 0.15 ps             | 0.15 ps             | 0.15 ps             |
|        |                     | (``out_ready`` hold     | (``out_ready`` hold | (``out_ready`` hold | (``out_ready`` hold |
|        |                     | time)                   | time)               | time)               | time)               |
+--------+---------------------+-------------------------+---------------------+---------------------+---------------------+
| FF     | pessimistic         | 0.60 ps                 | 2.83 ps             | 2.77 ps             | 2.77 ps             |
|        |                     | (``in_ready`` late      | (``csr_req`` hold   | (``csr_req`` hold   | (``csr_req`` hold   |
|        |                     | clock to output)        | time)               | time)               | time)               |
+--------+---------------------+-------------------------+---------------------+---------------------+---------------------+
| FF     | optimistic          | 0.04 ps                 | 0.09 ps             | 0.04 ps             | 0.03 ps             |
|        |                     | (``in_valid`` setup     | (``in_valid`` setup | (``in_valid`` setup | (``in_valid`` setup |
|        |                     | time)                   | time)               | time)               | time)               |
+--------+---------------------+-------------------------+---------------------+---------------------+---------------------+

Every arc was within the limits on release 1.0 (run r08), release 1.1 (run
r11), release 1.2 (run r14) and release 1.3 (r17 fixed). On release 1.3, as on
release 1.2, every arc but ``csr_req``'s hold times was within 0.58 ps
(``out_ready`` setup time at SS). On release 2.0 (run r25) every arc was
within the limits, the largest difference 5.98 ps pessimistic at SS and 2.33 ps
at FF, again the hold time of ``csr_req``.

The SRAM macros have typical-only Liberty, so every figure in these views that
depends on them is an estimate.
