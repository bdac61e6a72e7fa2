r06 Surviving mutants and the one-lane run
==========================================

The mutant check of r03 caught 27 of 30 mutants over all modules and 18 of 20
in control logic, and left five survivors. Each survivor was written as a
patch of the RTL (``tests/cases/mutants/``), applied to a scratch copy of
``rtl/`` outside the repository, and built and run with the bench in Verilator
with the sign-off bench's options. The RTL itself is unchanged.

Outcome
-------

One survivor is now caught by a stronger bench run. Of the other four, mutant
24 is proved equal to the original at every port of the sequencer with all
inputs free. Mutants 26 and 7 are proved equal at the ports of their units
under one assumption each, taken from the specification and not proved on the
unit that produces the input. For mutant 26 the proof compares the normalizer's
``wr_data`` only in cycles with ``wr_valid``, because a run that compares it in
every cycle fails. Mutant 94 stays undecided. All four stay survivors of the
sign-off check, which does not read these proofs.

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
     - miter of the sequencer against the mutant, every output in every cycle,
       all inputs free
     - proved, k-induction of depth 10 in 14 s
   * - 26
     - the small-sum compare of the reciprocal sees bit 11 of the row sum at 1
     - miter of the normalizer against the mutant, with every row sum at
       ``res_valid`` at least 128
     - proved for ``hold_empty``, ``wr_valid`` and ``wr_tag`` in every cycle
       and ``wr_data`` with ``wr_valid``, k-induction of depth 16 in 165 s.
       ``wr_data`` in every cycle differs at step 6
   * - 7
     - ``u_region_q1`` captures its read data in every cycle
     - miter of the sequencer and Q buffer 1 against the mutant, with no
       loader write to that buffer in a cycle that reads it
     - proved, k-induction of depth 10 in 26 s
   * - 94
     - lane 1's key register loads in every cycle
     - miter of one lane against the mutant, results compared with
       ``res_valid``
     - undecided. No answer after 7 to 10 minutes from each of three
       attempts

The bench and the proofs were run as follows. ``DIR`` is a scratch folder.
``scripts/proofs/run_proofs.sh`` runs every proof and every bad input listed
below with ``scripts/mutant_proof.py``, one work folder and log each, and
exits 1 if any of them gives another verdict than expected. Names after
``DIR`` select single entries (``m24``, ``m24_bad`` and so on). The whole
runner took 10 minutes 16 s, and the figures below are from that run.

.. code-block:: sh

   signoff run signoff/euporie_swa.toml --only design,bench,coverage,mutants --out DIR/so_final
   sh scripts/proofs/run_proofs.sh DIR
   python3 scripts/mutant_proof.py --patch tests/cases/mutants/24_fill_more_kept.patch \
       --harness scripts/proofs/sequencer_fill_more.sv scripts/proofs/sequencer_lemmas.sv \
       --top sequencer_fill_more --rtl swa_clock_gate.sv swa_sequencer.sv \
       --engine "smtbmc yices" --depth 10 --match-registers --differ fill_more --work DIR/m24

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

Proofs of the survivors
-----------------------

