Euporie-SWA interface
=====================

Euporie-SWA has an input stream on the west edge, an output stream on the east
edge and a register port on the north edge. The streams run on ``clk`` (666.6
ps in the 1.5 GHz grade of release 2.0, 740.7 ps in the 1.35 GHz grade) and the
register port on ``ctl_clk`` (5 ns), which is asynchronous to it.
Both resets are active low and may change at any time, and both clocks must run
while either reset is low. This document gives what you see at these ports,
fully enough to verify the block from. The design behind it is in the
Euporie-SWA specification.

Ports
-----

The ports are listed in the order of the module header of ``euporie_swa``.

+---------------+-----+-------+--------------+-------------------------------------------------------------+
| port          | dir | width | clock        | use                                                         |
+===============+=====+=======+==============+=============================================================+
| ``clk``       | in  | 1     |              | core clock, 666.6 ps (1.5 GHz) or 740.7 ps (1.35 GHz)       |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``rst_n``     | in  | 1     | async        | core reset, active low                                      |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``ctl_clk``   | in  | 1     |              | control clock, 5 ns                                         |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``ctl_rst_n`` | in  | 1     | async        | control reset, active low                                   |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``in_valid``  | in  | 1     | clk          | input beat offered, into a register                         |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``in_ready``  | out | 1     | clk          | input beat taken, from a register                           |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``in_data``   | in  | 128   | clk          | one head slice of Q, K or V, into a register                |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``in_coord``  | in  | 32    | clk          | voxel coordinate, sampled on beat 0 of a voxel, bits 15:0   |
|               |     |       |              | into a register                                             |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``out_valid`` | out | 1     | clk          | output beat offered, from a register                        |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``out_ready`` | in  | 1     | clk          | output beat taken, into the register of ``out_valid``       |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``out_data``  | out | 128   | clk          | one head slice of an attention row, from a register         |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``out_index`` | out | 8     | clk          | arrival index of the row's voxel, from a register           |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``csr_req``   | in  | 1     | ctl_clk      | access request                                              |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``csr_ack``   | out | 1     | ctl_clk      | access acknowledge, from a register                         |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``csr_we``    | in  | 1     | ctl_clk      | 1 for a write                                               |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``csr_addr``  | in  | 12    | ctl_clk      | byte address                                                |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``csr_wdata`` | in  | 32    | ctl_clk      | write data                                                  |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``csr_rdata`` | out | 32    | ctl_clk      | read data                                                   |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``scan_en``   | in  | 1     | none         | scan shift enable, 0 in functional use                      |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``test_mode`` | in  | 1     | none         | bypasses the reset synchronizers, 0 in functional use       |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``scan_in``   | in  | 17    | clk, ctl_clk | chain inputs, bits 0 to 15 on ``clk`` and bit 16 on         |
|               |     |       |              | ``ctl_clk``                                                 |
+---------------+-----+-------+--------------+-------------------------------------------------------------+
| ``scan_out``  | out | 17    | clk, ctl_clk | chain outputs, tied to 0 in the RTL and driven once the     |
|               |     |       |              | chains are stitched in layout                               |
+---------------+-----+-------+--------------+-------------------------------------------------------------+

A slice is 16 signed INT8 channels, with channel c in bits 8c+7:8c of
``in_data`` or ``out_data``. The port timing budgets are in the Euporie-SWA
specification, section Port timing budgets.

Input stream
------------

A beat transfers on a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_valid`` may rise and fall in any cycle, so the
source may insert bubbles freely. There is no framing signal, and the block
counts beats. ``in_valid``, ``in_data`` and ``in_coord`` go straight into
registers at the pins that load in every cycle, so the block sees each beat one
cycle after it transfers. ``in_ready`` comes from a register, which also takes
``in_valid`` while a region's last beat is due.

A voxel is 24 beats: Q heads 0 to 7, then K heads 0 to 7, then V heads 0 to 7.
``in_coord`` is sampled on beat 0 of each voxel, with x in bits 7:0 and y in
bits 15:8. Bits 31:16, and ``in_coord`` on beats 1 to 23, are ignored. A region
is N voxels, 24N beats, where N is the value of REGION_SIZE copied at the
region start. The region start is the cycle after the one in which the region's
first beat is accepted at the port, when the block takes that beat from its
input register. Up to release 1.3 it was the cycle of the acceptance itself,
one cycle earlier. The voxels of a region are numbered in arrival order from 0,
and this arrival index comes back on ``out_index``.

