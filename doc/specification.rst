Euporie-SWA specification
=========================

Euporie-SWA is the sorted-window attention unit of a lidar sparse-voxel
detection accelerator. You give it regions of up to 256 voxels, each voxel with
INT8 query, key and value rows of eight heads of 16 channels and an (x, y)
coordinate. The block sorts the voxels of a region by a coordinate key, cuts
the sorted order into groups of 64 and computes eight-head attention inside
each group, so every voxel attends only to the unmasked members of its own
group. It is one ASAP7 hard macro. Release 2.0 closes at 1.5 GHz at the slow
corner, and the same layout is also signed off against release 1.3's 1.35 GHz
limits, so it can take release 1.3's place. The accelerator carries two
instances of it, one per sweep pipeline.

This document gives the design, and the Euporie-SWA interface gives what you
see at its ports and registers. The top module is ``euporie_swa``, with the
parameter ``LANES`` (1 or 2 legal), whose default is the define
``EUPORIE_SWA_PRODUCT_LANES`` (2 unless the build sets it). A one-lane
derivative for the accelerator's cost-down part is built from the same RTL
(section One-lane derivative).

Units and data flow
-------------------

+------------+---------------------+-----------------------------------------------------------------------+
| unit       | module              | job                                                                   |
+============+=====================+=======================================================================+
| control    | ``swa_csr``         | ``ctl_clk`` front end and the core-side registers, joined by a        |
| port       |                     | four-phase handshake through synchronizers, and the core reset        |
+------------+---------------------+-----------------------------------------------------------------------+
| loader     | ``swa_loader``      | input registers at the pins, pairs two beats into a 256-bit word for  |
|            |                     | the region buffers, writes the index list entries, counts the first   |
|            |                     | radix digit                                                           |
+------------+---------------------+-----------------------------------------------------------------------+
| sorter     | ``swa_sorter``      | four stable radix passes between index lists A and B                  |
+------------+---------------------+-----------------------------------------------------------------------+
| sequencer  | ``swa_sequencer``   | group, head and query schedule, tile ping-pong, Q fetch, stall and    |
|            |                     | release of the region                                                 |
+------------+---------------------+-----------------------------------------------------------------------+
| gather     | ``swa_gather``      | copies the K and V head slices of the members of a group into the     |
|            |                     | idle tile                                                             |
+------------+---------------------+-----------------------------------------------------------------------+
| lanes      | ``swa_lane`` x      | dot product, scale, running maximum, exponent table, 16 accumulators  |
|            | LANES               | and the row sum                                                       |
+------------+---------------------+-----------------------------------------------------------------------+
| normalizer | ``swa_normalizer``  | reciprocal of the row sum, multiply, round half to even, saturate to  |
|            |                     | INT8                                                                  |
+------------+---------------------+-----------------------------------------------------------------------+
| output     | ``swa_outbuf``      | holds one group of head slices and drains rows on the output stream   |
| buffer     |                     |                                                                       |
+------------+---------------------+-----------------------------------------------------------------------+
| wrappers   | ``swa_sram_*``,     | every macro, clock gate and synchronizer is instantiated through      |
|            | ``swa_clock_gate``, | these                                                                 |
|            | ``swa_sync``,       |                                                                       |
|            | ``swa_reset_sync``  |                                                                       |
+------------+---------------------+-----------------------------------------------------------------------+

A region of N voxels arrives as 24N beats. The loader writes the Q, K and V
slices into the region buffers at the voxel's arrival index and writes one
entry into index list A for each voxel. When the last beat is in, the sorter
orders list A by key. The sequencer then walks the groups. For each head the
gather copies the K and V slices of the group's members into one of two tiles,
and the lanes take one key a cycle from the other tile, broadcast to every
lane. Each lane holds one query. At the end of a query head (one query slot and
one head, 64 keys) the lane's accumulators and row sum go to the normalizer,
which writes the finished INT8 slice into the output buffer. A group's rows
leave on the output stream once all of its slices are written.

The region size, the axis flag and the eight scales are copied at the region
start and travel with the region through every unit. The region buffers hold
one region, so the next region is taken in only after the last group has made
its last read of the region buffers and of list A.

Sort and groups
~~~~~~~~~~~~~~~

The key is 16 bits. With the axis flag at 0 it is {x, y} (x in key[15:8], y in
key[7:0]), and with the flag at 1 it is {y, x}. The sort is a stable
least-significant-digit radix sort of four passes of 4-bit digits. Pass d (d =
0 to 3) uses key[4d+3:4d] and the passes run A to B, B to A, A to B and B to A,
so the sorted order ends in list A. Voxels with equal keys keep their arrival
order.

An index list entry is 32 bits: the arrival index in bits 7:0, the key in bits
23:8 and zero in bits 31:24. The loader writes entry i at address i of list A
on beat 0 of voxel i, and counts digit 0 of every key as it goes, so that the
first pass can start with its histogram ready. In each scatter cycle the write
offset of the current digit and the count of the next digit are both live, so
the sorter keeps two banks of 16 counters of 9 bits.

Sorted position p runs from 0 to N-1. Group g holds positions 64g to 64g+63,
with n_g = min(64, N - 64g) real members, and a region has G = ceil(N/64)
groups. Slots n_g to 63 of the last group are pad. A pad slot is masked as a
key and gives no output row, and neither the gather nor the Q fetch reads a
region buffer at a pad slot.

Schedule
--------

Inside a group the sequencer runs three nested loops: head h from 0 to 7, then
query steps k from 0 to ceil(n_g/LANES) - 1, then keys j from 0 to 63. Lane l
takes query slot LANES*k + l. A lane whose slot is n_g or more computes a pad
result, which the normalizer drops. Every query head takes exactly 64 key
cycles, with keys at j of n_g or more masked, and a new query head starts every
64 cycles with no bubble while nothing stalls. A group therefore takes 8 x
ceil(n_g/LANES) x 64 cycles, which is 16,384 at two lanes and 64 members, and
32,768 at one lane.

Tile entry j holds the V slice (bits 255:128) and the K slice (bits 127:0) of
member j for the current head. While the lanes read one tile, the gather fills
the other with the next head, or with head 0 of the next group. A head takes at
least 64 cycles and the gather needs one read per real member, so the gather
always keeps ahead. The gather reads the K and V buffers that hold the head
with one shared address, and the Q fetch reads the Q buffers with an address of
each macro's own, so the two never compete for a macro.

At the end of a query head each lane's accumulators and row sum move into the
normalizer's holding registers, and the lane starts the next query head with
its first key in the next cycle. The sequencer starts a query head only when
the holding registers are empty at that moment, so the result still in the
pipeline will find them free. The normalizer moves holding to working when
working is free, writes lane 0's slice before lane 1's and needs at most 64
cycles for LANES results. The lanes never stall inside a query head. A stall
only delays the start of the next one.

Output buffer
~~~~~~~~~~~~~

The output buffer is two 256x128 macros. A slice of query slot q and head h
goes to bank q[0] at address {q[5:1], h}. The drain reads a row as eight slices
of one bank and sends them with the row's arrival index, which the output
buffer keeps in a register file of 64 entries of its own (written with head 0
of each row), so the drain never reads the index lists. The drain starts when a
group's last slice is written.

The drain keeps a pointer to the row that it reads next. A slice of row q of a
new group may be written once the pointer has passed row q or the drain has
finished. Pad rows and rows beyond the last real row count as passed, and after
reset the whole buffer counts as drained. The write of a group's last slice
(head 7 of its last real query) is held until the previous group's drain has
finished. At most one complete group then waits in the buffer, and every drain
start finds the drain idle. When the normalizer writes a bank in the same cycle
that the drain wants to read it, the write goes first and the read waits one
cycle.

The drain's read data passes a FIFO of four entries into the output register,
which drives ``out_valid``, ``out_data`` and ``out_index``. The output register
loads a beat only in a cycle in which ``out_valid`` is low, so its hold enable
comes from the register of ``out_valid`` and not from ``out_ready``. The price
is one idle cycle after each accepted beat. A group of 64 rows then drains in
about 1,030 cycles into a sink that is always ready, far inside the 16,384
cycles of the next group.

A slow sink therefore holds the normalizer, which holds the sequencer at the
next query head, and no row is lost. Because the head loop is outside the query
loop, a new group writes head 0 of row q about 32q cycles after it starts at
two lanes. The drain must have sent the 8(q+1) beats up to row q by then, which
is the sink rate of one beat in four cycles that the Euporie-SWA interface
gives for full group throughput.

Pipeline budget
~~~~~~~~~~~~~~~

The requirement allows at most 18 cycles from tile read to the final
accumulator. The tile read and the register beside the tile take 2 of them,
outside the lane, and the lane takes 15 from its key input to ``res_valid``.
The table gives the split in the RTL, which leaves one cycle free.

+-------------------------------------------------+--------+
| stage                                           | cycles |
+=================================================+========+
| tile macro read and register beside the tile    | 2      |
+-------------------------------------------------+--------+
| tile select and broadcast register at the lanes | 1      |
+-------------------------------------------------+--------+
| 32 half products, INT8 by a 4-bit key nibble    | 1      |
+-------------------------------------------------+--------+
| adder tree: four channels for each key nibble,  | 3      |
| three partial sums, dot product                 |        |
+-------------------------------------------------+--------+
| scale multiply and rounding to the score        | 3      |
+-------------------------------------------------+--------+
| running maximum and table read                  | 1      |
+-------------------------------------------------+--------+
| shift to p and rise                             | 1      |
+-------------------------------------------------+--------+
| V slice and 3v registers, digit selects of p    | 1      |
+-------------------------------------------------+--------+
| p x v products                                  | 3      |
+-------------------------------------------------+--------+
| shift-and-add into the accumulators             | 1      |
+-------------------------------------------------+--------+
| total, against 18                               | 17     |
+-------------------------------------------------+--------+

The V slice waits in a delay line beside the K path until p is ready. The lane
registers p in its tenth cycle and takes the V slice together with the digit
selects of p one cycle later, so the lane parameter ``V_LAG`` must be at least
10, and it is 10. One delay line of ``V_LAG`` 128-bit registers serves both
lanes, because they read the same tile entry. The result tag moves to the accumulator stage with the first
key of a query head, so a query head must be at least ``V_LAG`` + 4 keys long.
Every head that the sequencer issues is 64 keys long.

