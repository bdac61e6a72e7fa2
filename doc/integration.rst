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
release 1.3, whose record run is r17. Release 1.3 is a metal-only fix on the
recovered layout of release 1.2 (commit d7f36bb, record run r14). Run r17
builds that layout again, checks it against release 1.2's byte for byte and
then wires the fix, and r17 fixed is the result. The fixed layout is the
product, and the hand-off views are those of r17 fixed. Release 1.0's figures
are in the notes of commit c99c4de, release 1.1's in those of commit a9cbbe7,
and release 1.2's in those of commit d7f36bb.

Release 1.3 adds the register field ``STATUS.CONFIG_LATE`` (Euporie-SWA
interface, section Register port). It is built from 17 spare cells of island 18
with new wiring on M1 to M4 and vias V1 to V3, and no cell is added, moved or
resized. The pins are unchanged, and the LEF's 421 pins are identical to
release 1.2's. The LEF's obstructions changed on M3 and M4 only, inside the
block over the fix, and nothing above M4 changed, so the M7 reservation, the
guard tracks and the M9 supply straps are those of release 1.2. The timing
views, the SPEF, the netlist and the GDS are rebuilt from the fixed layout, and
you must take them into the top's timing again.

Outline and pins
----------------

+---------------------------+------------------------------------------+------+
| item                      | value                                    | run  |
+===========================+==========================================+======+
| die                       | 356.352 x 239.490 um                     | r17  |
+---------------------------+------------------------------------------+------+
| core                      | 350.946 x 234.090 um, 2.7 um inside the  | r17  |
|                           | die on every side                        |      |
+---------------------------+------------------------------------------+------+

Each pin is a rectangle 0.084 um deep and 0.024 um wide at the die edge, as the
LEF of r17 fixed gives them.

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
| layer | shapes, release 1.3         | shapes, release 1.2         |
|       | (r17 fixed)                 | (r14 recovery)              |
+=======+=============================+=============================+
| M1    | 35                          | 35                          |
+-------+-----------------------------+-----------------------------+
| M2    | 681                         | 681                         |
+-------+-----------------------------+-----------------------------+
| M3    | 8,089                       | 8,094                       |
+-------+-----------------------------+-----------------------------+
| M4    | 5,570                       | 5,573                       |
+-------+-----------------------------+-----------------------------+
| M5    | 7,375                       | 7,375                       |
+-------+-----------------------------+-----------------------------+
| M6    | 3,839                       | 3,839                       |
+-------+-----------------------------+-----------------------------+
| M7    | 1,479                       | 1,479                       |
+-------+-----------------------------+-----------------------------+
| M8    | 66                          | 66                          |
+-------+-----------------------------+-----------------------------+
| M9    | 29                          | 29                          |
+-------+-----------------------------+-----------------------------+

The M3 shapes that changed lie between x = 134.0 and 183.8 um and y = 140.0
and 152.8 um, and the M4 shapes between x = 149.0 and 157.1 um and y = 87.9
and 236.8 um.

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
over the die height. The hand-off check of r17 fixed finds all 116 guard tracks
blocked and none of the 1,479 M7 obstructions on a reserved track.

The hand-off parasitics, and the timing views written from them, were extracted
with every reserved track filled by a grounded wire of minimum width over the
core height and the guard tracks empty. The bus therefore adds no load that the
views do not already carry, and the ports need no re-timing. The table gives
the effect on r17 fixed, timed on OpenROAD's extraction. With the bands
empty, that extraction finds 1.8 ps more setup slack than the sign-off of r17
fixed (2.0 ps), so compare the two slack rows with each other rather than
with the sign-off.

+-----------------------------------------------+--------------------+--------------+
| effect of the filled bands at SS              | value              | run          |
+===============================================+====================+==============+
| capacitance added                             | 1,123.4 fF over    | r17 fixed    |
|                                               | 10,042 nets, at    |              |
|                                               | most 1.75 fF a net |              |
+-----------------------------------------------+--------------------+--------------+
| worst setup slack, bands empty                | 3.8 ps             | r17 fixed    |
+-----------------------------------------------+--------------------+--------------+
| worst setup slack, bands filled               | 3.7 ps             | r17 fixed    |
+-----------------------------------------------+--------------------+--------------+

