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
release 2.0.1, the 1.5 GHz grade, whose record run is r32. Release 2.0.1 is
release 2.0 with the loader's ``in_ready`` change (Euporie-SWA specification,
section Release 2.0.1), laid out again on the same outline, pins and M7 bands,
which are release 1.3's. It replaces release 2.0 and release 1.3 in the SoC,
and its recovered layout is the product. It is signed off with the core clock
at 666.6 ps, and the same layout against release 1.3's 1.35 GHz limits, so you
can run it at either grade. Release 2.0's figures are in the record of run r25
(``runs/r25_record_20.rst``), release 1.3's in the notes of commit 7decdd8,
and those of earlier releases in the notes of their commits.

If you replace release 1.3 or release 2.0 with release 2.0.1, these change for
you. From release 2.0 only the views, ``in_ready`` and the figures change.

- The pins, the outline, the M7 reservation and the M9 supply straps are
  release 1.3's, as in release 2.0, and the LEF's 421 pins are identical to
  release 1.3's. The obstructions below M8 are those of the new layout.
- Every view is new: take the GDS, netlist, SPEF and timing views into the
  top again. The hand-off carries one SDC for each grade.
- ``in_ready`` stays high until a region's last beat is taken (Euporie-SWA
  interface). Release 2.0 closed the port for one cycle whenever that beat was
  due, so a source that offered it only in those cycles was never served.
- The mean clock insertion delay of each clock is within 10 ps of release
  1.3's and within 4 ps of release 2.0's (r25) at every corner (section
  Clocks), so a top balanced to either needs no new balance, and the port
  margins below already allow for the difference.
- Against release 1.3, the streams keep their rules, with two changes in
  timing (Euporie-SWA interface): the region start is one cycle after the
  first beat is accepted, and the block offers at most one output beat in two
  cycles.
- The block draws less power than release 1.3: 118.8 mW at 1.5 GHz and
  107.1 mW at 1.35 GHz on the workload run at SS, against release 1.3's
  161.5 mW at 1.35 GHz (estimates, in the Euporie-SWA leakage record). Both
  are below release 1.3's because each memory's clock is gated by its chip
  enable. Release 2.0 drew 119.2 and 107.5 mW (r25).

Outline and pins
----------------

+---------------------------+------------------------------------------+------+
| item                      | value                                    | run  |
+===========================+==========================================+======+
| die                       | 356.352 x 239.490 um                     | r32  |
+---------------------------+------------------------------------------+------+
| core                      | 350.946 x 234.090 um, 2.7 um inside the  | r32  |
|                           | die on every side                        |      |
+---------------------------+------------------------------------------+------+

Each pin is a rectangle 0.084 um deep and 0.024 um wide at the die edge, as the
LEF of r32 gives them, identical to release 1.3's (``make check-lef``).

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
| layer | shapes, release 2.0.1 (r32) | shapes, release 1.3         |
|       |                             | (r17 fixed)                 |
+=======+=============================+=============================+
| M1    | 35                          | 35                          |
+-------+-----------------------------+-----------------------------+
| M2    | 887                         | 681                         |
+-------+-----------------------------+-----------------------------+
| M3    | 7,100                       | 8,089                       |
+-------+-----------------------------+-----------------------------+
| M4    | 5,052                       | 5,570                       |
+-------+-----------------------------+-----------------------------+
| M5    | 7,517                       | 7,375                       |
+-------+-----------------------------+-----------------------------+
| M6    | 3,629                       | 3,839                       |
+-------+-----------------------------+-----------------------------+
| M7    | 1,540                       | 1,479                       |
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
over the die height. The hand-off check of r32 finds all 116 guard tracks
blocked and none of the 1,540 M7 obstructions on a reserved track.

The hand-off parasitics, and the timing views written from them, were extracted
with every reserved track filled by a grounded wire of minimum width over the
core height and the guard tracks empty. The bus therefore adds no load that the
views do not already carry, and the ports need no re-timing. The table gives
the effect on the recovered layout of r32, timed on OpenROAD's extraction.
With the bands empty, that extraction finds 0.9 ps more setup slack than the
sign-off of r32 (1.9 ps), so compare the two slack rows with each other rather
than with the sign-off.

+-----------------------------------------------+--------------------+--------------+
| effect of the filled bands at SS, 666.6 ps    | value              | run          |
+===============================================+====================+==============+
| capacitance added                             | 1,107.0 fF over    | r32          |
|                                               | 10,096 nets, at    |              |
|                                               | most 1.51 fF a net |              |
+-----------------------------------------------+--------------------+--------------+
| worst setup slack, bands empty                | 2.8 ps             | r32          |
+-----------------------------------------------+--------------------+--------------+
| worst setup slack, bands filled               | 2.6 ps             | r32          |
+-----------------------------------------------+--------------------+--------------+

Power
-----

The supply pins are the block's M9 straps, and your grid connects to them from
above.