Once the block can take a region, ``in_ready`` stays high until that region's
last beat is taken, so a source without bubbles delivers a region in 24N cycles
and the last beat transfers in the first cycle in which the source offers it.
``in_ready`` is low from the cycle after a region's last beat until the block
can write the next region into its buffers, which is when the previous region
has made its last read of them. This is a little before the region's last
query head ends, and always before the region's finish. No beat of the next
region is accepted before that, so the input register never holds a beat of a
region while the region before it is still computing. At two lanes and N = 256,
``in_ready`` stays low for about 66,700 cycles after a region's last beat.
Figures given as about are typical and are not limits. ``in_ready`` is also
low while the core is in reset.

Output stream
-------------

A beat transfers on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
``out_data`` and ``out_index`` stable, until the beat is accepted. Between
beats ``out_valid`` may be low for any number of cycles, and it is low for at
least the one cycle after each accepted beat, so the block offers at most one
beat in two cycles. Up to release 1.3 it could offer a beat in every cycle.
``out_ready`` may change in any cycle, and it drives only the register of
``out_valid``.

A row is 8 beats, head 0 to head 7, and ``out_index`` holds the arrival index
of the row's voxel for all 8. A region of N voxels gives exactly N rows. Rows
leave in group order, and inside a group in sorted order, where group g holds
sorted positions 64g to 64g+63 (the Euporie-SWA specification, section Sort and
groups). The pad slots of a short last group give no row. A region is finished
when the last beat of its last row is accepted.

Full group throughput holds while ``out_ready`` is high in at least one of
every three consecutive cycles, so that the sink takes a beat at least every
four cycles. A slower sink stalls the block at the next query head, and no row is
lost.

Register port
-------------

An access is a four-phase handshake:

#. Software raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
   ``csr_wdata`` stable. They must stay stable while ``csr_req`` is high.
#. The block raises ``csr_ack`` when the access is done. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is high.
#. Software lowers ``csr_req``.
#. The block lowers ``csr_ack``. Only then may the next ``csr_req`` rise.

Once ``csr_ack`` is high it stays high until ``csr_req`` falls. While neither
reset acts, ``csr_ack`` rises within 8 ``ctl_clk`` periods of ``csr_req``
rising and falls within 8 periods of ``csr_req`` falling. These bounds are for
watchdogs, and the exact counts are free within them. The port carries one
access at a time, so two accesses never meet inside the block.

Addresses are byte addresses, and every register is 32 bits at a multiple of 4.
An unmapped address, or one whose bits 1:0 are not zero, reads 0, ignores a
write and is still acknowledged. Bits that a register does not define read 0
and ignore writes. The registers are on the core side, so a read returns the
value in the core at the cycle of the access.

+------------+---------------------+---------+------------+------------------------------------------------+
| address    | name                | access  | reset      | fields                                         |
+============+=====================+=========+============+================================================+
| 0x000      | ID                  | RO      | 0x53574100 | bits 31:8 are 0x535741, bits 7:0 are LANES     |
|            |                     |         | + LANES    | (0x53574102 at two lanes)                      |
+------------+---------------------+---------+------------+------------------------------------------------+
| 0x004      | AXIS                | RW      | 0          | bit 0 is the axis flag (0 keys on {x, y}, 1 on |
|            |                     |         |            | {y, x})                                        |
+------------+---------------------+---------+------------+------------------------------------------------+
| 0x008      | REGION_SIZE         | RW      | 256        | bits 8:0 are N, 1 to 256                       |
+------------+---------------------+---------+------------+------------------------------------------------+
| 0x00C      | STATUS              | RO,     | 0          | bit 0 SIZE_ERROR (sticky), bit 1 BUSY, bit 2   |
|            |                     | bits 0  |            | CONFIG_LATE (sticky, from release 1.3). A      |
|            |                     | and 2   |            | write of 1 to bit 0 or bit 2 clears it.        |
|            |                     | W1C     |            |                                                |
+------------+---------------------+---------+------------+------------------------------------------------+
| 0x010      | REGION_COUNT        | RO      | 0          | bits 15:0 regions started, bits 31:16 regions  |
|            |                     |         |            | finished, each wrapping at 2^16                |
+------------+---------------------+---------+------------+------------------------------------------------+
| 0x020 + 4h | SCALE_h, h = 0 to 7 | RW      | 0x5C55     | bits 15:0 are the scale of head h, unsigned    |
|            |                     |         |            | UQ0.16                                         |
+------------+---------------------+---------+------------+------------------------------------------------+

A write to REGION_SIZE whose 32-bit data is 0 or more than 256 is refused. The
register keeps its value and STATUS.SIZE_ERROR is set. BUSY is 1 while a region
is started and not finished, which is when the two halves of REGION_COUNT
differ. "Started" counts at a region start, and "finished" at the region's finish.