Power
-----

The supply pins are the block's M9 straps, and your grid connects to them from
above.

+--------+-----------------------------------------------------------------------+--------------+
| pin    | shapes                                                                | run          |
+========+=======================================================================+==============+
| VDD    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r17 fixed    |
|        | x = 6.5 um, each from y = 2.691 to 236.799 um                         |              |
+--------+-----------------------------------------------------------------------+--------------+
| VSS    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r17 fixed    |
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
| VDD  | 3% (18.9 mV) | 1.38% (8.72 mV)        | 1.62% (10.2 mV)               | r17 fixed    |
+------+--------------+------------------------+-------------------------------+--------------+
| VSS  | 3% (18.9 mV) | 1.22% (7.66 mV)        | 1.78% (11.2 mV)               | r17 fixed    |
+------+--------------+------------------------+-------------------------------+--------------+

The drop is that of the sign-off of r17 fixed. The fix adds no supply shape,
and the worst drop on each rail is where release 1.2 had it, at x = 80.055,
y = 112.050 um on VDD and x = 80.082, y = 112.320 um on VSS, about 75 um from
island 18.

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

+-------------+-------------------+-----------+-----------------+------------------------+-----------+
| clock       | corner            | mean (ps) | range (ps)      | spread at the port     | run       |
|             |                   |           |                 | registers (ps)         |           |
+=============+===================+===========+=================+========================+===========+
| ``clk``     | SS, 0.63 V, 100 C | 292.6     | 274.1 to 316.3  | -18.0 to +17.0         | r17 fixed |
+-------------+-------------------+-----------+-----------------+------------------------+-----------+
| ``clk``     | TT, 0.70 V, 25 C  | 219.8     | 207.6 to 235.5  | -11.5 to +14.3         | r17 fixed |
+-------------+-------------------+-----------+-----------------+------------------------+-----------+
| ``clk``     | FF, 0.77 V, 0 C   | 179.3     | 168.1 to 194.6  | -9.7 to +12.4          | r17 fixed |
+-------------+-------------------+-----------+-----------------+------------------------+-----------+
| ``ctl_clk`` | SS, 0.63 V, 100 C | 178.4     | 175.6 to 180.8  | -2.8 to +2.4           | r17 fixed |
+-------------+-------------------+-----------+-----------------+------------------------+-----------+
| ``ctl_clk`` | TT, 0.70 V, 25 C  | 135.2     | 129.0 to 139.4  | -6.2 to +4.2           | r17 fixed |
+-------------+-------------------+-----------+-----------------+------------------------+-----------+
| ``ctl_clk`` | FF, 0.77 V, 0 C   | 111.0     | 102.9 to 116.4  | -8.1 to +5.4           | r17 fixed |
+-------------+-------------------+-----------+-----------------+------------------------+-----------+

The figures come from the block's clock report in ``func`` mode on the
parasitics of the sign-off of r17 fixed. The fix adds its two flip-flops to the
leaf net ``clknet_leaf_140_clk``, whose worst transition is then 24.2 ps at SS.
Against release 1.2's recovered layout the means are unchanged, the earliest
``clk`` arrival is up to 0.4 ps later and the spread at the port registers
differs by 0.1 ps at most. ``clk`` has 17,522 registers and the 18 memory
clock pins behind 1,102 buffers and inverters and 66 clock gates, and
``ctl_clk`` has 88 registers behind 20 and one. The memories are clocked
about 25 ps ahead of their registers, from taps higher in the tree
(Euporie-SWA specification, section Hold margins).

Port budgets and margins
------------------------

Port delays count from the mean clock arrival at the block's registers. The
block's constraints drive every input with ``BUFx4_ASAP7_75t_R``, load every
output with 5 fF and set every minimum delay to 0.