The lane registers 3v beside v, and p as four radix-4 digits, each a one-hot
select of v, 2v or 3v. The 3v adder sits on the wires from the delay line,
which have time to spare. The p x v product then takes three steps: the sum of
two selected multiples for each half of p, the halves added above and below
bit 10 apart, and the carry of the lower part taken into the upper part.

The 32 shift-and-add loops (16 accumulators and the row sum in each lane) are
the one-cycle loops of the block, so rise and p x v are registered ahead of
them. The rise is decoded one cycle ahead into one-hot selects of a coarse
shift by 0, 8 or 16 and a fine shift by 0 to 7. A rise of 24 or more leaves no
coarse select, so the shifted accumulator is 0, and the row sum has no coarse
select from 16 on. The coarse shift comes first, so each accumulator bit feeds
only three select terms. Each accumulator has its own copy of the coarse
selects for every 8-bit slice and of the fine selects for each 12-bit half, and
the row sum has a copy of both for each byte, so no select bit drives more than
12 terms inside a loop.

Normalizer pipeline
~~~~~~~~~~~~~~~~~~~

The normalizer starts one cycle after ``res_valid``. Its divider takes 16
steps, and then it fetches four channels a cycle from the holding registers,
lane 0 first, 4 x LANES fetches in all. Four multipliers take each fetch
through five register stages. Each stage ends in at most one carry-propagate
add, so no stage carries much more logic than the others.

+---------+-----------------------------------+---------------------------------------------------------------+
| stage   | registers                         | logic ahead of the registers                                  |
+=========+===================================+===============================================================+
| select  | ``select_acc``                    | four channels of the holding registers, chosen by lane and    |
|         |                                   | channel group                                                 |
+---------+-----------------------------------+---------------------------------------------------------------+
| operand | ``operand_acc``,                  | 3 x acc (a 26-bit add), and a copy of r for each multiplier,  |
|         | ``operand_triple``,               | chosen by the lane of the select stage                        |
|         | ``operand_reciprocal``            |                                                               |
+---------+-----------------------------------+---------------------------------------------------------------+
| nibble  | ``nibble_product``                | acc x each nibble of r as 4 x M(d1) + M(d0), where d1 and d0  |
|         |                                   | are the nibble's two-bit digits and M(d) is 0, acc, 2 x acc   |
|         |                                   | or 3 x acc                                                    |
+---------+-----------------------------------+---------------------------------------------------------------+
| partial | ``partial_low``,                  | acc x each byte of r, from two nibble products                |
|         | ``partial_high``                  |                                                               |
+---------+-----------------------------------+---------------------------------------------------------------+
| product | ``product``                       | acc x r, 40 bits, from the two byte products                  |
+---------+-----------------------------------+---------------------------------------------------------------+

Rounding and saturation stand between the product stage and the lane's slice
register, which takes four channels a cycle. r is taken a cycle after its
channels. That is safe because the quotient and the held row sums do not
change from the last divide step until the last product. While ``wr_ready``
stays high, the holding registers report empty 23 + 5 x LANES cycles after
``res_valid`` (33 at two lanes), within the 64 cycles that the schedule
allows.

Release 1.3 formed the nibble products as acc x nibble in one stage and had
four stages. The fifth stage adds one cycle to the normalizer's latency and so
to the region time. The interface sets no latency from a query head to its
output, so the change is allowed there, and the group interval stays the same.

Region timing
~~~~~~~~~~~~~

The region limit is 76,000 cycles at two lanes, from the first input beat of a
256-voxel region to its last output beat.

+--------+----------------------------------------------------------------------------+--------------+
| step   | derivation                                                                 | cycles       |
+========+============================================================================+==============+
| load   | 256 voxels x 24 beats, one beat a cycle                                    | 6,144        |
+--------+----------------------------------------------------------------------------+--------------+
| sort   | 4 passes x 256 entries, plus the prefix sums and read latency of each pass | about 1,150  |
+--------+----------------------------------------------------------------------------+--------------+
| fill   | first gather and pipeline                                                  | about 100    |
+--------+----------------------------------------------------------------------------+--------------+
| groups | 4 x 16,384                                                                 | 65,536       |
+--------+----------------------------------------------------------------------------+--------------+
| drain  | 64 rows x 8 beats of the last group at one beat in two cycles, plus        | about 1,030  |
|        | latency                                                                    |              |
+--------+----------------------------------------------------------------------------+--------------+
| total  |                                                                            | about 73,960 |
+--------+----------------------------------------------------------------------------+--------------+

The margin is about 2,040 cycles (2.7%). The bench's workload run (seed 1)
measures 73,999 cycles on the RTL of the 1.5 GHz grade, against 73,488 with
release 1.3's RTL, whose output register sent a beat in every cycle. With
regions back to back, the next region's load starts when the last group has
issued its last region-buffer and list-A read, a little before its last query
head ends, so a new region starts about every 72,850 cycles. At one lane a
region takes about 139,000 cycles, against the one-lane derivative's limit of
141,536 (section One-lane derivative).

Attention arithmetic
--------------------

The arithmetic is in integers and is bit-exact. The reference model and the RTL
must agree on every output bit. For each group, each head h, each real query
slot and each key j from 0 to 63:

#. q[c], k[c] and v[c] are the signed INT8 channel values of head h.
   ``dot`` is the exact sum of q[c] x k[c] over the 16 channels. Its magnitude
   is at most 262,144, so 20 signed bits suffice.
#. The scale s is the 16-bit unsigned scale of head h from the region's
   configuration, read as UQ0.16 (the value s/65536). The reset value of the
   scale registers is log2(e)/4 rounded to UQ0.16, the usual 1/sqrt(16) scale
   expressed for a base-2 exponent.
#. The score is ``t = (dot * s + 512) >>> 10``, where ``>>>`` is an arithmetic
   shift (floor). t is in base-2 fixed point with 6 fraction bits, and 26
   signed bits suffice. Its integer part is ``ti = t >>> 6`` and its fraction
   is ``f = t & 63``.
#. The lane keeps a running maximum m over the unmasked keys of the query
   head. Key 0 is always unmasked, because n_g is at least 1 and pad slots
   come last, and it sets m = ti. At a later unmasked key,
   m_new = max(m, ti) and rise = m_new - m, which is 0 when ti <= m.
#. ``p = T[f] >> (m_new - ti)``, and p = 0 when m_new - ti is 8 or more. p is
   8-bit unsigned (0.8). At a masked key p = 0, m is unchanged and rise = 0.
   A masked key contributes nothing whatever the tile holds at that slot,
   including unknown values in simulation.
#. Each lane has 16 signed 24-bit accumulators. At key 0, acc[c] = p x v[c].
   At each later key, ``acc[c] = shr(acc[c], rise) + p x v[c]``, where
   shr(x, r) = x >>> r for r up to 23 and 0 for r of 24 or more. The product
   of p (0 to 255) and v is 17 bits signed. The accumulators cannot overflow,
   because their magnitude stays below 64 x 255 x 128, under 2^23. Note that a
   shift of 24 or more gives 0, not the -1 that an arithmetic shift leaves in
   a negative register.
#. The row sum is 16-bit unsigned. At key 0 it is p, and at each later key it
   is ``shr_u(sum, rise) + p``, where shr_u(x, r) = x >> r for r up to 15 and
   0 for r of 16 or more. The sum stays below 64 x 255, under 2^14. At the end
   of every query head it is at least 128, because the key that set the final
   maximum added T[f] >= 128 and no rise followed it.
#. The normalizer forms the reciprocal ``r = floor(2^22 / sum)``, 16-bit
   unsigned (at most 2^22/128 = 32,768). For each channel it forms the signed
   40-bit product prod = acc[c] x r and divides by 2^22 with round half to
   even. With qf = prod >>> 22 and rem = prod & (2^22 - 1), o = qf + 1 when
   rem > 2^21, o = qf + (qf & 1) when rem = 2^21, and o = qf otherwise. o is
   then saturated to [-128, 127].
#. The output slice of the query and head holds the 16 values o[c], channel c
   in bits 8c+7:8c. Pad queries produce no output.

T is the 64-entry fraction table of unsigned 0.8 values. Its entries are
normative, and the model and the RTL hold the list below. It was made as
round(128 x 2^(f/64)), rounding half up, and no entry falls on a half. Row r
and column +c give T[r + c].

+----+-----+-----+-----+-----+-----+-----+-----+-----+
| f  | +0  | +1  | +2  | +3  | +4  | +5  | +6  | +7  |
+====+=====+=====+=====+=====+=====+=====+=====+=====+
| 0  | 128 | 129 | 131 | 132 | 134 | 135 | 137 | 138 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 8  | 140 | 141 | 143 | 144 | 146 | 147 | 149 | 151 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 16 | 152 | 154 | 156 | 157 | 159 | 161 | 162 | 164 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 24 | 166 | 168 | 170 | 171 | 173 | 175 | 177 | 179 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 32 | 181 | 183 | 185 | 187 | 189 | 191 | 193 | 195 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 40 | 197 | 200 | 202 | 204 | 206 | 208 | 211 | 213 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 48 | 215 | 218 | 220 | 222 | 225 | 227 | 230 | 232 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+
| 56 | 235 | 237 | 240 | 243 | 245 | 248 | 251 | 253 |
+----+-----+-----+-----+-----+-----+-----+-----+-----+

Memories
--------

All 18 macros are single-port ASAP7 fakeram macros with the pins ``clk``,
``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out`` and no write mask.
The macro clock is ``clk``. Their Liberty is typical only, so sign-off derates
them by 10%, and every figure that depends on them (timing through them, power,
IR drop and leakage) is an estimate.

