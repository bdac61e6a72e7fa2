Euporie-SWA integration notes
=============================

Euporie-SWA is delivered as a hard macro with the input stream on the west
edge, the output stream on the east edge and the register port, both clocks,
both resets and the test ports on the north edge. The accelerator places two
instances, one per sweep pipeline. They share nothing, so each gets its own
clocks, resets, streams and register port. The ports themselves are described
in the Euporie-SWA interface, and the design behind them in the Euporie-SWA
specification.

Every figure below names the run that produced it. Run r03 is the routed layout
before leakage recovery, and run r04 is the leakage recovery applied to it. The
recovery swaps threshold-voltage flavours of logic cells only. Every placement,
pin and wire of r03 stays as it was, and the clock tree cells and flip-flops
are left alone, so clock figures taken on r03 hold for r04. The hand-off views
are those of r04.

Outline and pins
----------------

+---------------------------+------------------------------------------+------+
| item                      | value                                    | run  |
+===========================+==========================================+======+
| die                       | 356.352 x 239.490 um                     | r03  |
+---------------------------+------------------------------------------+------+
| core                      | 350.946 x 234.090 um, 2.7 um inside the  | r03  |
|                           | die on every side                        |      |
+---------------------------+------------------------------------------+------+

Each pin is a rectangle 0.084 um deep and 0.024 um wide at the die edge, as the
LEF of run r04 gives them.

+------------+-----------------------------------------+-------+-------+--------------------------+
| edge       | ports                                   | pins  | layer | span                     |
+============+=========================================+=======+=======+==========================+
| west       | ``in_valid``, ``in_ready``,             | 162   | M4    | y = 88.704 to 150.744 um |
|            | ``in_data``, ``in_coord``               |       |       |                          |
+------------+-----------------------------------------+-------+-------+--------------------------+
| east       | ``out_valid``, ``out_ready``,           | 138   | M4    | y = 101.280 to           |
|            | ``out_data``, ``out_index``             |       |       | 150.744 um               |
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

+-------+------------------------------+
| layer | obstruction shapes (run r04) |
+=======+==============================+
| M1    | 35                           |
+-------+------------------------------+
| M2    | 707                          |
+-------+------------------------------+
| M3    | 8,327                        |
+-------+------------------------------+
| M4    | 5,876                        |
+-------+------------------------------+
| M5    | 7,453                        |
+-------+------------------------------+
| M6    | 3,852                        |
+-------+------------------------------+
| M7    | 1,631                        |
+-------+------------------------------+
| M8    | 66                           |
+-------+------------------------------+
| M9    | 29                           |
+-------+------------------------------+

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
over the die height.

The hand-off parasitics, and the timing views written from them, were extracted
with every reserved track filled by a grounded wire of minimum width over the
core height and the guard tracks empty. The bus therefore adds no load that the
views do not already carry, and the ports need no re-timing.

+-----------------------------------------------+--------------------+------+
| effect of the filled bands at SS              | value              | run  |
+===============================================+====================+======+
| capacitance added                             | 1,081.7 fF over    | r04  |
|                                               | 9,314 nets, at     |      |
|                                               | most 1.97 fF a net |      |
+-----------------------------------------------+--------------------+------+
| worst setup slack, bands empty                | 30.4 ps            | r04  |
+-----------------------------------------------+--------------------+------+
| worst setup slack, bands filled               | 30.1 ps            | r04  |
+-----------------------------------------------+--------------------+------+

Power
-----

The supply pins are the block's M9 straps, and your grid connects to them from
above.

+--------+-----------------------------------------------------------------------+------+
| pin    | shapes                                                                | run  |
+========+=======================================================================+======+
| VDD    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r04  |
|        | x = 6.5 um, each from y = 2.691 to 236.799 um                         |      |
+--------+-----------------------------------------------------------------------+------+
| VSS    | 29 straps on M9, 1.6 um wide, 12.288 um apart, the first at           | r04  |
|        | x = 3.9 um, each from y = 2.691 to 236.799 um                         |      |
+--------+-----------------------------------------------------------------------+------+

Static IR drop is limited to 3% of the supply on each rail at SS (18.9 mV of
0.63 V), counted from your bumps to the block's cells. The block's own drop was
measured with ideal supplies on its M9 straps, so whatever your grid drops down
to those straps comes out of what remains. Each instance draws its own current,
so the share applies at both.