+--------+-----------------------------------------------------------------------+--------------+
| pin    | shapes                                                                | run          |
+========+=======================================================================+==============+
| VDD    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r32          |
|        | x = 6.5 um, each from y = 2.691 to 236.799 um                         |              |
+--------+-----------------------------------------------------------------------+--------------+
| VSS    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r32          |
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
| VDD  | 3% (18.9 mV) | 1.20% (7.6 mV)         | 1.80% (11.3 mV)               | r32          |
+------+--------------+------------------------+-------------------------------+--------------+
| VSS  | 3% (18.9 mV) | 1.04% (6.6 mV)         | 1.96% (12.3 mV)               | r32          |
+------+--------------+------------------------+-------------------------------+--------------+

The drop is that of the sign-off of the recovered layout at 1.5 GHz in r32,
with the memories' assumed power scaled from 1.35 to 1.5 GHz. The worst drop on
VDD is at ``clkbuf_memory_12_1`` (x = 50.436, y = 189.27 um), an SLVT buffer in
the clock chain of the memory of ``u_region_v0``. The worst drop on VSS is at
``clkbuf_7_30__f_clk`` (x = 339.12, y = 127.98 um), an SLVT buffer of the
``clk`` tree near the east edge. At 1.35 GHz the drop is 1.08% on VDD and
0.94% on VSS (r32, compatibility sign-off).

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
| ``clk``     | SS, 0.63 V, 100 C | 291.3     | 292.6            | 278.5 to 314.3  | 5.3                    | r32   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``clk``     | TT, 0.70 V, 25 C  | 222.0     | 219.8            | 212.3 to 241.5  | 5.3                    | r32   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``clk``     | FF, 0.77 V, 0 C   | 185.0     | 179.3            | 175.3 to 202.1  | 7.0                    | r32   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``ctl_clk`` | SS, 0.63 V, 100 C | 181.0     | 178.4            | 178.1 to 185.7  |                        | r32   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``ctl_clk`` | TT, 0.70 V, 25 C  | 137.8     | 135.2            | 136.6 to 139.0  |                        | r32   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+
| ``ctl_clk`` | FF, 0.77 V, 0 C   | 114.4     | 111.0            | 110.6 to 117.1  |                        | r32   |
+-------------+-------------------+-----------+------------------+-----------------+------------------------+-------+

The figures come from the block's clock report in ``func`` mode on the
parasitics of the sign-off of the routed layout of r32. The leakage recovery
swaps no clock-tree cell, and the recovered layout's report is within 0.1 ps of
these figures. The means are the same at both grades. Most of the tree's
buffers above the leaves are SLVT, and the top two levels of the ``clk`` tree
stay LVT. ``clk`` takes no root delay and ``ctl_clk`` takes one root delay
buffer, and with these each clock stays within 10 ps of release 1.3's mean at
every corner. If your top is balanced to release 1.3, release 2.0.1's
registers are clocked by the difference of the two means later than your clock
assumes (earlier where it is negative).
The port margins below are given against the block's own mean, so take that
difference off the margins that it shrinks: input setup and output hold where
the block is early, input hold and output setup where it is late. The smallest
margin after that is 5.8 ps, the setup of ``scan_in[0]`` to ``scan_in[15]`` at
SS at 666.6 ps (7.1 ps less 1.3 ps), and on the streams 11.9 ps, the hold of
the stream inputs at FF (17.6 ps less 5.7 ps). ``clk`` has 19,684 registers
and the 18 memory clock pins, and ``ctl_clk`` has 88 registers. The worst
transition at a tree pin is 56.1 ps at SS (limit 70 ps).

Each SRAM wrapper gates its memory's clock with the chip enable. Each memory's
clock chain is tapped higher in the tree so that the memory is clocked 25 ps
ahead of the registers of its nearest leaf (Euporie-SWA specification, section
Clocks, resets and test). In r32 no chain is predicted to reach its memory
the full 25 ps ahead, and that of ``u_region_k2`` is predicted 0.3 ps behind
those registers. The clock gate adds a stage to each memory's clock chain, and
the chains could not be moved higher in the tree, so the write data of several
memories takes hold buffers instead. Of the 431 hold buffers at memory pins,
330 are on both output banks and ``u_region_k2``.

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
recovered layout of r32 under these budgets, at both grades, on the parasitics
of its sign-off (``make port-margins`` and ``make port-margins-compat``). Hold
does not depend on the grade. At an input, a hold slack is how far ahead of the
block's mean clock arrival your data may change. At an output, it is how far
your capturing register's clock may lag that mean. In both cases your own
minimum path delay adds to it, and at an output your register's hold time
comes off it. Every stream input and ``out_ready`` meets a register at the pin,
and every stream output and ``in_ready`` leaves one. ``in_valid`` also reaches
the register of ``in_ready`` through one gate.