+----------------------+------------------+-------+--------------+-----------------------------------------+
| wrapper              | macro            | count | size (um)    | instances                               |
+======================+==================+=======+==============+=========================================+
| ``swa_sram_256x256`` | fakeram7_256x256 | 12    | 33.25 x 84.0 | ``u_region_q0`` to ``q3``,              |
|                      |                  |       |              | ``u_region_k0`` to ``k3``,              |
|                      |                  |       |              | ``u_region_v0`` to ``v3`` in            |
|                      |                  |       |              | ``euporie_swa``                         |
+----------------------+------------------+-------+--------------+-----------------------------------------+
| ``swa_sram_256x32``  | fakeram7_256x32  | 2     | 8.36 x 42.0  | ``u_sorter.u_list_a``,                  |
|                      |                  |       |              | ``u_sorter.u_list_b``                   |
+----------------------+------------------+-------+--------------+-----------------------------------------+
| ``swa_sram_64x256``  | fakeram7_64x256  | 2     | 33.25 x 46.8 | ``u_gather.u_tile0``,                   |
|                      |                  |       |              | ``u_gather.u_tile1``                    |
+----------------------+------------------+-------+--------------+-----------------------------------------+
| ``swa_sram_256x128`` | fakeram_256x128  | 2     | 16.72 x 84.0 | ``u_outbuf.u_bank0``,                   |
|                      |                  |       |              | ``u_outbuf.u_bank1``                    |
+----------------------+------------------+-------+--------------+-----------------------------------------+

The sizes follow from the data flow:

* A region needs 256 voxels x 8 heads x 128 bits of each of Q, K and V. Two
  heads to a 256-bit word make four macros per type. Buffer t_m (t = q, k or
  v, m = 0 to 3) holds head 2m in bits 127:0 and head 2m+1 in bits 255:128,
  and its word address is the arrival index.
* Each index list holds 256 entries of 32 bits.
* A tile holds 64 members x (128 bits of K + 128 bits of V) for one head, and
  two tiles make the ping-pong.
* One group of output is 64 rows x 8 heads x 128 bits, 512 words, in two
  banks of 256.

The macro area is 40,139 um2 (12 x 2,793.0 + 2 x 351.1 + 2 x 1,556.1 + 2 x
1,404.5). Read data comes 218 ps after the clock (240 ps derated), so each
macro output is registered beside the macro before it goes any distance. A
wrapper's ``rdata`` is that registered read data, so a read issued with ``ce``
= 1 and ``we`` = 0 in cycle c appears in cycle c+2. The wrapper ports are
``clk``, ``scan_en``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``, and
the macro inside is named ``u_macro``. Each wrapper clocks its macro through a
clock gate of its own (``u_clock_gate``), enabled by ``ce``, so that the macro
sees a clock edge only in a cycle that reads or writes it; the read strobe and
the read data register stay on the wrapper's clock. In the workload of the
power check the memories are enabled in 1.0% (region), 2.1 and 1.4% (index
lists), 2.8% (output banks) and 45.9% (tiles) of the cycles, and the macro
Liberty charges 1.345 pJ at each clock edge whatever ``ce`` is, so the
ungated macro clock pins drew 72.7 mW of release 2.0's first record (run r22).

The kit ships no model of fakeram7_64x256, and its other models OR the write
data into the word. The project therefore has its own behavioural model of each
of the four macros in rtl/macros, outside the synthesis file list and named in
the sign-off configuration. On a rising ``clk`` with ``ce_in`` and ``we_in``
high the model overwrites the word, with ``ce_in`` high and ``we_in`` low it
reads the word to ``rd_out``, and otherwise ``rd_out`` becomes unknown. Behind
the clock gate the macro is clocked only with ``ce_in`` high, so a write makes
``rd_out`` unknown and an idle cycle keeps it; the wrapper takes ``rd_out``
only in the cycle after a read in either case.

Clocks, resets and test
-----------------------

``clk`` runs at 666.6 ps (1.5 GHz) with 22 ps of setup and 8 ps of hold
uncertainty, and ``ctl_clk`` at 5 ns. The constraints of the 1.35 GHz grade,
written from the same source, differ only in the core period of 740.7 ps. The two are asynchronous. Every crossing goes through
``swa_sync`` or is held data qualified by a synchronized request or
acknowledge. The constraints bound each crossing with
``set_max_delay -ignore_clock_latency`` at one core period (666.6 ps in
``func``), which is less than the time for which held data is stable before its
qualifier arrives, and with ``set_false_path -hold``. Clock groups are never
used for this.

The registers live on the core side. A request crosses into ``clk`` through a
synchronizer with its address and data held by the protocol, and the
acknowledge crosses back while the core holds ``csr_rdata``.

Each reset input passes through a two-stage synchronizer of its own domain
(``swa_reset_sync``) and asserts and releases synchronously. All logic takes
the synchronized reset synchronously, because ASAP7 scan flops have no
asynchronous reset, so both clocks must run during reset. ``rst_n`` is also
synchronized into ``ctl_clk``, where it blocks new acknowledges. The core's
internal reset ``rst`` asserts only after that block is seen in the ``clk``
domain, and the block lifts after the core has left reset. No acknowledge can
therefore rise for an access whose effect the core reset removes, and an access
that was waiting is forwarded again afterwards. ``in_ready``, ``out_valid`` and
``csr_ack`` are register outputs masked by the reset of the logic behind them,
so no port accepts a transfer while that logic is in reset. Every clock gate is
enabled while its domain is in reset, so gated banks take the reset too.
``test_mode`` = 1 bypasses the synchronizers and uses the raw reset. The
minimum lengths in the Euporie-SWA interface, section Resets, cover the
synchronizers, the block and its return path (up to four ``ctl_clk`` periods),
a clear of every pipeline (one cycle, since the gates are open) and the
handshake returning to idle.

The clock transition must stay within 70 ps at every pin of both clock trees
(buffers, inverters, clock gates, and register and memory clock pins) at every
corner. The limit is 10% of release 1.3's core period of 740.7 ps, rounded
down, and the 1.5 GHz grade keeps it, because it keeps
the register's own cost of a slow edge small: at SS, ``SDFHx2_ASAP7_75t_R``
takes 107.6 ps from CLK to QN with a 20 ps edge, 114.5 ps with 40 ps and
125.1 ps with 80 ps, into 5.76 fF. The memories' 25 fF clock pins are
characterized from 9 to 227 ps in a typical-only view, so the limit also keeps
them well inside their tables. The constraints set it with
``set_max_transition -clock_path``, and the tree builder aims the register
clock pins below it.

The SoC balances its clock to the block's mean insertion delay, so release 2.0
keeps the mean register clock arrival of each clock within 10 ps of release
1.3's at SS, TT and FF (``clk`` 292.6, 219.8 and 179.3 ps, ``ctl_clk`` 178.4,
135.2 and 111.0 ps). On the 1.5 GHz placement an LVT tree came 10 to 20 ps later
than that at SS, and neither other cluster sizes nor larger buffers brought it
back. The buffers above the leaves are therefore SLVT, which made the tree
about 35 ps earlier on the placement estimate, and the leaf buffers stay LVT, so that the tree scales
from SS to FF nearly as release 1.3's did. Buffers at the root then delay each
clock until its mean at SS on the placement estimate reaches an aim, and the
last of them takes the size among the LVT and RVT buffers that brings the mean
nearest to it. This tree scales as about 0.77 at TT and 0.65 at FF, so only SS
means from about 283 to 291 ps keep all three corners within 10 ps for
``clk``. The estimate's offset from the routed mean moved between 5.6 and
12.0 ps over the trial layouts, more than that window allows, so the aims are
set on trial layouts of this RTL and flow, which repeat exactly at eight
threads (``flow/cts.mk``). Once the memories' clocks were gated, the smallest
root delay step (about 10 ps at SS) was coarser than the window: the tree
without it was 11.6 ps early at SS, and with it 10.2 ps late at FF. The buffers
of the ``clk`` tree's top two levels therefore stay LVT, which adds about 9 ps
at SS and 3 ps at FF, and ``clk`` takes no root delay. The clock gates are
upsized with the buffers where a gated subtree's root sees a slow edge.

Each memory hangs on the register tree through a chain of buffers that starts
beside a tree buffer and ends at its clock pin. The memories have 50 ps of hold
time at every input in their typical-only view, against 28 to 37 ps of
clock-to-output at the registers that launch into them, so a memory clocked
with its registers needs hold buffers on nearly every input. The chain
therefore starts as far up the tree above the leaf nearest to the memory as it
takes for the memory's clock to arrive at least 25 ps (the lead) before that
leaf's output at the fast corner, with each buffer of the chain and its wire
counted at 16 ps. The write paths give up that lead of setup, and the read
paths gain it. The chain starts with a ``BUFx4f_ASAP7_75t_L`` beside the tree
buffer, sharing its input, and ends with a ``BUFx12f_ASAP7_75t_L`` at the clock
pin, with one more buffer for each 60 um beyond 45 um, because the pin's load at
the end of a long wire would otherwise break the limit. A tree net takes at most
three chains, and a chain starts at most three levels above the leaf, because
each chain's input pin adds to the net's transition and the upper nets are long
trunks. The memory's clock gate is taken off the tree in place of the memory's
pin, and goes into the chain just before its last buffer, beside the memory,
because the ICG cannot drive the pin's 25 fF within the limit (an
``ICGx3_ASAP7_75t_L`` gives about 93 ps of edge into 23 fF at SS); it counts as
one more stage of the chain. After the memories are hung, every clock buffer whose loads see more
than 52 ps on the placement estimate is upsized by one size, up to three times,
because routing and extraction raised the transition at a gated trunk by 18 ps
over that estimate (r09 t10).

Clock gating is used wherever a register bank has an enable (Q registers,
accumulators, pipeline stages, configuration), through ``swa_clock_gate``,
which instantiates the kit ICG ``ICGx1_ASAP7_75t_R`` as ``u_icg`` (pins ENA,
SE, CLK, GCLK) with its test enable on ``scan_en``. Every flop is a scan flop
except the two stages of each synchronizer (``stage1_q`` and ``stage2_q`` in
``swa_sync``). The chains are stitched by location after the first global
placement, 16 on ``clk`` and one on ``ctl_clk``, each within its own region of
the core. Once the clock tree is built, each chain is ordered again within its
region by leaf clock net: the leaves are taken from the latest clock arrival
down, and leaves whose arrivals lie within 5 ps of each other in
nearest-neighbour order. Every register then takes its scan input from a
register on the same leaf, from one on a leaf that arrives later, or from one
on a leaf whose mean arrival is at most 5 ps earlier, so that shift paths need
hold buffers only at the few steps between leaves and where a chain meets its
ports. No chain crosses a clock
domain or ends on a synchronizer stage, and ``scan_en`` gets a buffer tree of
its own. The scan ports stand in the RTL with ``scan_out`` tied to 0 until the
chains are stitched. There are two timing modes. In ``func``, ``scan_en`` and
``test_mode`` are held at 0 by case analysis. In ``shift`` both clocks run at
10 ns and both are held at 1. A scan shift simulation passes a pattern through
every chain, and a four-state simulation shows no unknown control output after
reset.