+-----------------------------------------+------+-------------+--------------+----------------------------+
| ports                                   | mode | input delay | output delay | time left inside for setup |
+=========================================+======+=============+==============+============================+
| ``in_valid``, ``in_data``, ``in_coord`` | func | 330 ps      |              | 388.7 ps                   |
+-----------------------------------------+------+-------------+--------------+----------------------------+
| ``in_ready``                            | func |             | 330 ps       | 388.7 ps                   |
+-----------------------------------------+------+-------------+--------------+----------------------------+
| ``out_ready``                           | func | 300 ps      |              | 418.7 ps                   |
+-----------------------------------------+------+-------------+--------------+----------------------------+
| ``out_valid``, ``out_data``,            | func |             | 300 ps       | 418.7 ps                   |
| ``out_index``                           |      |             |              |                            |
+-----------------------------------------+------+-------------+--------------+----------------------------+
| ``csr_`` ports                          | func | 2.5 ns      | 2.5 ns       | 2,478 ps                   |
+-----------------------------------------+------+-------------+--------------+----------------------------+
| every port in ``shift``, and ``scan_``  | both | 30% of the  | 30% of the   | 70% of the period less     |
| and ``test_mode`` in both modes         |      | period      | period       | 22 ps                      |
+-----------------------------------------+------+-------------+--------------+----------------------------+

The table below gives the block's worst slack on the port paths of r17 fixed
under these budgets (``make port-margins-metal``). The columns with the bands
empty were timed on the parasitics of its sign-off, and the column with the
bands filled on OpenROAD's extraction with every reserved track filled, the
extraction that the hand-off views carry. The two extractions differ, and the
setup figures with the bands filled lie from 2.1 ps below to 12.0 ps above
those with the bands empty, so take the lower setup figure. The ``shift`` mode
gives the same hold margins at the ports as ``func``. With the bands filled,
hold was timed at SS only, where it moved by -1.7 to +6.5 ps, and not at FF.
At an input, a hold slack is how far ahead of the block's mean clock arrival
your data may change. At an output, it is how far your capturing register's
clock may lag that mean. In both cases your own minimum path delay adds to it,
and at an output your register's hold time comes off it.

+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ports                                     | setup at SS,     | setup at SS,     | hold at FF,   | hold at FF,   | run       |
|                                           | func, bands      | func, bands      | func          | shift         |           |
|                                           | empty            | filled           |               |               |           |
+===========================================+==================+==================+===============+===============+===========+
| ``in_valid``, ``in_data``, ``in_coord``   | 11.9 ps          | 17.7 ps          | 26.2 ps       | 26.2 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``in_ready``                              | 43.7 ps          | 55.7 ps          | 100.8 ps      | 100.8 ps      | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``out_ready``                             | 53.5 ps          | 56.6 ps          | 24.6 ps       | 24.6 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``out_valid``, ``out_data``,              | 4.2 ps           | 14.6 ps          | 22.9 ps       | 22.9 ps       | r17 fixed |
| ``out_index``                             |                  |                  |               |               |           |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``csr_req``, ``csr_we``, ``csr_addr``,    | 1,663.9 ps       | 1,665.0 ps       | 17.3 ps       | 17.3 ps       | r17 fixed |
| ``csr_wdata``                             |                  |                  |               |               |           |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``csr_ack``, ``csr_rdata``                | 2,085.9 ps       | 2,086.8 ps       | 71.2 ps       | 71.2 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``scan_in[0]`` to ``scan_in[15]``         | 75.3 ps          | 73.2 ps          | 28.0 ps       | 28.0 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``scan_out[0]`` to ``scan_out[15]``       | 36.9 ps          | 41.2 ps          | 42.9 ps       | 42.9 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``scan_in[16]``                           | 3,321.2 ps       | 3,319.5 ps       | 17.0 ps       | 17.0 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+
| ``scan_out[16]``                          | 3,285.4 ps       | 3,285.3 ps       | 54.8 ps       | 54.8 ps       | r17 fixed |
+-------------------------------------------+------------------+------------------+---------------+---------------+-----------+

Against release 1.2 the ``ctl_clk`` ports' margins are unchanged, and those of
the ``clk`` ports moved by up to 7.7 ps (the output streams' hold at FF, 30.6 ps
in release 1.2). The budgets are applied at the register nearest the mean clock
arrival. The two new flip-flops moved the mean by less than 0.01 ps, but that
made a register on another branch of the tree the nearest one at SS and at FF,
and every ``clk`` port margin counts from it.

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
ends within 4 ``clk`` cycles of its rise. ``in_ready``, ``out_valid`` and
``csr_ack`` stay low while the logic behind them is in reset. A core reset
abandons the region in progress and any partial output row, and returns every
register, the configuration included, to its reset value. After it your stream
source must restart with beat 0 of voxel 0 of a new region, and your sink must
drop any partial row it holds. Write the configuration again before the first
region if it differs from the reset values. A control reset alone leaves the
streams and the registers alone, and you should repeat the access that it
interrupted. The constraints bound each reset input to one core period
(740.7 ps) from the pin and check no hold on it.

