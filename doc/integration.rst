Euporie-SWA integration notes
=============================

Euporie-SWA is delivered as a hard macro, at present with a die of 362.5 x
243.5 um, with the input stream on the west edge, the output stream on the east
edge and the register port, both clocks, both resets and the test ports on the
north edge. The accelerator places two instances, one per sweep pipeline. They
share nothing, so each gets its own clocks, resets, streams and register port.
The outline is fixed at RTL freeze, and the Euporie-SWA specification, section
Floorplan, derives it.

Placing the macro under the M7 reservation
------------------------------------------

The block routes its signals on M1 to M7 and uses M8 and M9 only for its power
grid. One third of the M7 tracks over the block is reserved for your cluster
bus, in vertical bands of 32 tracks on a period of 96, aligned to the M7 track
grid. The LEF leaves the band tracks open on M7 and obstructs the rest of M1 to
M9 over the block, including the free M7 track that the block keeps on each
side of every band.

You can route the cluster bus on every band track at minimum pitch. The timing
views and parasitics were extracted with the band tracks filled, so the bus
adds no delay that the views do not already carry, and the ports need no
re-timing. Keep your own grid's vias and any other wire out of the obstructed
tracks. The block's supply pins are its M9 straps. Its static drop is within 3%
measured from those pins, so your grid's drop down to them adds to it and must
come out of the top level's share of the budget.

Clock insertion delay
---------------------

The port budgets count from the mean clock arrival at the block's registers, so
you balance your clock to the block's mean insertion delay at each corner. The
block keeps every port register within 30 ps of that mean. The delays are
measured after clock tree synthesis and entered here from the routed block.

+-------------+----------------+-------------------------------------+-------------------------------------+
| clock       | corner         | mean insertion delay                | spread at the port registers        |
+=============+================+=====================================+=====================================+
| ``clk``     | SS, 0.63 V,    | measured after clock tree synthesis | measured after clock tree synthesis |
|             | 100 C          |                                     |                                     |
+-------------+----------------+-------------------------------------+-------------------------------------+
| ``clk``     | FF             | measured after clock tree synthesis | measured after clock tree synthesis |
+-------------+----------------+-------------------------------------+-------------------------------------+
| ``ctl_clk`` | SS, 0.63 V,    | measured after clock tree synthesis | measured after clock tree synthesis |
|             | 100 C          |                                     |                                     |
+-------------+----------------+-------------------------------------+-------------------------------------+
| ``ctl_clk`` | FF             | measured after clock tree synthesis | measured after clock tree synthesis |
+-------------+----------------+-------------------------------------+-------------------------------------+

In scan shift both clocks run at 10 ns, with ``scan_en`` and ``test_mode`` at
1. In functional use both are tied to 0.

Resets and restarting the streams
---------------------------------

Both clocks must run while either reset is low, and each reset must stay low
for at least its minimum length (the Euporie-SWA interface, section Resets). A
core reset abandons the region in progress and any partial output row, and
returns every register, the configuration included, to its reset value. After a
core reset your stream source must restart at a voxel and region boundary, with
beat 0 of voxel 0 of a new region, and your sink must drop any partial row it
holds. Write the configuration again before the first region if it differs from
the reset values. A control reset alone leaves the streams and the registers
alone, and you should repeat the access that it interrupted.

Hand-off views
--------------

The Makefile builds every view from the routed block.

+--------------------+-------------------------------------------------------------------------------------+
| view               | content                                                                             |
+====================+=====================================================================================+
| GDS                | the merged layout                                                                   |
+--------------------+-------------------------------------------------------------------------------------+
| LEF                | outline, pins, the M9 supply straps and the obstructions that leave the M7 band     |
|                    | tracks open                                                                         |
+--------------------+-------------------------------------------------------------------------------------+
| gate-level netlist | the routed netlist with the scan chains stitched                                    |
+--------------------+-------------------------------------------------------------------------------------+
| Liberty            | timing models at SS and at FF, each written in a run of its own, from parasitics    |
|                    | extracted with the M7 bands filled                                                  |
+--------------------+-------------------------------------------------------------------------------------+
| SPEF               | the parasitics of the routed block, with the M7 bands filled                        |
+--------------------+-------------------------------------------------------------------------------------+
| SDC                | the block's constraints by mode (``func`` and ``shift``)                            |
+--------------------+-------------------------------------------------------------------------------------+
| leakage record     | TT leakage and the Vt mix before and after leakage recovery, with the SRAM part     |
|                    | marked as an estimate                                                               |
+--------------------+-------------------------------------------------------------------------------------+

The SRAM macros have typical-only Liberty, derated by 10% at sign-off, so every
figure in these views that depends on them is an estimate.