RTL rules
~~~~~~~~~

The RTL is hand-written SystemVerilog, one module per file, with the file named
after the module. Every flop is positive-edge with a synchronous reset
(active-high ``rst`` inside the core). There are no asynchronous resets,
latches, initial blocks, system tasks or ifdefs in the design files. The
wrappers are fixed as follows.

+--------------------+-------------------------------------------------------------------------------------+
| wrapper            | ports and contents                                                                  |
+====================+=====================================================================================+
| ``swa_clock_gate`` | ports ``clk``, ``enable``, ``test_enable`` (driven by ``scan_en``) and              |
|                    | ``gated_clk``                                                                       |
+--------------------+-------------------------------------------------------------------------------------+
| ``swa_sync``       | parameter ``WIDTH`` (default 1), ports ``clk``, ``d`` and ``q``, two flops          |
|                    | ``stage1_q`` and ``stage2_q`` without reset                                         |
+--------------------+-------------------------------------------------------------------------------------+
| ``swa_reset_sync`` | ports ``clk``, ``reset_n_in`` (raw, active low), ``test_mode`` and ``reset_out``    |
|                    | (active high), built on ``swa_sync``. ``reset_out`` is the inverted raw reset when  |
|                    | ``test_mode`` is 1 and the synchronized one otherwise.                              |
+--------------------+-------------------------------------------------------------------------------------+

Unit interfaces
~~~~~~~~~~~~~~~

Every core unit has ``clk``, ``rst`` (from ``swa_csr``) and ``scan_en``. The
configuration travels as a packed 138-bit bundle: the region size in bits 8:0,
the axis flag in bit 9 and the scale of head h in bits 10+16h+15:10+16h. The
live register values are ``cfg_live``, and the copies that travel with a region
are ``load_cfg`` (held from ``load_done``) and ``sort_cfg`` (held from
``sort_done``).

+--------------------+------------------------------------------+------------------------------------------+
| unit               | inputs                                   | outputs                                  |
+====================+==========================================+==========================================+
| ``swa_csr``        | ``clk``, ``ctl_clk``, ``rst_n``,         | ``rst``, ``csr_ack``, ``csr_rdata``,     |
|                    | ``ctl_rst_n``, ``test_mode``,            | ``cfg_live[137:0]``                      |
|                    | ``scan_en``, ``csr_req``, ``csr_we``,    |                                          |
|                    | ``csr_addr``, ``csr_wdata``,             |                                          |
|                    | ``region_started`` and                   |                                          |
|                    | ``region_finished`` (``clk`` pulses)     |                                          |
+--------------------+------------------------------------------+------------------------------------------+
| ``swa_loader``     | ``in_valid``, ``in_data``, ``in_coord``, | ``in_ready``, ``region_started``,        |
|                    | ``cfg_live``, ``region_release`` (pulse  | ``rb_we[11:0]`` (q0 to q3 in bits 0 to   |
|                    | from the sequencer)                      | 3, k0 to k3 in 4 to 7, v0 to v3 in 8 to  |
|                    |                                          | 11), ``rb_waddr[7:0]``,                  |
|                    |                                          | ``rb_wdata[255:0]``, ``a_we``,           |
|                    |                                          | ``a_waddr[7:0]``, ``a_wdata[31:0]``,     |
|                    |                                          | ``load_done``, ``load_cfg[137:0]``,      |
|                    |                                          | ``hist0[143:0]`` (count of digit value d |
|                    |                                          | in bits 9d+8:9d, valid with              |
|                    |                                          | ``load_done``)                           |
+--------------------+------------------------------------------+------------------------------------------+
| ``swa_sorter``     | the list A write port from the loader,   | ``seq_a_rdata[31:0]`` (list A, read      |
|                    | ``load_done``, ``load_cfg``, ``hist0``,  | latency 2), ``sort_done``,               |
|                    | ``seq_a_re``, ``seq_a_addr[7:0]``        | ``sort_cfg[137:0]``, ``sorter_busy``     |
+--------------------+------------------------------------------+------------------------------------------+
| ``swa_lane``       | ``key_valid``, ``key_first``,            | ``res_valid``, ``res_acc[383:0]``        |
|                    | ``key_last``, ``key_mask``,              | (channel c in bits 24c+23:24c),          |
|                    | ``key_scale[15:0]`` (with                | ``res_sum[15:0]``, ``res_tag``           |
|                    | ``key_first``), ``k_data[127:0]`` (with  |                                          |
|                    | ``key_valid``), ``v_data[127:0]``,       |                                          |
|                    | ``q_load``, ``q_data[127:0]``, ``q_tag`` |                                          |
+--------------------+------------------------------------------+------------------------------------------+
| ``swa_normalizer`` | ``res_valid`` of lane 0, each lane's     | ``hold_empty``, ``wr_valid``,            |
|                    | ``res_acc``, ``res_sum`` and ``res_tag`` | ``wr_data[127:0]``, ``wr_tag[19:0]``     |
|                    | (lane l in slice l), ``wr_ready``        |                                          |
+--------------------+------------------------------------------+------------------------------------------+
| ``swa_outbuf``     | ``wr_valid``, ``wr_data``, ``wr_tag``,   | ``wr_ready``, ``out_valid``,             |
|                    | ``out_ready``                            | ``out_data``, ``out_index``,             |
|                    |                                          | ``region_finished``                      |
+--------------------+------------------------------------------+------------------------------------------+

The lane has the parameters ``V_LAG`` = 10 and ``TAG_WIDTH`` = 20. ``q_load``
writes the lane's next-query register and ``key_first`` moves it to the current
one. ``v_data`` belongs to the key presented ``V_LAG`` cycles earlier.
``res_valid`` is a one-cycle pulse when a query head's last key has been
accumulated, and all lanes pulse together. The sequencer, the gather, the
output buffer and the top share an internal interface that the back end
defines. The sequencer drives the region-buffer read ports (a ``ce`` and
address for each of q0 to q3 and one address for K and V) and pulses
``region_release`` when the last group has issued its last region-buffer and
list-A read.

A result carries a 20-bit tag from the lane through the normalizer to the
output buffer. It holds ``region_last`` (bit 19), ``group_last`` (18), ``pad``
(17), the head (16:14), the query slot in the group (13:8) and the arrival
index (7:0). ``group_last`` marks head 7 of the group's last real query, and
``region_last`` marks the same slice of the region's last group.

Floorplan
---------

The core is a 1.5:1 rectangle, wide side east to west, at 62% starting
utilization counting the macros. With an estimated 12,500 um2 of standard cells
(about 82,000 cells, hold buffers included) and 40,139 um2 of macros, the core
area is 52,639 / 0.62 = 84,902 um2, so the core is sqrt(1.5 x 84,902) = 356.9
um wide and 237.9 um tall, which rounds to 357 x 238 um. The 44,763 um2 outside
the macros then hold the cells at about 28% density, which leaves room for the
pipeline registers and repair buffers of the long buses. The outline is
recomputed from the cell area of the first synthesis, with the same 62% and
1.5:1, and is fixed at RTL freeze. The first synthesis gave 9,727 um2 of
cells, and the scan flops that replace its flops add 0.073 um2 each, so the
cells take 10,916 um2. The core area is then (10,916 + 40,139) / 0.62 = 82,347
um2, and snapped to the placement grid the core is 350.946 x 234.090 um (6,499
sites by 867 rows), 82,153 um2. The die adds about 2.7 um on each side for the
pins and is 356.352 x 239.490 um, so that its width is exactly 58 periods of
the M7 bands described below. This is the frozen outline. The first synthesis
also sets ``LANES``, within 1 to 2, to come nearest the planned 82,000 placed cells.
One lane removes about a third of the estimated cells.

+------------------------+---------------------------------------------------------------------------------+
| area                   | contents and size                                                               |
+========================+=================================================================================+
| north and south edges, | the 12 region buffers, six in each row as three mirrored pairs whose pin edges  |
| from the west edge to  | face a shared channel of 15 to 17 um, with the K and V buffers to the west and  |
| about x = 250 um       | two Q buffers at the east end of each row                                       |
+------------------------+---------------------------------------------------------------------------------+
| central corridor,      | loader at the west end by the input pins, index lists and sorter beside it,     |
| 238 - 2 x 84 = 70 um   | gather and the Q fetch registers along the corridor, pipeline registers         |
| tall                   | wherever a bus runs farther than about 120 um                                   |
+------------------------+---------------------------------------------------------------------------------+
| east region, about 105 | the two tiles side by side at mid-height (66.5 x 46.8 um, about 67 x 47 um),    |
| um wide                | the V delay line and broadcast registers beside them, lane 0 north and lane 1   |
|                        | south in bands of (238 - 47) / 2, about 95 um, and the normalizer east of the   |
|                        | tiles. The lanes may reach west into the corridor.                              |
+------------------------+---------------------------------------------------------------------------------+
| east edge              | the two output buffers flush with the edge, pins facing west, with the output   |
|                        | pins and output register between them at mid-height                             |
+------------------------+---------------------------------------------------------------------------------+
| north edge             | the ``csr_`` pins, both clocks and resets near the centre, and the test ports   |
+------------------------+---------------------------------------------------------------------------------+

A row of region buffers is six macros of 33.25 um (199.5 um) and three channels
of 15 to 17 um (45 to 51 um), 244.5 to 250.5 um, which with the halos ends
about 250 um from the west edge and leaves about 105 um of the 357 um for the
east region. Two thirds of the width (238 um) would not hold the rows.