AXIS, REGION_SIZE and SCALE_0 to SCALE_7 are the configuration. It is copied
into a set of the region's own at each region start, and a region uses only its
copy. A write therefore reads back at once but takes effect from the next
region start.

From release 1.3, STATUS.CONFIG_LATE tells you whether a configuration write
reached the region in progress. It is set by a write to AXIS or to SCALE_0 to
SCALE_7, or an accepted write to REGION_SIZE, that takes effect in the core in
the cycle of a region start or later, up to and including the cycle of that
region's finish. Such a write applies only from the
next region start. A refused REGION_SIZE write sets only SIZE_ERROR. A write to
STATUS clears SIZE_ERROR if its data bit 0 is 1 and CONFIG_LATE if its data bit
2 is 1, so you can clear either flag alone or both at once. A core reset also
clears CONFIG_LATE.

Resets
------

``rst_n`` resets the core, which holds the streams and every register.
``ctl_rst_n`` resets only the control front end in the ``ctl_clk`` domain.

+---------------------+------------------------------------------------------------------------------------+
| reset               | minimum low time                                                                   |
+=====================+====================================================================================+
| ``rst_n`` alone     | 16 ``ctl_clk`` periods (80 ns)                                                     |
+---------------------+------------------------------------------------------------------------------------+
| ``ctl_rst_n`` alone | 8 ``ctl_clk`` periods (40 ns)                                                      |
+---------------------+------------------------------------------------------------------------------------+
| both                | each at least its own minimum, overlapping in any way and released in either order |
+---------------------+------------------------------------------------------------------------------------+

A core reset alone abandons the region in progress and any partial output row.
Every core register, including the configuration registers and the counters,
returns to its reset value, so you must write the configuration again where it
differs from the reset values. The core reset acts within 4 ``ctl_clk`` periods
of the fall of ``rst_n`` and ends within 4 ``clk`` cycles of its rise.
``in_ready`` and ``out_valid`` are low in every cycle in which the core is in
reset, so no beat is accepted or offered then. Input beats taken after
``rst_n`` falls and before the reset acts belong to the abandoned region, and
output beats accepted before it are valid beats of their rows. The stream
source and sink must restart at a voxel and region boundary. The source begins
again with beat 0 of voxel 0 of a new region, and the sink drops any partial
row that it holds.

A core reset also holds the register port. No ``csr_ack`` rises from the moment
the reset acts until the core has left reset. An access whose ``csr_ack`` rose
before ``rst_n`` rose took effect before the reset, which then clears what it
wrote. An access still waiting for ``csr_ack`` is performed again after the
core reset, so a write lands after the reset and a read returns the value after
the reset.

A control reset alone clears the control front end and keeps ``csr_ack`` low
while it acts. It acts within 3 ``ctl_clk`` periods of the fall of
``ctl_rst_n`` and ends within 3 periods of its rise, so a request that rises
in the gap before it acts may be taken and is then abandoned. The core registers keep their values and the streams are not
touched. An access that had reached the core completes there, so a write may
land although it is never acknowledged, and a read is discarded. You should
therefore repeat an access that a control reset interrupted. After the reset
the front end forwards a new request only once the core has finished the old
one. A ``csr_req`` that is still high when the control reset ends is performed
again and acknowledged.

With both resets together the core ends as after a core reset and the front end
as after a control reset. An access in flight follows the rule of each reset in
turn, so it leaves no lasting effect unless the control reset interrupts it
after the core reset has repeated it.

+--------------------+--------------------------------+---------------+------------------------------------+
| first access after | input stream                   | output stream | register port                      |
+====================+================================+===============+====================================+
| core reset         | ``in_valid`` may be offered in | ``out_valid`` | A read returns the reset value. An |
|                    | the first cycle after          | stays low     | access waiting through the reset   |
|                    | ``rst_n`` rises. ``in_ready``  | until the     | is acknowledged within 16          |
|                    | rises within 8 ``clk`` cycles, | first row of  | ``ctl_clk`` periods of the rise of |
|                    | and the first beat is beat 0   | the new       | ``rst_n``.                         |
|                    | of voxel 0 of a new region.    | region.       |                                    |
+--------------------+--------------------------------+---------------+------------------------------------+
| control reset      | unaffected                     | unaffected    | ``csr_req`` may rise in the first  |
|                    |                                |               | ``ctl_clk`` cycle after            |
|                    |                                |               | ``ctl_rst_n`` rises and is         |
|                    |                                |               | acknowledged within 16 periods of  |
|                    |                                |               | rising. It sees the core registers |
|                    |                                |               | unchanged, with any write that     |
|                    |                                |               | completed in the core meanwhile.   |
+--------------------+--------------------------------+---------------+------------------------------------+
| both               | as after a core reset          | as after a    | ``csr_req`` may rise in the first  |
|                    |                                | core reset    | ``ctl_clk`` cycle after            |
|                    |                                |               | ``ctl_rst_n`` rises and is         |
|                    |                                |               | acknowledged within 16 periods of  |
|                    |                                |               | the later of the two rises. A read |
|                    |                                |               | returns the reset value.           |
+--------------------+--------------------------------+---------------+------------------------------------+