+------+--------------+------------------------+-------------------------------+------+
| rail | limit at SS  | drop inside the block  | left for your grid, bumps to  | run  |
|      |              |                        | the block's M9 straps         |      |
+======+==============+========================+===============================+======+
| VDD  | 3% (18.9 mV) | 0.95% (5.97 mV)        | 2.05% (12.9 mV)               | r03  |
+------+--------------+------------------------+-------------------------------+------+
| VSS  | 3% (18.9 mV) | 0.89% (5.61 mV)        | 2.11% (13.3 mV)               | r03  |
+------+--------------+------------------------+-------------------------------+------+

The drop was not measured again on r04, whose swaps lowered leakage and left
the grid unchanged.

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

+-------------+-------------------+-----------+-----------------+------------------------+------+
| clock       | corner            | mean (ps) | range (ps)      | spread at the port     | run  |
|             |                   |           |                 | registers (ps)         |      |
+=============+===================+===========+=================+========================+======+
| ``clk``     | SS, 0.63 V, 100 C | 299.7     | 287.0 to 313.7  | -6.1 to +9.5           | r03  |
+-------------+-------------------+-----------+-----------------+------------------------+------+
| ``clk``     | TT, 0.70 V, 25 C  | 223.5     | 212.6 to 237.3  | -5.3 to +10.8          | r03  |
+-------------+-------------------+-----------+-----------------+------------------------+------+
| ``clk``     | FF, 0.77 V, 0 C   | 181.6     | 171.0 to 196.6  | -6.3 to +11.6          | r03  |
+-------------+-------------------+-----------+-----------------+------------------------+------+
| ``ctl_clk`` | SS, 0.63 V, 100 C | 132.9     | 131.7 to 140.6  | -1.2 to +7.7           | r03  |
+-------------+-------------------+-----------+-----------------+------------------------+------+
| ``ctl_clk`` | TT, 0.70 V, 25 C  | 96.9      | 93.6 to 106.9   | -3.3 to +10.0          | r03  |
+-------------+-------------------+-----------+-----------------+------------------------+------+
| ``ctl_clk`` | FF, 0.77 V, 0 C   | 77.7      | 73.2 to 88.4    | -4.5 to +10.7          | r03  |
+-------------+-------------------+-----------+-----------------+------------------------+------+

The figures come from the block's clock report in ``func`` mode on the
sign-off parasitics. ``clk`` has 17,520 registers behind 1,047 buffers and
inverters and 66 clock gates, and ``ctl_clk`` has 88 behind 17 and one.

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

The table below gives the block's worst slack on the port paths under these
budgets, with the bands filled. At an input, a hold slack is how far ahead of
the block's mean clock arrival your data may change. At an output, it is how
far your capturing register's clock may lag that mean. In both cases your own
minimum path delay adds to it, and at an output your register's hold time
comes off it.

+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ports                                   | setup at SS, func   | hold at FF, func   | hold at FF, shift   | run  |
+=========================================+=====================+====================+=====================+======+
| ``in_valid``, ``in_data``, ``in_coord`` | 34.1 ps             | 19.9 ps            | 27.6 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``in_ready``                            | 124.7 ps            | 98.6 ps            | 90.8 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``out_ready``                           | 59.2 ps             | 20.7 ps            | 28.5 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``out_valid``, ``out_data``,            | 155.4 ps            | 50.9 ps            | 72.6 ps             | r04  |
| ``out_index``                           |                     |                    |                     |      |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``csr_req``, ``csr_we``, ``csr_addr``,  | 2,033.8 ps          | 16.3 ps            | 16.3 ps             | r04  |
| ``csr_wdata``                           |                     |                    |                     |      |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``csr_ack``, ``csr_rdata``              | 2,266.4 ps          | 53.1 ps            | 74.8 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``scan_in[0]`` to ``scan_in[15]``       | 58.7 ps             | 20.4 ps            | 34.5 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``scan_out[0]`` to ``scan_out[15]``     | 67.2 ps             | 96.4 ps            | 134.6 ps            | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``scan_in[16]``                         | 3,331.8 ps          | 17.4 ps            | 17.4 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+
| ``scan_out[16]``                        | 3,254.3 ps          | 81.2 ps            | 81.2 ps             | r04  |
+-----------------------------------------+---------------------+--------------------+---------------------+------+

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
synchronizers, so the resets then act directly. The chains were stitched in run
r03 and are unchanged in r04, which swaps no flip-flop.