Macros are placed in R0, MY, MX or R180, so that their M4 power stripes stay
horizontal and are crossed by the M5 straps. A macro's pins lie on one short
side, read data in the lower 37 um and address and controls at the top. The
north row therefore uses R0 and MY and the south row MX and R180, which puts
every read bus at the corridor side. The macros have 4,080 input pins (12 x
266, 2 x 42, 2 x 264 and 2 x 138). At the fast corner each needs 21 to 30 ps of
added delay (50 ps of hold in the macro Liberty against 28 to 37 ps of
clock-to-output, plus 8 ps of hold uncertainty), about one hold cell, so the
estimate counts about 4,000 cells. The channels keep room for up to five plain
buffers per pin.

The 162 input stream pins lie on the west edge along the corridor, at about
0.43 um pitch over its 70 um. The 138 output stream pins lie on the east edge,
and the 119 control, clock, reset and test pins on the north edge. North-edge
pins use a vertical layer below M7, so they leave the reserved bands alone.

Routing layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route from M1 to M7. M8 and M9 carry only the power grid, and the
block's supply pins are its M9 straps. One third of the M7 tracks over the
block is reserved for the SoC's cluster bus. M7 runs vertically at a 64 nm
pitch, 5,568 tracks across the die. The reservation is a vertical M7 routing
blockage in 58 bands of 32 tracks (2.048 um) on a period of 96 tracks (6.144
um), aligned to the M7 track grid, which reserves exactly one third. Spreading
the reservation in narrow bands leaves every part of the block the same M7
capacity, and every gap has room for the power grid's via stacks.

In addition, the M7 track on each side of every band carries no wire or via of
the block, so the block keeps 62 of every 96 tracks (64.6%). The top level
fills the bands at minimum pitch. Without the free track, a block wire beside a
band would run next to a bus wire that block extraction never saw, and a net
that closed with no slack (a tile broadcast or port net, say) would miss setup
at the top level from the added capacitance and from opposite switching on the
bus. With the free track every bus wire is two pitches or more from the block's
wires. The hand-off parasitics are extracted with the band tracks filled by
grounded wires, and setup at SS is checked on them as well as on the sign-off
extraction, which sees the bands empty. The block's SPEF and Liberty models
therefore already carry the bus's load, and the macro meets timing under the
occupied reservation without its ports being re-timed. The floorplan check holds the bands, the free
tracks and the layer limits.

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails through straps on M5 and M6 to M8 and
M9, with each macro's M4 stripes joined from M5. The via stacks from M8 down to
M6 stand only in the gaps between the bands. Static IR drop must stay within 3%
on each rail at the slow corner, 18.9 mV of 0.63 V. The analysis adds the
assumed macro power to the simulated power. At 1.35 GHz that is 4 mW for each
256x256 macro, 3 mW for each 256x128 and 64x256 macro and 1 mW for each 256x32
macro, 62 mW in all. The 1.5 GHz grade scales these with frequency and rounds
them up to 4.45, 3.34, 3.34 and 1.12 mW, 68.96 mW in all. The drop is measured
from the block's M9 pins.

Each row segment that ends at a memory's halo has an M5 strap pair over its
first or last sites, unless a regular strap lies within 1 um. Without it the
rails of a channel's mouth ended up to 4.7 um past their last via to M5, and
the clock buffers crowded there gave release 1.3's worst drop.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the registers, because the SoC
balances its clock to the block's mean insertion delay, given per corner in the
Euporie-SWA integration notes. The clock tree keeps every port register within
30 ps of that mean, so a port register may see up to 30 ps less than the time
left below. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF
in the constraints, and the minimum delays are 0.

+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| ports                                   | mode  | input delay    | output delay   | time left at    | time left at    |
|                                         |       |                |                | 740.7 ps        | 666.6 ps        |
+=========================================+=======+================+================+=================+=================+
| ``in_valid``, ``in_data``, ``in_coord`` | func  | 330 ps         |                | 388.7 ps        | 314.6 ps        |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| ``in_ready``                            | func  |                | 330 ps         | 388.7 ps        | 314.6 ps        |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| ``out_ready``                           | func  | 300 ps         |                | 418.7 ps        | 344.6 ps        |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| ``out_valid``, ``out_data``,            | func  |                | 300 ps         | 418.7 ps        | 344.6 ps        |
| ``out_index``                           |       |                |                |                 |                 |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| ``csr_`` ports                          | func  | 2.5 ns         | 2.5 ns         | 2,478 ps        | 2,478 ps        |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| ``scan_`` ports on ``clk`` and          | func  | 30% of the     | 30% of the     | 496.5 ps (delay | 444.6 ps (delay |
| ``test_mode``                           |       | period         | period         | 222.2 ps)       | 200.0 ps)       |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+
| every port                              | shift | 30% of the     | 30% of the     | 6,978 ps        | 6,978 ps        |
|                                         |       | period (10 ns) | period (10 ns) |                 |                 |
+-----------------------------------------+-------+----------------+----------------+-----------------+-----------------+

The time left is the period less the port delay and the 22 ps of setup
uncertainty. The 740.7 ps column is the 1.35 GHz grade and the 666.6 ps column
the 1.5 GHz grade. The stream delays are fixed in picoseconds, so the 74.1 ps
that the faster clock takes all comes out of the time inside. The control port
runs on ``ctl_clk`` at 5 ns in both grades, and ``scan_in[16]`` and
``scan_out[16]`` take 30% of that period.

To fit the 1.5 GHz budgets, every stream port meets a register beside its pin.
The input registers load in every cycle, with no clock gate, multiplexer or
reset term in front of them, and the loader works from them one cycle later.
The output registers drive their pins directly or through the gate that masks
them with the core reset. ``in_valid`` also reaches ``in_ready_q`` through one
gate, which the input budget covers as it covers the input registers.
``out_ready`` has one load.

+-----------------------+--------------------------+-------------------------------------------------------+
| port                  | register                 | logic between the pin and the register                |
+=======================+==========================+=======================================================+
| ``in_valid``          | ``u_loader.in_valid_q``  | none                                                  |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``in_valid``          | ``u_loader.in_ready_q``  | the gate that closes the port while a region's last   |
|                       |                          | beat is due                                           |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``in_data``           | ``u_loader.in_data_q``   | none                                                  |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``in_coord[15:0]``    | ``u_loader.in_coord_q``  | none, and bits 31:16 are not read                     |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``in_ready``          | ``u_loader.in_ready_q``  | the core reset mask                                   |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``out_ready``         | ``u_outbuf.out_valid_q`` | a multiplexer that holds ``out_valid`` while          |
|                       |                          | ``out_ready`` is low                                  |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``out_valid``         | ``u_outbuf.out_valid_q`` | the core reset mask                                   |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``out_data``          | ``u_outbuf.out_data_q``  | none                                                  |
+-----------------------+--------------------------+-------------------------------------------------------+
| ``out_index``         | ``u_outbuf.out_index_q`` | none                                                  |
+-----------------------+--------------------------+-------------------------------------------------------+

``out_ready`` cannot go into a plain register of its own. The stream rules need
``out_valid`` and the output data to hold when the beat on offer is not
accepted and to change when it is, so the register behind ``out_valid`` must
see ``out_ready`` in the same cycle. Timing is met at SS, 0.63 V, 100 C with 5%
OCV, and hold also at FF.

Hold margins
~~~~~~~~~~~~

The layout repairs hold three times: after the clock tree on wires estimated
from placement, after global routing on its estimate, and after detailed routing
on the router's own extraction. Each repair aims at a margin above the 8 ps of
hold uncertainty, and keeps nothing beyond it at ends that already meet it.
Each margin is derived from the change of hold slack at FF between that stage's
estimate and sign-off's extraction, measured on the same routed netlist and the
same endpoints, those within 30 ps of hold at sign-off (``make
check-hold-margins``):

+----------------------+-----------------------+------------------------+------------------+-----------+
| stage                | registers, 99% of     | registers, largest     | memory inputs,   | margin    |
|                      | ends                  |                        | largest          |           |
+======================+=======================+========================+==================+===========+
| placement estimate   | 4.8 ps (r08),         | 13.5 ps (r08),         | 43.1 ps (r08),   | 7 ps      |
|                      | 6.7 ps (r09 t4),      | 51.3 ps (r09 t4),      | 42.9 ps (r09 t4),|           |
|                      | 6.5 ps (r20)          | 31.1 ps (r20)          | 28.6 ps (r20)    |           |
+----------------------+-----------------------+------------------------+------------------+-----------+
| global-route estimate| 5.7 ps (r08),         | 10.3 ps (r08),         | 28.7 ps (r08),   | 7 ps      |
|                      | 4.7 ps (r09 t4),      | 21.4 ps (r09 t4),      | 24.6 ps (r09 t4),|           |
|                      | 5.1 ps (r20)          | 15.0 ps (r20)          | 26.1 ps (r20)    |           |
+----------------------+-----------------------+------------------------+------------------+-----------+
| router's extraction  | 2.0 ps (r08),         | 5.0 ps (r08),          | 9.8 ps (r08),    | 6 ps, and |
|                      | 2.4 ps (r09 t4),      | 4.3 ps (r09 t4),       | 9.3 ps (r09 t4), | 12 ps at  |
|                      | 2.4 ps (r20)          | 4.7 ps (r20)           | 8.2 ps (r20)     | memories  |
+----------------------+-----------------------+------------------------+------------------+-----------+

The margins before routing cover 99% of the register ends, rounded up, on the
layouts they were derived from. They were derived again on the 1.5 GHz layout
(run r20), where 99% of the register ends moved by up to 6.5 ps from the
placement estimate and 5.1 ps from the global-route estimate, and the margin
after routing covered the largest change at registers (4.7 ps) and at memory
inputs (8.2 ps), so every margin stays. On the layout of release 1.1 (run r11) 99% of
the register ends moved by up to 7.4 ps from the placement estimate and 8.3 ps
from the global-route estimate, above the 7 ps margins, while the margin after
routing still covered the largest change (4.5 ps at registers, 10.7 ps at
memory inputs) and sign-off's hold passed. The earlier margins need not cover
the largest change, because the repair after routing works on extraction and
mends the rest. That last margin must cover the largest change
at every end, so it is 6 ps at registers and 12 ps at the memories' inputs,
whose long input wires the router's extraction reads better than sign-off. The
layout mode of the constraints carries the memories' extra 6 ps as hold
uncertainty on their clock pins. It also sets the data inputs' minimum input
delay to -8 ps, because sign-off measures the port budgets from the register
nearest to the final layout's mean clock arrival, which moved input hold by up
to 7.6 ps against the repair after routing (r09 t7). Neither setting is in the
``func`` or ``shift`` mode that sign-off times.

