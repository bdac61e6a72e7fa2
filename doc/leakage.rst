Euporie-SWA leakage and threshold-voltage mix
=============================================

The block is closed at SS with cells of all three threshold-voltage flavours,
RVT, LVT and SLVT, which share their footprints. Leakage recovery then swaps
logic cells to a slower flavour wherever setup slack allows, on the routed
layout, without moving a cell or a wire. Clock-tree cells and flip-flops keep
their flavour, so the clock tree and hold are untouched. The recovered layout
is the product, and its own sign-off judges it against the same limits.

Recovery
--------

The recovery is ``flow/leakage_recovery.tcl``, run by ``make eco`` after the
whole sign-off of the routed layout, whose SS parasitics it reads. It swaps
LVT and SLVT cells to RVT, and the SLVT cells that must stay fast to LVT, in
steps of falling setup margin. A step's swaps are undone where a path falls
below 2 ps of setup at SS or a pin exceeds its slew or capacitance limit. The
written layout is timed again in a fresh session, which must agree with the
recovery's own timing within 1 ps at each of the worst 100 endpoints. The run
record ``runs/r05_eco_timing.rst`` derives the 2 ps margin.

Results
-------

The figures come from the recovery of run r07 (``runs/r07_closure.rst``).
Leakage is taken at TT (0.7 V, 25 C) and at SS from the kit's Liberty, in the
recovery's own fresh sessions.
The memories have a typical-only timing view, so their leakage is an estimate,
and it does not change with the recovery.

.. list-table::
   :header-rows: 1

   * - figure
     - before recovery
     - after recovery
   * - Vt mix of the standard cells (SLVT / LVT / RVT)
     - 13.1% / 14.3% / 72.6%
     - 3.4% / 9.7% / 86.8%
   * - standard cells (without taps, fill and decap)
     - 86,907
     - 86,907
   * - TT leakage of the standard cells
     - 0.1249 mW
     - 0.0637 mW (49.0% less)
   * - TT leakage of the 18 memories (estimate)
     - 2.3202 mW
     - 2.3202 mW
   * - TT leakage of the block (estimate)
     - 2.4451 mW
     - 2.3839 mW
   * - SS leakage of the standard cells
     - 0.8800 mW
     - 0.5056 mW
   * - setup slack at SS, func mode
     - +24.6 ps
     - +2.0 ps

The recovery swapped 7,867 cells from LVT to RVT, 4,509 from SLVT to RVT and
3,865 from SLVT to LVT. The Vt mix is counted by ``make check-vt-mix-eco``,
which requires at least 35% RVT and at most 28% SLVT.
