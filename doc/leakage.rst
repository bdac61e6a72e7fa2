Euporie-SWA leakage and threshold-voltage mix
=============================================

The block is closed at SS with cells of all three threshold-voltage flavours,
RVT, LVT and SLVT, which share their footprints. Leakage recovery then swaps
logic cells and flip-flops to a slower flavour wherever setup slack allows, on
the routed layout, without moving a cell or a wire. Clock-tree cells, clock
gates and the port buffers keep their flavour, so the clock tree is untouched,
and every swapped flip-flop is timed for hold at FF. The recovered layout's own
sign-off judges it against the same limits. The recovered layout was the
product up to release 1.2 and is again from release 2.0 on. Release 1.3 was a
metal-only fix on release 1.2's recovered layout, and its fixed layout was the
product.

Recovery
--------

The recovery is ``flow/leakage_recovery.tcl``, run by ``make eco`` after the
whole sign-off of the routed layout, whose parasitics it reads. It swaps
LVT and SLVT logic to RVT, and the SLVT cells that must stay fast to LVT, in
steps of falling setup margin, and then the flip-flops in the same way, judged
by setup at their outputs and at their data inputs. A step's swaps are undone
where a path falls below 2 ps of setup at SS or a pin exceeds its slew or
capacitance limit. A slower flip-flop has its own hold time and a slightly
smaller clock pin, so every swapped flip-flop is then timed for hold at FF in
the func and shift modes, each in a session of its own, and its swap is undone
if a data input comes within 2 ps of hold. The written layout is timed again in
fresh sessions. Its setup at SS must agree with the recovery's own timing
within 1 ps at every endpoint whose slack is within 12 ps of the worst, which
is the 2 ps setup margin and 10 ps more. Its hold at FF in both modes must stay
at or above the lower of 2 ps and the routed layout's hold. The port budgets
count from the register nearest the mean clock arrival, and a flip-flop swap
can move that to another register on another branch of the tree, so the
recovery reads the constraints again after every flip-flop swap. You can run
either final check by itself on written files: with ``ECO_VERIFY=hold`` the
script times ``ECO_VERIFY_DEF`` against ``ECO_START_DEF`` at FF, and with
``ECO_VERIFY=agreement`` it compares the endpoint files ``ECO_VERIFY_SESSION``
and ``ECO_VERIFY_FRESH``. ``make check-eco-hold-fault`` and ``make
check-eco-agreement-fault`` run them on bad inputs made from the recovered
layout, and both must fail. The run
record ``runs/r05_eco_timing.rst`` derives the 2 ps setup margin. Release 1.0
swapped no flip-flop; the recovery took them in from release 1.1 on, when the
layout repairs had left twice as many flip-flops in SLVT
(``runs/r10_first_signoff_11.rst``).

Results
-------