Vt plan and leakage recovery
----------------------------

Synthesis and the layout repairs choose each cell's flavour from RVT, LVT and
SLVT by timing, so RVT is the base flavour and the faster ones stand only on
paths that need them. SLVT must stay within 28% of the cells at closure. The
closed block before recovery has 69.3% RVT, 21.1% LVT and 9.6% SLVT cells
(release 1.2, run r14), and 84.2% RVT, 13.6% LVT and 2.2% SLVT after recovery,
the spares counted as RVT.
The ASAP7 flavours share footprints, so a swap never moves a cell.

Leakage recovery is a scripted ECO on the closed, routed database. It swaps
logic cells and then flip-flops to RVT in order of slack, times every swapped
flip-flop for hold at FF, keeps placement and routing, and has its own
sign-off configuration with the same limits and a frozen table. It must reach
at least 35% RVT cells with SLVT still within 28%, and no new setup or hold
violation at either corner. TT leakage and the Vt mix are recorded before and
after, and the SRAM part of each leakage figure is marked as an estimate.

Spare cells
-----------

The base layers hold spare cells, so that a logic fix found after they are made
can be built by new metal and via masks alone. The plan covers one fix at a
time of up to two flip-flops and about 20 gates inside one unit. Typical fixes
are a new status bit with its set, clear and read logic in the control port,
or a changed decode in the sequencer, the sorter or the control port. A fix
that needs more cells, cells from two distant places, or a faster flavour
than the spares have is a respin.

An island holds the cells of one such fix:

+------------------------+-------+--------------+--------------------------------------------+
| cell                   | count | inputs tied  | use in a fix                               |
+========================+=======+==============+============================================+
| ``SDFHx1_ASAP7_75t_R`` | 2     | low          | the fix's registers                        |
+------------------------+-------+--------------+--------------------------------------------+
| ``NAND2x1_ASAP7_75t_R``| 4     | low          | decode terms, the reset term of a register |
+------------------------+-------+--------------+--------------------------------------------+
| ``NOR2x1_ASAP7_75t_R`` | 4     | high         | decode terms                               |
+------------------------+-------+--------------+--------------------------------------------+
| ``INVx1_ASAP7_75t_R``  | 4     | high         | polarity                                   |
+------------------------+-------+--------------+--------------------------------------------+
| ``AO21x1_ASAP7_75t_R`` | 2     | high         | set and hold terms, a read mux             |
+------------------------+-------+--------------+--------------------------------------------+
| ``OA21x2_ASAP7_75t_R`` | 2     | low          | clear and enable terms                     |
+------------------------+-------+--------------+--------------------------------------------+
| ``XOR2x1_ASAP7_75t_R`` | 1     | high         | a compare or a changed polarity            |
+------------------------+-------+--------------+--------------------------------------------+
| ``BUFx2_ASAP7_75t_R``  | 1     | low          | a longer net, or a hold fix                |
+------------------------+-------+--------------+--------------------------------------------+
| ``TIELOx1_ASAP7_75t_R``| 1     |              | ties the island's low inputs, a constant 0 |
+------------------------+-------+--------------+--------------------------------------------+
| ``TIEHIx1_ASAP7_75t_R``| 1     |              | ties the island's high inputs, a constant 1|
+------------------------+-------+--------------+--------------------------------------------+

That is 22 cells, 18 of them gates. The flip-flop is the design's own kind,
which most of its registers use. The gates have the smallest drive, because a
fix's nets stay within the reach given below and small gates load the fix's
fan-in least. The kit has OA21 at x2 only. Every
spare is RVT, because a metal fix cannot change a flavour later, unused spares
leak for the life of the part, and RVT is the product's base flavour. A fix
whose path needs LVT or SLVT speed is therefore not a metal fix. Each gate's
inputs are tied to the level at which the cell leaks least in the kit's TT
library (a NAND2x1 leaks 54 pW with both inputs low and 101 pW with both high,
a NOR2x1 31 pW with both high and 107 pW with both low). A flip-flop's data,
scan and clock pins are tied low, which keeps it out of every clock tree and
gives the timer a constant clock pin. All outputs are left open.

The islands stand on a staggered grid over the standard-cell area. Its columns
are 42.43 um apart, half the pitch of the region-buffer pairs, so that they run
down the middle of the three pin channels. Its rows are 21.0 um apart, one on
the corridor's centre line, and every other row is offset by half a column. In
open areas this grid puts every point within 21.2 um of an island, measured as
the sum of the x and y distances. A grid point whose island would fall on a
macro or its halo is dropped, and an island may move up to 4 um to clear a tap
cell or a halo. Of the 88 points over the core, 47 hold an island, which makes
1,034 spare cells, about 1.3% of the placed cells. An island is 2.862 um wide
and four rows tall.

A fix takes its cells from islands within 42.5 um of the registers it changes,
measured from cell centre to island centre as the sum of the x and y
distances. That is the distance between neighbouring grid points (42.2 um),
rounded up, so that a register standing where the grid lost its island
beside a macro still reaches the islands around that point. Every register of
the block must have an island within that reach.
A spare flip-flop that a fix uses gets its clock by moving its clock pin from
the tie net to the nearest ungated leaf net of its clock's tree. A gated leaf
would give the new register its gate's enable as well. The leaves' sink
clusters are at most 40 um across, so one lies within reach. The flip-flop is
stitched into the scan chain of that clock next to a register on the same
leaf: the neighbour's output moves to the new scan input, and the new output
takes the neighbour's old successor. Scan then stays full, and the shift path
gains no step between leaves. The chain list follows the change, so that
``make check-scan-shift`` flushes the new register too. All logic takes the
synchronized reset synchronously (section Clocks, resets and test), so the fix
gates the new register's data with its unit's reset net through a spare NAND2
or OA21. The changed layout must then meet
every target of this specification again: setup at SS and hold at SS and FF
in both modes, the 70 ps clock transition at the leaf that takes the new clock
pin, the port budgets where the fix touches a port register, and a sign-off
whose frozen table keeps the base layers. A hold miss on the fix, in
functional or in shift mode, is mended with the island's buffer.

The layout creates the islands after global placement, locked in place. The
logic spares, the tie cells and their nets are dont_touch, so that repair,
resizing and buffer removal leave them alone. The spare flip-flops are left
free of dont_touch, because the tree builder stops on a dont_touch flip-flop,
and they stay out of the tree by their tied clock pins. The scan chains are
stitched before the islands exist and are ordered again only along their own
registers, the hold buffer census counts only the hold repair's buffers, and
the leakage recovery swaps only LVT and SLVT cells. ``make check-spares``
compares every spare of the routed and the recovered layout with the placed
layout and reports each unit's reach.

Changes after release 1.2
-------------------------

Release 1.3 adds one register field, ``STATUS.CONFIG_LATE`` (bit 2). Software
could not tell whether a configuration write made during a region reached
that region or only the next one, because the write reads back at once but is
copied at region starts only. The flag is set by every configuration write
that misses the region in progress or starting, and cleared by a write of 1
to bit 2 or by a core reset. The interface gives its rules, and what is seen
at the ports near a region's start and finish.

In the core, a configuration write takes effect in the cycle in which
``access_write`` and the register's select are high, and a region start
copies the configuration at the end of its start cycle T. The start strobe
reaches the control port in T + 1 and BUSY rises in T + 2, so the write is
judged one cycle after it takes effect: it missed its region exactly when the
start strobe or BUSY is high in that next cycle. The control port holds each
configuration write for one cycle in a flip-flop, ``config_write_q``, and
sets ``config_late_q`` from it. A set wins over a clear in the same cycle, as
for SIZE_ERROR.

The change is built in metal on release 1.2's base layers, from the spares of
island 18 beside the control port. The release 1.2 RTL, bench, model and flow
stay unchanged, so that they still build release 1.2's layouts. The RTL and
bench changes are patches in ``eco/`` that the build applies to a copy, and
the fix is a scripted stage on the recovered layout:

+----------------------+--------------------------------------------------------+
| stage                | what it does                                           |
+======================+========================================================+
| ``check-base``       | checks the recovered and routed layouts against the    |
|                      | SHA-256 sums of release 1.2 and stops when one differs |
+----------------------+--------------------------------------------------------+
| connect              | moves the pins of 14 spare cells of island 18 from     |
|                      | their tie nets to new and existing nets, moves the     |
|                      | read data of                                           |
|                      | ``core_rdata_q[2]`` behind the new read term, and      |
|                      | stitches the two flip-flops into scan chain 7          |
+----------------------+--------------------------------------------------------+
| cut                  | removes, on each net that loses a pin, the wiring      |
|                      | that reached that pin and each piece that no remaining |
|                      | pin needs; pins cut off from the driver are joined     |
|                      | again by the router                                    |
+----------------------+--------------------------------------------------------+
| window               | writes the routing window of the new connections: the  |
|                      | cells there, the wiring of untouched nets as           |
|                      | obstructions, and the wiring of each net that gains a  |
|                      | pin as a pin of that net, so that a new branch can end |
|                      | on any of its wires                                    |
+----------------------+--------------------------------------------------------+
| route                | routes the window on M2 to M4, below the view's        |
|                      | obstructions, so that the LEF view stays as it was     |
+----------------------+--------------------------------------------------------+
| splice               | adds the new branches to the cut layout and checks     |
|                      | that every pin of every changed net is connected       |
+----------------------+--------------------------------------------------------+
| finish               | rule check, netlist, GDS, and the report of cells,     |
|                      | islands, wire lengths and reach                        |
+----------------------+--------------------------------------------------------+