+----------+----------------------+--------------------+-------------+----------------------------+------+
| chains   | ports                | shift clock        | flip-flops  | ``scan_out`` against       | run  |
|          |                      |                    | each        | ``scan_in``                |      |
+==========+======================+====================+=============+============================+======+
| 0 to 9   | ``scan_in[n]``,      | ``clk``            | 1,095       | inverted                   | r03  |
|          | ``scan_out[n]``      |                    |             |                            |      |
+----------+----------------------+--------------------+-------------+----------------------------+------+
| 10 to 15 | ``scan_in[n]``,      | ``clk``            | 1,094       | same polarity              | r03  |
|          | ``scan_out[n]``      |                    |             |                            |      |
+----------+----------------------+--------------------+-------------+----------------------------+------+
| 16       | ``scan_in[16]``,     | ``ctl_clk``        | 80          | same polarity              | r03  |
|          | ``scan_out[16]``     |                    |             |                            |      |
+----------+----------------------+--------------------+-------------+----------------------------+------+

Each of the 17,594 flip-flops passes its bit on inverted, because the kit's
scan flip-flop has only an inverting output, so a chain of odd length inverts
from end to end. The longest chains need 1,095 shift cycles, and chain 16
shifts on ``ctl_clk`` while the others shift on ``clk``. ``scan_en`` and
``test_mode`` are held constant in both timing modes, so the timing views carry
no arc for them.

Hand-off views
--------------

+--------------------+-------------------------------------------------------------------------------------+------+
| view               | content                                                                             | run  |
+====================+=====================================================================================+======+
| GDS                | the merged layout after leakage recovery                                            | r04  |
+--------------------+-------------------------------------------------------------------------------------+------+
| LEF                | outline, pins, the M9 supply straps and the obstructions, with the M7 reserved      | r04  |
|                    | tracks open and the guard tracks blocked                                            |      |
+--------------------+-------------------------------------------------------------------------------------+------+
| gate-level netlist | the netlist after leakage recovery, with the scan chains stitched                   | r04  |
+--------------------+-------------------------------------------------------------------------------------+------+
| Liberty            | timing models at SS and at FF, each written in a session of its own, from           | r04  |
|                    | parasitics extracted with the M7 bands filled                                       |      |
+--------------------+-------------------------------------------------------------------------------------+------+
| SPEF               | the parasitics with the M7 bands filled, one extraction for both corners            | r04  |
+--------------------+-------------------------------------------------------------------------------------+------+
| SDC                | the block's constraints by mode (``func`` and ``shift``)                            | r04  |
+--------------------+-------------------------------------------------------------------------------------+------+

The timing views
~~~~~~~~~~~~~~~~

The Liberty views carry the block's own derates, and you apply none to the
macro. A setup or hold time at an input is the block's data path, derated late
or early, less its clock path, derated the other way. No derate applied to the
view's check afterwards can reproduce that, so the block's derate must be in
the view. A nominal view derated 5% at the top came out up to 28.7 ps
optimistic on the hold times of the ``clk`` inputs at SS and 18.2 ps at FF, and
up to 26.9 ps on their setup times at SS (run r04).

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
more than 2 ps optimistic or 6 ps pessimistic.

+--------+----------------------------------------+---------------------------------------+------+
| corner | largest difference, view against block | exception                             | run  |
+========+========================================+=======================================+======+
| SS     | 0.65 ps                                | ``in_valid`` hold time, 4.86 ps       | r04  |
|        |                                        | pessimistic                           |      |
+--------+----------------------------------------+---------------------------------------+------+
| FF     | 0.47 ps                                | ``in_valid`` hold time, 2.69 ps       | r04  |
|        |                                        | pessimistic                           |      |
+--------+----------------------------------------+---------------------------------------+------+

The SRAM macros have typical-only Liberty, so every figure in these views that
depends on them is an estimate.