+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ports                                     | setup at SS, | setup at SS, | hold at FF,   | hold at FF,   | run   |
|                                           | func,        | func,        | func          | shift         |       |
|                                           | 666.6 ps     | 740.7 ps     |               |               |       |
+===========================================+==============+==============+===============+===============+=======+
| ``in_valid``, ``in_data``, ``in_coord``   | 57.7 ps      | 131.8 ps     | 17.6 ps       | 17.6 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``in_ready``                              | 19.7 ps      | 93.8 ps      | 85.4 ps       | 85.4 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``out_ready``                             | 75.9 ps      | 150.0 ps     | 28.9 ps       | 28.9 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``out_valid``, ``out_data``,              | 58.5 ps      | 132.6 ps     | 34.7 ps       | 34.7 ps       | r32   |
| ``out_index``                             |              |              |               |               |       |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``csr_req``, ``csr_we``, ``csr_addr``,    | 1,600.1 ps   | 1,600.1 ps   | 15.0 ps       | 15.0 ps       | r32   |
| ``csr_wdata``                             |              |              |               |               |       |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``csr_ack``, ``csr_rdata``                | 2,125.3 ps   | 2,125.3 ps   | 92.4 ps       | 92.4 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_in[0]`` to ``scan_in[15]``         | 7.1 ps       | 59.0 ps      | 28.8 ps       | 28.8 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_out[0]`` to ``scan_out[15]``       | 16.0 ps      | 67.9 ps      | 48.5 ps       | 48.5 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_in[16]``                           | 3,307.6 ps   | 3,307.6 ps   | 22.7 ps       | 22.7 ps       | r32   |
+-------------------------------------------+--------------+--------------+---------------+---------------+-------+
| ``scan_out[16]``                          | 3,293.1 ps   | 3,293.1 ps   | 58.6 ps       | 58.6 ps       | r32   |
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
| 0 to 13      | ``scan_in[n]``,      | ``clk``            | 1,230       | same polarity              | r32   |
|              | ``scan_out[n]``      |                    |             |                            |       |
+--------------+----------------------+--------------------+-------------+----------------------------+-------+
| 14, 15       | ``scan_in[n]``,      | ``clk``            | 1,229       | inverted                   | r32   |
|              | ``scan_out[n]``      |                    |             |                            |       |
+--------------+----------------------+--------------------+-------------+----------------------------+-------+
| 16           | ``scan_in[16]``,     | ``ctl_clk``        | 80          | same polarity              | r32   |
|              | ``scan_out[16]``     |                    |             |                            |       |
+--------------+----------------------+--------------------+-------------+----------------------------+-------+

Each of the 19,758 flip-flops on the chains, 19,678 on ``clk`` and 80 on
``ctl_clk``, passes its bit on inverted, because the kit's scan flip-flop has
only an inverting output, so a chain of odd length inverts from end to end.
The 14 synchronizer stages and the 94 spare flip-flops are on none of them.
The longest chains need 1,230 shift cycles, and chain 16 shifts on
``ctl_clk`` while the others shift on ``clk``. ``scan_en`` and ``test_mode``
are held constant in both timing modes, so the timing views carry no arc for
them. The lengths and polarities are those of the chain list that the layout
writes (``build/flow/scan_chains.txt``, one row for each flip-flop and a last
row for ``scan_out``).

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
cells, gives the plan and what a fix must meet. Release 2.0.1 uses none of
them.

Hand-off views
--------------

+--------------------+-------------------------------------------------------------------------------------+--------------+
| view               | content                                                                             | run          |
+====================+=====================================================================================+==============+
| GDS                | the merged recovered layout                                                         | r32          |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| LEF                | outline, pins, the M9 supply straps and the obstructions, with the M7 reserved      | r32          |
|                    | tracks open and the guard tracks blocked                                            |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| gate-level netlist | the recovered netlist, with the scan chains stitched                                | r32          |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| Liberty            | timing models at SS and at FF, each written in a session of its own, from           | r32          |
|                    | parasitics extracted with the M7 bands filled                                       |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| SPEF               | the parasitics with the M7 bands filled, one extraction for both corners            | r32          |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| SDC                | the block's constraints by mode (``func`` and ``shift``) for each grade:            | r32          |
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
at SS and 10.61 ps at FF (``csr_wdata[0]`` hold time). On release 2.0.1 (run
r32) the nominal view was up to 28.07 ps optimistic on hold times (at
``out_ready``) and 25.05 ps on setup times (at ``in_data[0]``) at SS, and
18.22 and 16.66 ps at FF (both at ``out_ready``), and no clock-to-output arc
was more than 0.01 ps optimistic (``csr_ack`` early at FF). At the ``ctl_clk``
inputs it was up to 16.47 ps optimistic at SS and 10.96 ps at FF
(``csr_wdata[0]`` hold time).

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
at FF, again the hold time of ``csr_req``. On release 2.0.1 (run r32) every
arc was within the limits, the largest difference 5.43 ps pessimistic at SS and
2.33 ps at FF, again the hold time of ``csr_req``, and every other arc was
within 0.48 ps (``csr_rdata[0]`` late clock to output at SS).

The SRAM macros have typical-only Liberty, so every figure in these views that
depends on them is an estimate.
