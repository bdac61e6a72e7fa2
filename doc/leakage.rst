Euporie-SWA leakage and threshold-voltage mix
=============================================

The block is closed at SS with cells of all three threshold-voltage flavours,
RVT, LVT and SLVT, which share their footprints. Leakage recovery then swaps
logic cells and flip-flops to a slower flavour wherever setup slack allows, on
the routed layout, without moving a cell or a wire. Clock-tree cells, clock
gates and the port buffers keep their flavour, so the clock tree is untouched,
and every swapped flip-flop is timed for hold at FF. The recovered layout is
the product, and its own sign-off judges it against the same limits.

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

The figures of release 1.1 come from run r11 (``runs/r11_record_11.rst``),
those of release 1.0 from run r07 (``runs/r07_closure.rst``), which release
run r08 repeated. Leakage is taken at TT (0.7 V, 25 C) and at SS from the
kit's Liberty, in the recovery's own fresh sessions. The memories have a
typical-only timing view, so their leakage is an estimate, and it does not
change with the recovery.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, before recovery
     - 1.0, after recovery
     - 1.1, before recovery
     - 1.1, after recovery
   * - Vt mix of the standard cells (SLVT / LVT / RVT)
     - 13.1% / 14.3% / 72.6%
     - 3.4% / 9.7% / 86.8%
     - 9.0% / 20.9% / 70.1%
     - 2.2% / 14.7% / 83.2%
   * - standard cells (without taps, fill and decap)
     - 86,907
     - 86,907
     - 76,914
     - 76,914
   * - TT leakage of the standard cells
     - 0.1249 mW
     - 0.0637 mW (49.0% less)
     - 0.0895 mW
     - 0.0422 mW (52.8% less)
   * - TT leakage of the 18 memories (estimate)
     - 2.3202 mW
     - 2.3202 mW
     - 2.3202 mW
     - 2.3202 mW
   * - TT leakage of the block (estimate)
     - 2.4451 mW
     - 2.3839 mW
     - 2.4097 mW
     - 2.3624 mW
   * - SS leakage of the standard cells
     - 0.8800 mW
     - 0.5056 mW
     - 0.6661 mW
     - 0.3695 mW
   * - setup slack at SS, func mode, recovery's session
     - +24.6 ps
     - +2.0 ps
     - +27.0 ps
     - +2.0 ps
   * - hold slack at FF, recovery's fresh sessions
     - not timed
     - not timed
     - +5.4 ps
     - +5.3 ps

In release 1.1 the recovery swapped 6,624 logic cells from LVT to RVT, 2,382
from SLVT to RVT and 2,501 from SLVT to LVT, and 933 flip-flops from LVT to
RVT, 125 from SLVT to RVT and 282 from SLVT to LVT, none of them undone for
hold. In release 1.0 it swapped 7,867, 4,509 and 3,865 logic cells and no
flip-flop. The TT leakage of the standard cells is a third lower than release
1.0's after recovery: the hold buffers are fewer (1,019 against 10,867), the
routed layout has fewer SLVT cells, and the flip-flops are recovered too. The
Vt mix is counted by ``make check-vt-mix-eco``, which requires at least 35% RVT
and at most 28% SLVT.