At power-up both resets must be low, with both clocks running, for at least
their minimum lengths.

Where requests meet
-------------------

+--------------------------------+-------------------------------------------------------------------------+
| requests that meet             | outcome                                                                 |
+================================+=========================================================================+
| a register write during a      | The value reads back at once. The region in progress keeps its copy,    |
| region                         | and the write applies from the next region start.                       |
+--------------------------------+-------------------------------------------------------------------------+
| a write that takes effect in   | The region copies the old value, and the write applies from the next    |
| the core in the cycle of a     | region.                                                                 |
| region start                   |                                                                         |
+--------------------------------+-------------------------------------------------------------------------+
| a write near a region start,   | A write whose ``csr_ack`` rose before the region start reaches that     |
| seen at the ports              | region, and a write whose ``csr_req`` rose after it does not. In        |
|                                | between, the core cycle of the write decides as above.                  |
+--------------------------------+-------------------------------------------------------------------------+
| a refused REGION_SIZE write    | Inside the block the set wins when both fall in one cycle. From the     |
| and a STATUS clear             | port they are always separate accesses and act in their order, so a     |
|                                | clear after a refused write clears and a refused write after a clear    |
|                                | sets.                                                                   |
+--------------------------------+-------------------------------------------------------------------------+
| a configuration write near a   | A write whose ``csr_ack`` rose before the region start, with the block  |
| region start, and CONFIG_LATE  | idle, leaves CONFIG_LATE clear. A write whose ``csr_req`` rose after    |
|                                | the start sets it. In between, the core cycle of the write decides.     |
+--------------------------------+-------------------------------------------------------------------------+
| a configuration write near a   | A write whose ``csr_ack`` rose before the finish sets CONFIG_LATE. A    |
| region's finish, and           | write whose ``csr_req`` rose after the finish, with no region started   |
| CONFIG_LATE                    | since, leaves it clear. In between, the core cycle of the write         |
|                                | decides.                                                                |
+--------------------------------+-------------------------------------------------------------------------+
| a late configuration write and | As for SIZE_ERROR, the set wins inside the block when both fall in one  |
| a STATUS clear of CONFIG_LATE  | cycle. From the port they are separate accesses and act in their order. |
+--------------------------------+-------------------------------------------------------------------------+
| a REGION_COUNT read in the     | The read returns the value before the change.                           |
| cycle a count changes          |                                                                         |
+--------------------------------+-------------------------------------------------------------------------+
| a normalizer write and a drain | The write goes first and the read waits one cycle. You may see one more |
| read on one output macro       | cycle between output beats, and the rows and their order are unchanged. |
+--------------------------------+-------------------------------------------------------------------------+
| a new group's slice and a row  | The write waits for the drain, and the rows leave in order.             |
| of the previous group not yet  |                                                                         |
| drained                        |                                                                         |
+--------------------------------+-------------------------------------------------------------------------+
| an input beat in a cycle in    | The beat is not accepted, because ``in_ready`` is low.                  |
| which the core reset acts      |                                                                         |
+--------------------------------+-------------------------------------------------------------------------+
| a core reset during a register | As in Resets. An access acknowledged before ``rst_n`` rose is undone by |
| access                         | the reset, and an access still waiting is performed after the reset.    |
+--------------------------------+-------------------------------------------------------------------------+
| a control reset during a       | As in Resets. An access that reached the core completes there without   |
| register access                | an acknowledge, and any other access is not performed.                  |
+--------------------------------+-------------------------------------------------------------------------+
| the two resets at once         | Either may come first and they may overlap in any way, with the outcome |
|                                | given in Resets.                                                        |
+--------------------------------+-------------------------------------------------------------------------+
| a register access during scan  | Not defined, because ``scan_en`` and ``test_mode`` are 0 in functional  |
| shift                          | use.                                                                    |
+--------------------------------+-------------------------------------------------------------------------+