The figures of release 1.2 come from run r14 (``runs/r14_record_12.rst``),
those of release 1.1 from run r11 (``runs/r11_record_11.rst``), which release
run r12 repeated. Leakage is taken at TT (0.7 V, 25 C) and at SS from the
kit's Liberty, in the recovery's own fresh sessions. The memories have a
typical-only timing view, so their leakage is an estimate, and it does not
change with the recovery.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1, before recovery
     - 1.1, after recovery
     - 1.2, before recovery
     - 1.2, after recovery
   * - Vt mix of the standard cells (SLVT / LVT / RVT)
     - 9.0% / 20.9% / 70.1%
     - 2.2% / 14.7% / 83.2%
     - 9.6% / 21.1% / 69.3%
     - 2.2% / 13.6% / 84.2%
   * - standard cells (without taps, fill and decap)
     - 76,914
     - 76,914
     - 78,249, of them 1,034 spares
     - 78,249
   * - TT leakage of the standard cells
     - 0.0895 mW
     - 0.0422 mW (52.8% less)
     - 0.0945 mW
     - 0.0408 mW (56.8% less)
   * - TT leakage of the spares
     -
     -
     - 0.000087 mW
     - 0.000087 mW (0.21% of the cells')
   * - TT leakage of the 18 memories (estimate)
     - 2.3202 mW
     - 2.3202 mW
     - 2.3202 mW
     - 2.3202 mW
   * - TT leakage of the block (estimate)
     - 2.4097 mW
     - 2.3624 mW
     - 2.4147 mW
     - 2.3610 mW
   * - SS leakage of the standard cells
     - 0.6661 mW
     - 0.3695 mW
     - 0.6979 mW
     - 0.3614 mW
   * - setup slack at SS, func mode, recovery's session
     - +27.0 ps
     - +2.0 ps
     - +41.1 ps
     - +2.0 ps
   * - hold slack at FF, recovery's fresh sessions
     - +5.4 ps
     - +5.3 ps
     - +6.4 ps
     - +6.4 ps

In release 1.2 the recovery swapped 7,675 logic cells from LVT to RVT, 2,727
from SLVT to RVT and 2,558 from SLVT to LVT, and 1,051 flip-flops from LVT to
RVT, 179 from SLVT to RVT and 324 from SLVT to LVT, none of them undone for
hold. The spares are RVT from the start and are never swapped. Release 1.0
ended at 0.0637 mW of TT cell leakage after recovery, the limit for the later
releases. The spares' figure is the sum of their own leakage at their tied
input levels (``make spare-leakage``). The Vt mix is counted by ``make
check-vt-mix-eco``, which requires at least 35% RVT and at most 28% SLVT.

Release 1.3
-----------

Release 1.3 adds ``STATUS.CONFIG_LATE`` by wiring 17 spare cells of island 18
on M1 to M4 (Euporie-SWA specification, section Changes after release 1.2).
The recovery is not run again. The fix swapped no flavour, and no cell is
added, removed, moved or resized, so the Vt mix is release 1.2's. The figures
of release 1.3 come from run r17 on the fixed layout (r17 fixed). Leakage is
taken at TT as for release 1.2 (``make spare-leakage-metal``), and the Vt mix
is counted by ``make check-vt-mix-metal`` with the same limits.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2, after recovery (r14)
     - 1.3, fixed (r17 fixed)
   * - Vt mix of the standard cells (SLVT / LVT / RVT)
     - 2.2% / 13.6% / 84.2%
     - 2.2% / 13.6% / 84.2% (1,701 / 10,659 / 65,889 cells)
   * - standard cells (without taps, fill and decap)
     - 78,249, of them 1,034 spares
     - 78,249, of them 1,034 spares, 17 in use
   * - TT leakage of the standard cells
     - 0.0408 mW
     - 0.0408 mW
   * - TT leakage of the spares
     - 0.000087 mW (0.21% of the cells')
     - 0.000087 mW (0.21% of the cells')

The total power at SS is that of the sign-off's workload run, an estimate
because the memories' share is their stated power. The sign-off of run r17
judges release 1.2's recovered layout as well as the fixed one, and the table
takes both columns from it. The spares' share comes from each sign-off's power
per instance (``make spare-power`` and ``make spare-power-metal``).

.. list-table::
   :header-rows: 1

   * - power at SS, workload run (estimate)
     - 1.2, after recovery (r17)
     - 1.3, fixed (r17 fixed)
   * - total
     - 161.538 mW
     - 161.542 mW
   * - clock tree
     - 9.590 mW
     - 9.591 mW
   * - flip-flops
     - 16.648 mW
     - 16.651 mW
   * - logic
     - 5.393 mW
     - 5.393 mW
   * - memories (Liberty and stated power)
     - 129.908 mW
     - 129.908 mW
   * - instances by kind, memories included: internal / switching / leakage
     - 87.048 / 9.763 / 2.726 mW
     - 87.051 / 9.764 / 2.726 mW
   * - unused spares
     - 0.001247 mW (0.0008%), 1,034 cells, leakage only
     - 0.001228 mW (0.0008%), 1,017 cells, leakage only
   * - spares in use
     -
     - 0.002625 mW (0.0016%), 17 cells

The split by kind covers the power that the instances' Liberty gives, the
memories' included, and leaves out what the memories are stated to draw beyond
it, so it sums to 99.5 mW rather than the total. The total rises by 0.004 mW.
Almost all of the spares' new power, 0.0026 mW, is the internal power of the
two spare flip-flops, which ``clk`` now clocks.

Release 2.0
-----------

Release 2.0 is an all-layer spin at 1.5 GHz, closed and recovered anew. The
recovery is the same script with the same 2 ps setup margin. The figures come
from run r25 (``runs/r25_record_20.rst``). The block closes with more SLVT
than release 1.2's, because 666.6 ps leaves less slack, and the clock tree's
buffers above the leaves, but for its top two levels, are SLVT too, for the
insertion delay (Euporie-SWA specification, section Clocks, resets and test);
the recovery does not swap the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, fixed (r17 fixed)
     - 2.0, before recovery (r25)
     - 2.0, after recovery (r25)
   * - Vt mix of the standard cells (SLVT / LVT / RVT)
     - 2.2% / 13.6% / 84.2%
     - 12.4% / 18.4% / 69.3%
     - 3.3% / 12.9% / 83.8%
   * - standard cells (without taps, fill and decap)
     - 78,249, of them 1,034 spares
     - 81,461, of them 1,034 spares
     - 81,461
   * - TT leakage of the standard cells
     - 0.0408 mW
     - 0.1617 mW
     - 0.0704 mW (56.5% less)
   * - TT leakage of the block (estimate)
     - 2.3610 mW
     - 2.4819 mW
     - 2.3906 mW
   * - SS leakage of the standard cells
     - 0.3614 mW (1.2, r14)
     - 1.1177 mW
     - 0.5592 mW
   * - setup slack at SS, func mode, recovery's session
     - +2.0 ps
     - +35.8 ps
     - +2.0 ps
   * - hold slack at FF, recovery's fresh sessions
     - +6.4 ps
     - +4.8 ps
     - +4.6 ps

The recovery swapped 6,966 logic cells from LVT to RVT, 3,153 from SLVT to RVT
and 2,910 from SLVT to LVT, and 1,261 flip-flops from LVT to RVT, 459 from
SLVT to RVT and 901 from SLVT to LVT, none of them undone for hold. Its
session agreed with fresh sessions within 0.0000 ps at the 572 endpoints
within 14.0 ps of the worst. The 2 ps margin was kept, because the sign-off of
the recovered layout read +2.1 ps at SS against the session's +2.0 ps.

.. list-table::
   :header-rows: 1

   * - power at SS, workload run (estimate)
     - 1.3, fixed, 1.35 GHz (r17 fixed)
     - 2.0, before recovery, 1.5 GHz (r25)
     - 2.0, after recovery, 1.5 GHz (r25)
     - 2.0, after recovery, 1.35 GHz (r25)
   * - total
     - 161.542 mW
     - 120.981 mW
     - 119.207 mW
     - 107.486 mW
   * - clock tree
     - 9.591 mW
     - 14.179 mW
     - 14.161 mW
     - 12.768 mW
   * - flip-flops
     - 16.651 mW
     - 23.819 mW
     - 22.880 mW
     - 20.612 mW
   * - logic
     - 5.393 mW
     - 6.936 mW
     - 6.120 mW
     - 5.531 mW
   * - memories (Liberty and stated power)
     - 129.908 mW
     - 76.047 mW
     - 76.047 mW
     - 68.575 mW
   * - instances by kind: internal / switching / leakage
     - 87.051 / 9.764 / 2.726 mW
     - 36.169 / 12.272 / 3.540 mW
     - 35.064 / 12.204 / 2.939 mW
     - 31.562 / 10.985 / 2.939 mW

The limits are 188.5 mW at 1.5 GHz, release 1.3's power scaled by frequency
plus 5%, and 169.6 mW at 1.35 GHz, release 1.3's plus 5%, and both are met,
by 69.3 and 62.1 mW. Release 2.0's first record (run r22, 188.585 and
169.924 mW) missed both: the macro Liberty charges 1.345 pJ at each clock edge
whatever the chip enable is, and the 18 ungated macro clock pins drew 72.7 mW
at 1.5 GHz. Each memory wrapper now gates its macro's clock with the chip
enable (Euporie-SWA specification, section Memories), so the memories' Liberty
power fell to 7.1 mW at 1.5 GHz, and the memories' stated power of the limits,
68.96 mW at 1.5 GHz, is most of what is left of them. Against release 1.3
scaled to 1.5 GHz, the lanes' new pipeline stages add about 5 mW and the clock
tree about 4 mW, from more buffers, 2,164 more registers and SLVT above the
leaves.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with one gate added in the loader (Euporie-SWA
specification, section Release 2.0.1), laid out again with release 2.0's flow
settings and recovered by the same script with the same 2 ps setup margin. Its
recovered layout is the product. The figures come from run r32
(``runs/r32_record_201.rst``), those of release 2.0 from run r25. The new
layout closes with less SLVT than release 2.0's and ends the recovery with
less leakage.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, after recovery (r25)
     - 2.0.1, before recovery (r32)
     - 2.0.1, after recovery (r32)
   * - Vt mix of the standard cells (SLVT / LVT / RVT)
     - 3.3% / 12.9% / 83.8%
     - 8.2% / 21.3% / 70.5%
     - 2.5% / 14.4% / 83.1% (2,047 / 11,597 / 67,096 cells)
   * - standard cells (without taps, fill and decap)
     - 81,461
     - 80,740, of them 1,034 spares
     - 80,740
   * - TT leakage of the standard cells
     - 0.0704 mW
     - 0.1083 mW
     - 0.0602 mW (44.4% less)
   * - TT leakage of the spares
     -
     -
     - 0.000087 mW (0.14% of the cells')
   * - TT leakage of the block (estimate)
     - 2.3906 mW
     - 2.4285 mW
     - 2.3804 mW
   * - SS leakage of the standard cells
     - 0.5592 mW
     - 0.8060 mW
     - 0.5000 mW
   * - setup slack at SS, func mode, recovery's session
     - +2.0 ps
     - +33.2 ps
     - +2.0 ps
   * - hold slack at FF, recovery's fresh sessions
     - +4.6 ps
     - +5.4 ps
     - +5.4 ps

The recovery swapped 6,302 logic cells from LVT to RVT, 1,989 from SLVT to RVT
and 2,174 from SLVT to LVT, and 1,798 flip-flops from LVT to RVT, 101 from
SLVT to RVT and 297 from SLVT to LVT, none of them undone for hold. Its
session agreed with fresh sessions within 0.0000 ps at the 680 endpoints
within 14.0 ps of the worst. The sign-off of the recovered layout read +1.9 ps
at SS against the session's +2.0 ps.

.. list-table::
   :header-rows: 1

   * - power at SS, workload run (estimate)
     - 2.0, after recovery, 1.5 GHz (r25)
     - 2.0.1, before recovery, 1.5 GHz (r32)
     - 2.0.1, after recovery, 1.5 GHz (r32)
     - 2.0.1, after recovery, 1.35 GHz (r32)
   * - total
     - 119.207 mW
     - 119.727 mW
     - 118.764 mW
     - 107.080 mW
   * - clock tree
     - 14.161 mW
     - 13.990 mW
     - 13.977 mW
     - 12.601 mW
   * - flip-flops
     - 22.880 mW
     - 23.072 mW
     - 22.655 mW
     - 20.407 mW
   * - logic
     - 6.120 mW
     - 6.533 mW
     - 6.000 mW
     - 5.421 mW
   * - memories (Liberty and stated power)
     - 76.047 mW
     - 76.132 mW
     - 76.132 mW
     - 68.651 mW
   * - instances by kind: internal / switching / leakage
     - 35.064 / 12.204 / 2.939 mW
     - 35.141 / 12.339 / 3.246 mW
     - 34.593 / 12.291 / 2.880 mW
     - 31.137 / 11.063 / 2.880 mW

Release 2.0.1 meets the limits of release 2.0, 188.5 mW at 1.5 GHz and
169.6 mW at 1.35 GHz, by 69.7 and 62.5 mW. Against release 1.3 scaled to
1.5 GHz, its flip-flops and logic add about 4 mW and its clock tree about
3 mW.