Each proof is a miter. The harness instantiates the original unit as
``u_gold`` and the patched copy as ``u_gate``, feeds both the same inputs and
asserts that their outputs agree. ``scripts/mutant_proof.py`` applies the patch
to a copy of ``rtl/`` with every module renamed, elaborates the harness with
Yosys, turns each register on a gated clock into an enabled register and
replaces each macro by a free read port that both copies share. With
``--match-registers`` it also asserts every register of ``u_gold`` equal to its
namesake in ``u_gate``, except those that ``--differ`` names, which the
harness relates by its own lemmas. SBY then runs k-induction with Yices from a
start of zeros, as the sign-off check does. A proof passes only on a PASS
status. A bad input passes only on a FAIL with a counterexample, found by a
bounded run (``--bounded``) of the same harness against a patch that does
change a port.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - depth
     - status
     - time
     - first failing assertion
   * - ``m24``
     - ``24_fill_more_kept.patch``
     - 10
     - PASS
     - 14 s
     -
   * - ``m24_bad``
     - ``24_fill_ahead_of_loads.patch``
     - 10
     - FAIL
     - 2 s
     - ``ports`` (``fill_start``) at step 3
   * - ``m26``
     - ``26_small_sum_bit11.patch``
     - 16
     - PASS
     - 165 s
     -
   * - ``m26_bad``
     - ``26_small_sum_bit7.patch``
     - 24
     - FAIL
     - 143 s
     - the operand lemma at step 19
   * - ``m26_bad_ports``
     - ``26_small_sum_bit7.patch``, lemmas off
     - 34
     - FAIL
     - 256 s
     - ``wr_data_equal`` at step 30
   * - ``m26_every_cycle``
     - ``26_small_sum_bit11.patch``, ``wr_data`` in every cycle
     - 12
     - FAIL
     - 2 s
     - ``wr_data_always`` at step 6
   * - ``m07``
     - ``07_region_q1_read_always.patch``
     - 10
     - PASS
     - 26 s
     -
   * - ``m07_bad``
     - ``07_read_always_fill_ahead.patch``
     - 10
     - FAIL
     - 2 s
     - ``ports`` (``fill_start``) at step 3
   * - ``m94_bad``
     - ``94_lane1_tag_enable.patch``, lemmas off
     - 12
     - FAIL
     - 1 s
     - ``res_tag_equal`` at step 3

Mutant 24
---------

``fill_more`` falls after the last head of the last group is filled. The fill
start also needs ``fill_group < loaded_groups``, and after that fill
``fill_group`` is the last group plus one while no further group is loaded
until the next region start, which sets ``fill_more`` again. A ``fill_more``
that stays high therefore never starts a fill. The harness
``sequencer_fill_more`` compares every output of the two sequencers in every
cycle, matches every register except ``fill_more``, and asserts that the
mutant's ``fill_more`` is high wherever the original's is. The lemmas of the
original sequencer are in ``sequencer_lemmas``, bound to ``swa_sequencer``
only. They count the loaded groups behind the load pointer, keep fills behind
loads and fetches within loaded groups, and show that every load has finished
when the last head starts, so that nothing is in flight between regions. The
lemma that failed in the earlier attempt needed two more facts to close: keys
run only inside a region, and the last head can start only after a fetch of
the last group, which waits for all groups to be loaded. Every input is free
and nothing is assumed. The bad input drops the loaded-group check from the
fill start, so the patched copy starts a fill right after the region start,
and the ports assertion fails at step 3.

Mutant 26
---------

The reciprocal saturates for a row sum of 64 or less. The specification
states in Attention arithmetic that the row sum at the end of every query head
is at least 128, pad queries included. The harness ``normalizer_small_sum``
assumes exactly that for both lanes in every cycle with ``res_valid``. It is
stated in the specification but not proved on the lane. The lemmas show that a
held or working result has a sum of at least 128, that the divider runs only
while a result is being worked, and that each multiplier stage, and each slice
with a write pending, agrees between the two copies.

``wr_data`` is compared only in cycles with ``wr_valid``. The run
``m26_every_cycle`` compares it in every cycle and fails at step 6. The
holding registers load the lane outputs during reset, and every stage of the
normalizer is clocked during reset, so a core reset of six cycles or more
during which a lane presents a sum of 64 or less carries a different
reciprocal into the slice registers. ``wr_data`` then differs while
``wr_valid`` is low, until the next result overwrites the slice. The output
buffer writes ``wr_data`` only with ``wr_valid``, so the difference should
not reach the top's ports, but no proof at the top was made. The bad input
clears bit 7 of the sum in the compare, so a sum of 128 saturates.

Mutant 7
--------