No cell is added, removed, moved or resized, and no net that only gains a pin
loses any wiring. The fix's sign-off configuration ``euporie_swa_metal_eco``
proves the fixed layout against the netlist synthesized from the patched RTL,
and its frozen table holds the base layers, the pins and the outline, and
every shape on M6 and above.


Port registers of the 1.5 GHz grade
-----------------------------------

At 666.6 ps the stream budgets leave 314.6 ps inside the block on the input
stream and 344.6 ps on the output stream, 74.1 ps less than at 740.7 ps. On
release 1.3's fixed layout (run r17) the worst setup slacks at 740.7 ps were
+11.9 ps at the stream inputs, +4.2 ps at the stream outputs, +43.7 ps at
``in_ready`` and +53.5 ps at ``out_ready``, so all four would miss.
There, ``in_valid`` fed the clock gates of the configuration copy and of the
input data and the loader's counters, and ``out_ready`` fed the output FIFO's
count, credit and read pointer, the output clock gate and ``out_valid``. The
1.5 GHz grade therefore puts a register beside every stream pin (section Port
timing budgets).

The loader takes ``in_valid``, ``in_data`` and ``in_coord[15:0]`` into
registers that load in every cycle and accepts a beat one cycle after it
transfers, when ``in_valid_q`` and ``ready_was_q`` (``in_ready`` as it stood at
that edge) are both high. These registers also take the place of the loader's
former input register and coordinate register, so pairing, the index list
entries and ``load_done`` keep their cycles against the port. The index list
entry of a region's first voxel takes the axis flag from ``cfg_live``, because
the copy is still being made in that cycle.

The loader sees a beat only a cycle after it transfers, so while the beat due
next is the region's last, ``in_ready_q`` also takes ``in_valid`` from the pin.
The port then closes at the edge at which the last beat transfers, and
``in_ready`` is low from the cycle after it, as before, however the source
places its bubbles.

The output register loads only while ``out_valid`` is low (section Output
buffer), and ``out_ready`` goes only to the multiplexer in front of
``out_valid_q``. ``out_valid`` falls only when its beat is taken, so the
region's finish strobe is the fall of ``out_valid_q`` with ``out_end_q`` set,
which keeps the strobe in the cycle after the last beat, as before.

+------------------------------------+-------------------------------------+-------------------------------------+
| event, against the port            | release 1.3                         | 1.5 GHz grade                       |
+====================================+=====================================+=====================================+
| region start: configuration copy   | the cycle in which the first beat   | one cycle later                     |
| and REGION_COUNT started           | is accepted                         |                                     |
+------------------------------------+-------------------------------------+-------------------------------------+
| region buffer and index list       | two cycles after the beat is        | unchanged                           |
| writes, ``load_done``              | accepted                            |                                     |
+------------------------------------+-------------------------------------+-------------------------------------+
| ``in_ready`` while a region's last | high                                | unchanged                           |
| beat is due and not offered        |                                     |                                     |
+------------------------------------+-------------------------------------+-------------------------------------+
| next ``out_valid`` after an        | the next cycle                      | at least one idle cycle             |
| accepted beat                      |                                     |                                     |
+------------------------------------+-------------------------------------+-------------------------------------+
| region finish strobe to the        | the cycle after the last output     | unchanged                           |
| control port                       | beat is accepted                    |                                     |
+------------------------------------+-------------------------------------+-------------------------------------+

The loader's copy, the start strobe and BUSY all move with the region start, so
the rule of section Changes after release 1.2 still holds with T as the new
start cycle. A configuration write that takes effect in the cycle in which the
first beat is accepted now reaches the region, and one a cycle later sets
CONFIG_LATE. The interface defines the region start to match. In the bench's
config_late run (seed 11), CONFIG_LATE is now set for region starts up to 6
cycles after ``csr_req`` rose, against 7 with release 1.3's RTL. The sweep
round region finishes gives release 1.3's flags at every offset but one
REGION_SIZE write, where the clocks' phase differs after the earlier parts of
the run. The probe of ``make check-probes`` passes on every run.

The change adds 147 flip-flops and removes 161, so the block has 14 fewer:

+-----------------------------------------------------------+------+---------+
| registers                                                 | bits | change  |
+===========================================================+======+=========+
| ``u_loader.in_valid_q``, ``in_data_q``, ``in_coord_q``    | 145  | added   |
+-----------------------------------------------------------+------+---------+
| ``u_loader.ready_was_q``                                  | 1    | added   |
+-----------------------------------------------------------+------+---------+
| ``u_outbuf.out_valid_was_q``                              | 1    | added   |
+-----------------------------------------------------------+------+---------+
| ``u_loader.beat_data_q``, ``beat_index_q``,               | 144  | removed |
| ``beat_voxel_q``, ``beat_valid_q``, ``beat_first_q``,     |      |         |
| ``beat_last_q``                                           |      |         |
+-----------------------------------------------------------+------+---------+
| ``u_loader.coord_q``                                      | 16   | removed |
+-----------------------------------------------------------+------+---------+
| the register of ``u_outbuf.region_finished``              | 1    | removed |
+-----------------------------------------------------------+------+---------+

The clock gate ``u_loader.u_data_gate`` is removed as well. The 145 input
registers are clocked in every cycle, where the 128 data bits of the former
input register were clocked only with a beat, so the clock power of the loader
rises while the port is idle. It has not been measured.

Release 2.0
-----------

Release 2.0 is the 1.5 GHz grade, an all-layer spin on release 1.3's outline,
pin places and M7 bands. Its RTL is release 1.3's function, CONFIG_LATE
included, with these changes for the shorter period. Each was made because a
group of paths missed 666.6 ps on release 1.3's routed layout (run r19), and
each passes the bench, coverage and mutants.

+---------------------------+--------------------------------------------------+------------------+
| unit                      | change                                           | flip-flops       |
+===========================+==================================================+==================+
| lane (two copies)         | half products, a four-stage adder tree, a        | +1,975           |
|                           | three-step p x v from v and 3v, and shift        |                  |
|                           | selects with more copies (section Pipeline       |                  |
|                           | budget)                                          |                  |
+---------------------------+--------------------------------------------------+------------------+
| normalizer                | one stage more, with 3 x acc formed ahead        | +203             |
|                           | (section Normalizer pipeline)                    |                  |
+---------------------------+--------------------------------------------------+------------------+
| loader and output buffer  | registers beside every stream pin (section Port  | -14              |
|                           | registers of the 1.5 GHz grade)                  |                  |
+---------------------------+--------------------------------------------------+------------------+
| memory wrappers           | a clock gate for each macro, enabled by ``ce``   | none (18 clock   |
|                           | (section Memories), after the RTL freeze         | gates)           |
+---------------------------+--------------------------------------------------+------------------+
| block                     | 17,608 registers in release 1.3's synthesized    | +2,164           |
|                           | netlist, 19,772 in release 2.0's                 |                  |
+---------------------------+--------------------------------------------------+------------------+

RTL freeze of release 2.0 is at commit f4fa199. A later change of the RTL needs
a reason from a path report, a review or a failing test. One change came
after it, for a power report: run r22's recovered layout missed both power
limits (188.585 mW against 188.5 at 1.5 GHz, 169.924 against 169.6 at
1.35 GHz), and its instance report gave the 18 macro clock pins 72.7 mW,
although the memories are enabled in at most 45.9% of the cycles and most in
1 to 3%. Each memory wrapper therefore gates its macro's clock with ``ce``
(section Memories). The function is unchanged: the wrapper takes the macro's
read data only in the cycle after a read, and bench, coverage and mutants
pass on the changed RTL with the same five surviving mutants as before (run
r24).

The layout keeps release 1.3's macro places, and every signal pin is fixed at
release 1.3's place, from a table written from release 1.3's abstract
(``flow/pin_places.tsv``). The outline is fixed, so the
added stages raise the starting utilization, which the floorplan check holds
at or below 66% in the fixed outline, and the clock tree, the hold buffers and
repair still fit under the placed ceiling of 72%. The clock tree's buffers
above the leaves are SLVT, with a root delay that keeps the mean insertion
delay within 10 ps of release 1.3's (section Clocks, resets and test), and the
power grid has straps at the row ends beside the memories (section Power
grid). The clock buffers are legalized before they are upsized, because
release 1.3's worst clock tree pin came from a buffer sized on its position
before legalization. Each scan chain is ordered after the tree to end on its
register nearest the scan output, so the path to the pin stays inside the test
budget of 30% of the period (200 ps).

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with one change of the loader, for a failing test:
``in_ready`` stays high until a region's last beat is taken, and the port
closes on ``in_valid`` in the cycle in which that beat transfers (section Port
registers of the 1.5 GHz grade). Release 2.0 closed the port for one cycle
whenever the last beat was due, so a source that offered that beat only in the
closed cycles was never served, and the block waited for it until a core reset
(bench run ``bubble_source``). The change adds one gate between the
``in_valid`` pin and ``in_ready_q`` and changes the netlist, so the block was
laid out again on release 2.0's outline, pin places, M7 bands and flow
settings, and signed off at both grades (run r32). Its register count and its
group and region times are release 2.0's.

One-lane derivative
-------------------

The one-lane derivative is the same RTL at ``LANES`` = 1 for the
accelerator's cost-down part, which runs its two sweep pipelines at half the
attention throughput. It is signed off with ``clk`` at 740.7 ps (1.35 GHz)
and the same uncertainty, OCV, port budgets, modes, scan, Vt rules and IR drop
limit as the two-lane block. It has its own outline, pin places and M7 bands
for a new SoC floorplan, so it is not a drop-in for release 2.0.1, and
release 2.0.1's block stays unchanged beside it.
You build it with ``make PRODUCT=l1`` (for example ``make signoff
PRODUCT=l1``), and its results go to ``build/l1``.

+--------------------------+------------------------------------------------------------+
| item                     | derivative                                                 |
+==========================+============================================================+
| locked limits            | ``euporie_swa_l1``                                         |
+--------------------------+------------------------------------------------------------+
| configurations           | ``euporie_swa_l1`` (routed), ``euporie_swa_l1_eco``        |
|                          | (recovered, the product)                                   |
+--------------------------+------------------------------------------------------------+
| design file and SDC      | ``design_l1.json`` and ``constraints/euporie_swa_l1.sdc``, |
|                          | written from their one source by ``make constraints``      |
+--------------------------+------------------------------------------------------------+
| flow settings            | ``flow/l1/config.mk``, on top of ``flow/config.mk``        |
+--------------------------+------------------------------------------------------------+
| throughput               | a group in 32,768 cycles, a 256-voxel region in at most    |
|                          | 141,536 cycles                                             |
+--------------------------+------------------------------------------------------------+