Scan
----

Every flip-flop is a scan flip-flop except the two stages of each synchronizer.
In shift mode both clocks run at 10 ns, with ``scan_en`` and ``test_mode`` at
1. In functional use both are tied to 0. ``test_mode`` also bypasses the reset
synchronizers, so the resets then act directly. The chains were stitched after
placement and ordered again after the clock tree, and the leakage recovery left
them unchanged. The fix of release 1.3 puts its two flip-flops into chain 7 at
positions 1,007 and 1,008, counted from 0 at ``scan_in[7]``.

+--------------+----------------------+--------------------+-------------+----------------------------+-----------+
| chains       | ports                | shift clock        | flip-flops  | ``scan_out`` against       | run       |
|              |                      |                    | each        | ``scan_in``                |           |
+==============+======================+====================+=============+============================+===========+
| 0 to 6, 8, 9 | ``scan_in[n]``,      | ``clk``            | 1,095       | inverted                   | r17 fixed |
|              | ``scan_out[n]``      |                    |             |                            |           |
+--------------+----------------------+--------------------+-------------+----------------------------+-----------+
| 7            | ``scan_in[7]``,      | ``clk``            | 1,097       | inverted                   | r17 fixed |
|              | ``scan_out[7]``      |                    |             |                            |           |
+--------------+----------------------+--------------------+-------------+----------------------------+-----------+
| 10 to 15     | ``scan_in[n]``,      | ``clk``            | 1,094       | same polarity              | r17 fixed |
|              | ``scan_out[n]``      |                    |             |                            |           |
+--------------+----------------------+--------------------+-------------+----------------------------+-----------+
| 16           | ``scan_in[16]``,     | ``ctl_clk``        | 80          | same polarity              | r17 fixed |
|              | ``scan_out[16]``     |                    |             |                            |           |
+--------------+----------------------+--------------------+-------------+----------------------------+-----------+

Each of the 17,596 flip-flops on the chains passes its bit on inverted,
because the kit's scan flip-flop has only an inverting output, so a chain of
odd length inverts from end to end. The 92 unused spare flip-flops are on none
of them. The longest chain, chain 7, needs 1,097 shift cycles, and chain 16
shifts on ``ctl_clk`` while the others shift on ``clk``. ``scan_en`` and
``test_mode`` are held constant in both timing modes, so the timing views carry
no arc for them.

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
cells, gives the plan and what a fix must meet. Release 1.3 uses 17 cells of
island 18. Its two flip-flops are now clocked by ``clk`` and sit in chain 7,
and the other 1,017 spare cells are as described above.

Hand-off views
--------------

+--------------------+-------------------------------------------------------------------------------------+--------------+
| view               | content                                                                             | run          |
+====================+=====================================================================================+==============+
| GDS                | the merged fixed layout                                                             | r17 fixed    |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| LEF                | outline, pins, the M9 supply straps and the obstructions, with the M7 reserved      | r17 fixed    |
|                    | tracks open and the guard tracks blocked                                            |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| gate-level netlist | the fixed netlist, with the scan chains stitched                                    | r17 fixed    |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| Liberty            | timing models at SS and at FF, each written in a session of its own, from           | r17 fixed    |
|                    | parasitics extracted with the M7 bands filled                                       |              |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| SPEF               | the parasitics with the M7 bands filled, one extraction for both corners            | r17 fixed    |
+--------------------+-------------------------------------------------------------------------------------+--------------+
| SDC                | the block's constraints by mode (``func`` and ``shift``), as in release 1.2         | r17 fixed    |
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
comparison. It was not repeated on the fixed layout of release 1.3.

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
(``out_ready`` setup time at SS).

The SRAM macros have typical-only Liberty, so every figure in these views that
depends on them is an estimate.
