r06 Surviving mutants and the one-lane run
==========================================

The mutant check of r03 caught 27 of 30 mutants over all modules and 18 of 20
in control logic, and left five survivors. Each survivor was written as a
patch of the RTL (``tests/cases/mutants/``), applied to a scratch copy of
``rtl/`` outside the repository, and built and run with the bench in Verilator
with the sign-off bench's options. The RTL itself is unchanged.

Outcome
-------

One survivor is now caught by a stronger bench run. The other four change no
port in any case found by reading the RTL, but no proof of that was closed in
this run, so they stay survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - 104
     - ``read_valid_d1`` in the output buffer loses its reset
     - ``+test=min_resets`` now ends with one cycle of raw core reset in test
       mode while a group drains
     - caught. Hand-applied: ``ERROR: out_valid is high with no row
       expected``, ``BENCH FAIL``; the original RTL passes. Sign-off:
       caught by ``test=min_resets,seed=8``
   * - 24
     - the fill loop never clears ``fill_more``
     - invariant of the original sequencer, checked alone with free inputs
     - not closed. Base case passed to 70 cycles from a zero start; the
       induction step failed on a lemma; a miter against the mutant was
       undecided after 15 minutes of PDR
   * - 26
     - the small-sum compare of the reciprocal sees bit 11 of the row sum at 1
     - analysis only
     - survives
   * - 7
     - ``u_region_q1`` captures its read data in every cycle
     - analysis only
     - survives
   * - 94
     - lane 1's key register loads in every cycle
     - analysis only
     - survives

The bench and the proof attempts were run as follows. ``DIR`` is a scratch
folder.

.. code-block:: sh

   signoff run signoff/euporie_swa.toml --only design,bench,coverage,mutants --out DIR/so_final
   python3 scripts/mutant_proof.py --harness scripts/proofs/sequencer_fill_more.sv \
       --top sequencer_fill_more --rtl swa_clock_gate.sv swa_sequencer.sv \
       --work DIR/proof24 --engine "smtbmc yices" --depth 70
   python3 scripts/mutant_proof.py --patch tests/cases/mutants/24_fill_more_kept.patch \
       --harness scripts/proofs/sequencer_equiv.sv --top sequencer_equiv \
       --rtl swa_clock_gate.sv swa_sequencer.sv --work DIR/proof24_miter --timeout 900

The sign-off run passed design, bench, coverage and mutants::

   PASS  mutants      2 of 2 items passed, 325 s
   figures: ... rtl_simulation_s=2.747 lines_percent=99.823 branches_percent=99.526
            mutants_percent=90 control_mutants_percent=95

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - this run
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - lines and branches covered
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - bench runs, simulation time of all runs
     - 10
     - 10, 2.7 s

Mutant 104
----------

The drain's ``read_valid_d1`` is cleared by the core reset. Without that
clear, a read that fires in the one cycle of reset pushes a stale beat into
the output FIFO after the reset, and ``out_valid`` rises with no row due. The
interface asks for at least 80 ns of ``rst_n``, which always gives many cycles
of core reset, so the mutant shows only with a single cycle of reset. The
specification states that one cycle of reset clears every pipeline, because
every clock gate is open during it, and test mode passes the raw reset to the
core. ``+test=min_resets`` therefore ends with a 0.74 ns pulse of ``rst_n`` in
test mode during the drain of a 64-voxel region, and then checks a closing
region against the model. Note that this pulse is below the interface minimum
and tests a property of the specification, not of the interface.

Mutant 24
---------

``fill_more`` falls after the last head of the last group is filled. The fill
start also needs ``fill_group < loaded_groups``, and after that fill
``fill_group`` is the last group plus one while no further group is loaded
until the next region start, which sets ``fill_more`` again. A ``fill_more``
that stays high should therefore never start a fill. The check
``sequencer_fill_more`` asserts this on the original sequencer with every
input free. The base case held to 70 cycles, but the induction failed on the
lemma that no load is in flight outside a region, so the property is not
proved. A miter of the sequencer against the mutant ran 15 minutes of PDR
without an answer, and ABC's signal correspondence followed by PDR ran 10
minutes to frame 202 without one.

Mutant 26
---------

The reciprocal saturates for a row sum of 64 or less. The specification shows
that the row sum at the end of every query head is at least 128, pad queries
included, because the key that set the final maximum added T[f] of 128 or more
and no rise followed it. A sum below 128 is therefore not reachable from the
ports, and the mutant changes the reciprocal only in the cycles in which the
holding registers take an arbitrary lane sum during reset, before the operand
registers are reloaded by the next fetch. The reference model counts every
head whose sum falls below 128, and no bench run has reported one.

Mutant 7
--------

The Q fetch selects ``q_rdata[m]`` only in the cycle that follows its read by
two cycles, when the wrapper has just captured the read data, so capturing in
every other cycle changes nothing that the fetch uses. Closing this needs the
fact that no loader write meets a Q read of the same buffer, which involves
the loader and the region release.

Mutant 94
---------

Lane 1's key register also loads masked and idle keys. The product stage
loads only on an active key, whose key both versions loaded one cycle
earlier. During a reset the difference travels down the gated stages, which
the reset opens, into the accumulators and row sum, where the first key of
the next query head clears it, and the normalizer takes a lane's result only
with ``res_valid``. No port shows the difference in any case found.

One-lane run
------------

The sign-off bench builds the top at its default size and may not override
parameters. ``[[extra_bench]]`` with ``defines = ["EUPORIE_SWA_LANES=1"]`` was
tried in a copy of the sign-off configuration: the design check accepted it
(``bench/parameters: 0 overrides``), the bench check does not run extra
benches, and the coverage check ran it to ``BENCH PASS``. The mutant check
simulates a flattened netlist of the top without parameters, and the bench
built against it with that define stops at ``%Error-PINNOTFOUND: Parameter not
found: 'LANES'``, so the extra bench would fail the mutant check. The one-lane
run is therefore a make target of its own, ``make check-one-lane``, which
builds the bench with ``LANES`` = 1 and runs ``+test=one_lane +seed=11``
(a 256-voxel region and a 71-voxel region, every beat against the model)::

   FIGURE one_lane_region_cycles 139019
   FIGURE one_lane_group_cycles 32767
   one lane: BENCH PASS

``make check-one-lane-fault`` applies ``tests/cases/one_lane_short_group.patch``
(one query step fewer per head) and must fail; it gave ``BENCH FAIL: 10
errors``. Both were first run through ``scripts/bench_one_lane.sh`` directly
with a Verilator build, and then through make on the simulator that
``tools/sim.mk`` names, with the same figures and the same failure.

Not checked
-----------

The proof script has not yet been seen to fail on a mutant that changes a
port. The one-lane run is not in ``make ci``.