The Q fetch selects ``q_rdata[m]`` only two cycles after it reads buffer m,
when the wrapper has just captured the read data, so capturing in every other
cycle changes nothing that the fetch uses. The harness ``region_q1_read``
joins the sequencer to Q buffer 1 as the top does (the loader's write takes
the address, and ``ce`` is the write or ``q_read[1]``), and compares every
sequencer output. The macro's read data is a free input. The harness assumes
that no loader write to the buffer falls in a cycle in which the sequencer
reads it. The specification states this in its overview (the next region is
taken in only after the last group has made its last read of the region
buffers), but it was not proved on the loader. The sequencer lemmas of mutant
24 are reused, with one more assertion that the two captured words agree
whenever the fetch selects buffer 1.

A bad input on the buffer alone shows late. Buffer 1 holds heads 2 and 3, so
its first read follows a group load of 64 cycles and two query heads of 64
keys, beyond step 140. Bounded runs against the buffer's read strobe held at
0 were stopped with no counterexample, as expected, after checking steps 0 to
65 in 30 minutes (Yices) and 68 frames in 15 minutes (ABC's ``bmc3``). The bad
input of the runner therefore adds the fill start of ``m24_bad`` to the
mutant, and the ports assertion fails at step 3.

Mutant 94
---------

Lane 1's key register also loads masked and idle keys. The product stage
loads only on an active key, whose key both versions loaded one cycle
earlier. By reading the RTL, the difference can enter the pipeline only in
the first cycle of a core reset, and travels down the stages, which the reset opens, into the
accumulators and row sum, where the first key of the next query head clears
it. The harness ``lane_key_enable`` compares ``res_valid`` and ``res_tag`` in
every cycle and ``res_acc`` and ``res_sum`` with ``res_valid``. It assumes
heads as the sequencer sends them (an unmasked first key before any last key)
and keeps two tracking registers for the open head and the cleared
accumulators.

No attempt gave an answer. Each cycle of the lane asks the solver to show that
two copies of the same multipliers give the same product when their inputs are
equal only under a condition, and Yices found that hard at every depth tried.
The runs were stopped by hand, so none of them is a bounded result beyond the
cycles it had checked.

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped after
     - reached
   * - k-induction of depth 18 with the head lemmas only
     - 7 min
     - base case checked to step 8, induction window 14 unanswered
   * - ABC PDR on the same harness
     - 7 min
     - frame 15, no answer
   * - k-induction of depth 8 with a lemma for every stage
     - 10 min
     - base case checked to step 2, induction window 8 unanswered
   * - bounded run of the ports alone (``PORTS_ONLY``)
     - 10 min
     - no difference in steps 0 to 14, step 15 unanswered. A result can
       first be valid at step 15, so this bound says nothing about results

The harness and the command stay for a later attempt::

   python3 scripts/mutant_proof.py --patch tests/cases/mutants/94_lane1_key_enable.patch \
       --harness scripts/proofs/lane_key_enable.sv --top lane_key_enable \
       --rtl swa_clock_gate.sv swa_lane.sv --engine "smtbmc yices" --depth 8 --match-registers \
       --differ 'key|product.*|quad_sum.*|dot|scale_nibble_product.*|scale_(low|high)_product|score|score_integer|fraction|offset|offset_above|table_value|rise.*|weight.*|(low|high)_select.*|sum_(low|high)_select|acc|sum|res_acc|res_sum' \
       --work DIR/m94

The harness was seen to fail on ``94_lane1_tag_enable.patch``, in which lane
1's result tag loads in every cycle (``m94_bad``).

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

The two assumptions are not proved: that every row sum at ``res_valid`` is at
least 128 (mutant 26), and that the loader never writes a Q buffer in a cycle
that reads it (mutant 7). Mutant 26 is not proved at the top's ports, where
the output buffer ignores ``wr_data`` without ``wr_valid``. The proofs are not
in ``make ci``, and the sign-off mutant check still counts all four as
survivors. The one-lane run is not in ``make ci``.