Lane count
~~~~~~~~~~

The top's ``LANES`` defaults to the define ``EUPORIE_SWA_PRODUCT_LANES``,
which ``rtl/euporie_swa.sv`` sets to 2 unless the build has set it.
``design_l1.json`` and the derivative's synthesis set it to 1, so the netlist
and its gate-level runs have one lane without a parameter override, which the
sign-off forbids in a bench. The bench's own define ``EUPORIE_SWA_LANES`` is a
different one and is used only by ``make check-one-lane``. At two lanes the
RTL elaborates exactly as it does without the define. The derivative's bench
runs are the twelve of ``design.json``, and ``make check-one-lane`` makes the
one-lane run (``+test=one_lane``). The sign-off's mutant check
leaves five survivors in the two-lane draw (mutants 7, 27, 31, 94 and 101) and
four in the one-lane draw (7, 26, 28 and 96), each answered by a proof at its
unit's ports (run r27).

Cells and outline
~~~~~~~~~~~~~~~~~

The derivative's first synthesis gave 53,939 standard cells with 8,347.9 um2
of area, 15,596 of them flip-flops (release 2.0: 70,635 cells, 19,772
flip-flops). The scan flops that replace the flip-flops add 0.073 um2 each,
so the cells take 9,484.8 um2. The estimate of 54,700 placed cells took a
third off the two-lane block's 82,000, but one lane is 24% of the synthesized cells,
not a third, and the spares, the clock tree and the repair and hold buffers
come on top as they do at two lanes. The estimate is therefore
corrected to 62,452 placed cells, the count of the first full pass (run
r29). The ceiling of 109,400 cells stays well above it.

The outline follows the rule of section Floorplan. The core area at 62%
starting utilization is (9,484.8 + 40,139.4) / 0.62 = 80,039 um2, so a 1.5:1
core is sqrt(1.5 x 80,039) = 346.5 um wide and 231.0 um tall. With 2.7 um on
each side the die would be 351.9 um wide, 57.3 periods of the M7 bands, which
rounds to 57 periods, 350.208 um. The core is then 6,385 sites wide (344.790
um) and 851 rows tall (229.770 um), 79,222 um2, and the starting utilization
is 62.6%. The die is 350.208 x 235.170 um, 82,358 um2, 3.5% smaller than
release 2.0's, since the macros are most of the area. This outline is fixed
at the derivative's first synthesis, before any layout. One band period more
or less moves the starting utilization by about 2.2 points, so the floorplan
check holds it from 60.9% to 63.1%; release 2.0's outline would give 60.4%
and fails it.

Floorplan
~~~~~~~~~

The derivative keeps the data flow of section Floorplan. Its corridor is
229.770 - 2 x 84 = 61.8 um tall, 4.3 um lower than the two-lane block's.

+------------------------+--------------------------------------------------------------------------------+
| macros                 | place and reason                                                               |
+========================+================================================================================+
| 12 region buffers      | three mirrored pairs in each row along the north and south edges from the west |
|                        | edge, K and V west and Q east, pins facing a 16.2 um channel. The rows end at  |
|                        | x = 255.1 um. Their order follows the loader's write bus from the west and     |
|                        | puts the Q buffers at the east end, toward the lane.                           |
+------------------------+--------------------------------------------------------------------------------+
| 2 index lists          | at mid-height between the first two channel mouths, facing a channel of their  |
|                        | own, beside the loader and the sorter at the corridor's west end (release      |
|                        | 2.0's rule; run r28 gives the trials of other places)                          |
+------------------------+--------------------------------------------------------------------------------+
| 2 output banks         | flush with the east edge in the north-east and south-east corners, pins facing |
|                        | west, with the output registers and pins between them at mid-height            |
+------------------------+--------------------------------------------------------------------------------+
| 2 tiles                | side by side at mid-height, facing a shared 16.2 um channel where the read     |
|                        | registers sit, the pair ending one channel short of the east edge. The pair is |
|                        | 82.7 um wide, wider than the 73.5 um that the east region keeps clear of the   |
|                        | rows and the banks over its full height, so it must stand in the corridor's    |
|                        | height range.                                                                  |
+------------------------+--------------------------------------------------------------------------------+

The east region holds one lane. The tiles are fixed at mid-height by their
width, and the placement puts the lane in the band south of them, between the
south row's Q buffers and the south output bank, and in the corridor west of
them, where its key registers meet the tile select. The normalizer and the
output buffer's logic lie along the output banks, toward the output pins. The
south band holds 14,227 placed cells (3,569 flip-flops) and the north band
6,513 (1,533), none of them near the top of the north output bank, where its
clock pin is.

The pins keep release 2.0's order along each edge, at places that
``scripts/pin_places_l1.py`` writes from release 2.0's table into
``flow/l1/pin_places.tsv``, which the floorplan fixes. The north pins keep
their distance from the die's centre line. The west and east pins lie in the
corridor: those in its lower half keep their height, those in its upper half
move down with the corridor's top edge, and the east pins are spaced again in
proportion over the lower corridor, on the 0.096 um pin grid. The die is a
whole number of band periods, so the M7 bands reserve exactly one third of the
tracks, as in section Routing layers and the M7 reservation. The power grid,
its M5 straps at the row ends beside the memories, and the spare plan apply
at the new size: the grid keeps its origin on the corridor's centre line (y =
117.585 um) and gives 47 islands, as at two lanes.

Tile broadcast
~~~~~~~~~~~~~~

At two lanes the tile select drives each lane's key register, 128 bits to two
loads about 80 um from the tiles' read registers. At one lane it drives one
register per bit, placed a mean of 54 um from the read registers (run r29).
No pipeline register is added or removed: the tile read register, the select
and the lane's key register stay the three stages of section Pipeline budget,
and the budget's free cycle stays free. The V delay line serves the one lane.
The RTL is one source for both products and did not change for this.

Clocks
~~~~~~

The derivative's mean insertion delay is free, since the new SoC balances its
clock to it, so the tree has no root delay and every buffer above the leaves
is SLVT (``CLOCK_MEAN_TARGETS`` is empty and ``CLOCK_LVT_ROOT_LEVELS`` is 0).
The clock report gives the mean at each corner, and every port register must
stay within 30 ps of it.

Each memory's clock chain is built so that the memory keeps its clock's lead
over the registers that write it. Release 2.0 put a memory's clock gate into
its chain as one more stage beside the memory, and predicted where to start
the chain from the lead over the nearest leaf. In the derivative:

* the clock gate takes the place of the chain's first buffer beside the tree
  (``MEMORY_CLOCK_GATE_AT_TAP``), so a gated chain is no longer than an
  ungated one;
* the chain's start is chosen by timing (``MEMORY_CLOCK_MEASURED``): the chain
  is built from each of up to six levels above the nearest leaf in turn, the
  memory's inputs are timed for hold at the fast corner with each, and the
  start with the least total negative slack is kept;
* a BUFx12f beside the gate takes the gate's load (``MEMORY_CLOCK_GATE_BUFFER``),
  because a gate that drove half a chain of up to 145 um gave the tree's worst
  edges, up to 80.8 ps against the limit of 70 ps at ICGx4 (run r33).

A prediction against the nearest leaf missed two things, which the timing
shows. The registers that write a memory can sit on other leaves, earlier
than the one nearest it, and the north output bank's nearest leaf is 199 um
away from its clock pin. And the 5% derate acts on the memory's
chain and on the registers' branch below the point where they part, so a
start higher up the tree gains less than its buffers' delay. Hold buffers at
memory pins at the tree stage were 276 with the prediction and three levels
at most, and 13 with the timed choice (run r28). The routed layout had 22, all
on the write data of three region buffers (run r29). With the buffer beside
each gate it has 149, 79 of them on the write data of the south output bank,
whose start met hold exactly on the placement estimate (run r33), against
release 2.0.1's 431.

Derivative settings
~~~~~~~~~~~~~~~~~~~

Each setting of ``flow/l1/config.mk`` was judged on the derivative's own
layouts. Where release 2.0's value is kept, the derivative's full passes
(runs r29 and r33) are the evidence that it holds.

+-------------------------------+------------------------------------------------------------------------------+
| setting                       | value and source                                                             |
+===============================+==============================================================================+
| outline                       | 350.208 x 235.170 um, from the first synthesis (section Cells and outline)   |
+-------------------------------+------------------------------------------------------------------------------+
| macro places                  | release 2.0's rule on the new core; two other places of the index lists were |
|                               | tried and not taken (run r28)                                                |
+-------------------------------+------------------------------------------------------------------------------+
| pin table                     | ``flow/l1/pin_places.tsv``, written by ``scripts/pin_places_l1.py``          |
+-------------------------------+------------------------------------------------------------------------------+
| clock aims                    | none, the mean is free; memory chains with the gate in the tap's place and   |
|                               | the start timed over six levels (run r28), and a buffer beside the gate      |
|                               | (run r33)                                                                    |
+-------------------------------+------------------------------------------------------------------------------+
| hold margins before routing   | release 2.0's (7 ps at the tree and at global route, 6 ps more at memory     |
|                               | inputs and 8 ps more at data inputs in the layout mode). On run r33's layout |
|                               | the router's extraction was at most 3.73 ps optimistic at registers and 8.23 |
|                               | ps at memories against sign-off's, within the routed margins of 6 and 12 ps  |
|                               | (``make check-hold-margins PRODUCT=l1``).                                    |
+-------------------------------+------------------------------------------------------------------------------+
| recovery's setup margin       | 2 ps, release 2.0's. The recovery's own timing agreed with fresh sessions to |
|                               | 0.0 ps on its 260 worst endpoints, and sign-off read +2.0 ps on the          |
|                               | recovered layout against the session's +2.0 ps (run r33).                    |
+-------------------------------+------------------------------------------------------------------------------+
