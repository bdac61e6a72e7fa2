r27 Surviving mutants of the two-lane and one-lane draws
========================================================

The RTL top now takes its lane count from ``EUPORIE_SWA_PRODUCT_LANES``, so
the sign-off's mutant check draws twice: once for the two-lane block
(``signoff/euporie_swa_1g5.toml``) and once for the one-lane derivative
(``signoff/euporie_swa_l1.toml``, which sets the define to 1 and adds the run
``+test=one_lane +seed=11``). The RTL, the bench and both configurations are
unchanged in this run. Each survivor is written as a patch of ``rtl/`` in
``tests/cases/mutants/`` and answered by a proof at the ports of its unit with
``scripts/mutant_proof.py``, as in run r06. The sign-off does not read these
proofs, so every survivor below still counts as one in both draws.

Function checks
---------------

Both runs passed lock, design, bench, coverage and mutants, and ended
``SIGNOFF PARTIAL`` because only these five checks were asked for.

.. list-table::
   :header-rows: 1

   * - figure
     - two-lane draw
     - one-lane draw
   * - mutants caught, all modules (``mutants_percent``)
     - 27 of 30 (90)
     - 27 of 30 (90)
   * - mutants caught, control logic (``control_mutants_percent``)
     - 18 of 20 (90)
     - 19 of 20 (95)
   * - lines covered (``lines_percent``)
     - 1188 of 1190 (99.832)
     - 1179 of 1181 (99.831)
   * - branches covered (``branches_percent``)
     - 431 of 433 (99.538)
     - 423 of 426 (99.296)
   * - bench runs, simulation time of all runs
     - 11, 4.2 s
     - 12, 7.0 s
   * - survivors
     - 5
     - 4

From the two-lane run::

   PASS  mutants      2 of 2 items passed, 341 s
           note: survivor 7 (all): rtl/swa_sram_256x256.sv:36: u_region_q1.read_q stuck at 1
           note: survivor 27 (all): rtl/swa_sequencer.sv:272: u_sequencer.fill_go stuck at 0 ...
           note: survivor 31 (all): rtl/swa_normalizer.sv:159: u_normalizer.hold_sum[11] stuck at 1 ...
           note: survivor 94 (control): rtl/swa_lane.sv:129: ... in the logic of g_lane[1].u_lane.key_enable
           note: survivor 101 (control): rtl/swa_lane.sv:538: g_lane[0].u_lane.stage_active[13] stuck at 1 ...
   SIGNOFF PARTIAL euporie_swa_1g5 (not signed off): 5 passed; not run: gatesim, size, ...

From the one-lane run::

   PASS  mutants      2 of 2 items passed, 317 s
           note: survivor 7 (all): rtl/swa_sram_256x256.sv:36: u_region_q1.read_q stuck at 1
           note: survivor 26 (all): rtl/swa_normalizer.sv:159: u_normalizer.hold_sum[11] stuck at 1 ...
           note: survivor 28 (all): rtl/swa_sequencer.sv:272: u_sequencer.fill_go stuck at 0 ...
           note: survivor 96 (control): rtl/swa_lane.sv:538: g_lane[0].u_lane.stage_active[13] stuck at 1 ...
   SIGNOFF PARTIAL euporie_swa_l1 (not signed off): 5 passed; not run: gatesim, size, ...

Survivors and answers
---------------------

Each proof is k-induction with Yices from a start of zeros, and passes only on
a PASS status. The times are those of the proof runner, which ran every entry
in 14 min 41 s. Bit 11 of the flat ``hold_sum`` is lane 0's, so mutant 31
changes only lane 0's compare. At one lane, the patch of the earlier mutant 26
is exactly today's mutant 26.

.. list-table:: Two-lane draw
   :header-rows: 1

   * - mutant
     - change (patch)
     - answer
     - result
   * - 7
     - ``u_region_q1`` captures its read data in every cycle
       (``07_region_q1_read_always``)
     - sequencer and Q buffer 1, every sequencer output in every cycle,
       with no loader write to the buffer in a cycle that reads it
     - proved, depth 10, 14 s
   * - 27
     - ``fill_more`` is never cleared (``27_fill_more_kept``)
     - sequencer, every output in every cycle, all inputs free
     - proved, depth 10, 11 s
   * - 31
     - lane 0's small-sum compare sees bit 11 of its sum at 1
       (``31_small_sum_lane0_bit11``)
     - normalizer, ``hold_empty``, ``wr_valid`` and ``wr_tag`` in every
       cycle and ``wr_data`` with ``wr_valid``, with every row sum at
       ``res_valid`` at least 128
     - proved, depth 16, 78 s
   * - 94
     - lane 1's key register loads in every cycle (``94_lane1_key_enable``)
     - lane, ``res_valid`` and ``res_tag`` in every cycle and ``res_acc``
       and ``res_sum`` with ``res_valid``, with heads as the sequencer sends
       them
     - proved, depth 4, 60 s
   * - 101
     - lane 0's p*v register loads in every cycle
       (``101_lane0_weighted_always``)
     - lane, ``res_valid``, ``res_tag`` and ``res_sum`` in every cycle and
       ``res_acc`` with ``res_valid``, with heads as the sequencer sends them
     - proved, depth 8, 25 s

.. list-table:: One-lane draw (``EUPORIE_SWA_PRODUCT_LANES=1``)
   :header-rows: 1

   * - mutant
     - change (patch)
     - answer
     - result
   * - 7
     - as 7 above (``07_region_q1_read_always``)
     - as 7 above, sequencer at one lane
     - proved, depth 10, 10 s
   * - 26
     - the small-sum compare sees bit 11 of the sum at 1
       (``26_small_sum_bit11``)
     - as 31 above, normalizer at one lane
     - proved, depth 16, 53 s
   * - 28
     - as 27 above (``28_fill_more_kept``)
     - as 27 above, sequencer at one lane
     - proved, depth 10, 19 s
   * - 96
     - as 101 above (``96_lane0_weighted_always``)
     - as 101 above. The lane has no lane-count parameter, so this is the
       same proof on the one-lane patch
     - proved, depth 8, 29 s

No survivor is shown to change an output of the top, so there is no missing
bench test to name. The proofs of 7, 31, 26, 94, 101 and 96 rest on the
assumptions and qualified compares listed, which are stated in the
specification but not proved on the units that produce those inputs.

Mutants 94, 101 and 96 only differ after a core reset. The mutant's register
loads in an idle cycle, and the first cycle of a following reset, which opens
every stage, carries the stale value into the accumulators (101, 96), or into
the product stage and from there down the pipeline (94). The first key of the
next head clears the accumulators, and every stage register is written by a
key before that key reads it. The lane harnesses therefore track the open head
and the cleared accumulators, and the lemmas state that every stage agrees for
an active key and that the first key's rise of 31 leaves no coarse shift.
Mutant 94 stayed undecided in r06 with lemmas for the lane of release 1.3.
Lemmas written for the current lane close it at depth 4.

Bad inputs
----------

Each harness was seen to fail. A bad input passes only on a FAIL with a
counterexample from a bounded run. The one-lane entries ``l1_m28_bad``,
``l1_m26_bad``, ``l1_m26_bad_ports``, ``l1_m26_every_cycle`` and
``l1_m07_bad`` gave the same failures as their two-lane entries, at step 3, 20,
27, 7 and 3.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - depth
     - time
     - first failing assertion
   * - ``m27_bad``
     - ``24_fill_ahead_of_loads``
     - 10
     - 1 s
     - ``ports`` (``fill_start``) at step 3
   * - ``m31_bad``
     - ``31_small_sum_lane0_bit7``
     - 24
     - 117 s
     - the operand lemma at step 20
   * - ``m31_bad_ports``
     - ``31_small_sum_lane0_bit7``, lemmas off
     - 34
     - 269 s
     - ``wr_data_equal`` at step 31
   * - ``m31_every_cycle``
     - ``31_small_sum_lane0_bit11``, ``wr_data`` in every cycle
     - 12
     - 2 s
     - ``wr_data_always`` at step 7
   * - ``m07_bad``
     - ``07_read_always_fill_ahead``
     - 10
     - 1 s
     - ``ports`` at step 3
   * - ``m94_bad``
     - ``94_lane1_tag_enable``, lemmas off
     - 12
     - 1 s
     - ``res_tag_equal`` at step 3
   * - ``m94_bad_key``
     - ``94_lane1_key_skip_first``, lemmas off
     - 20
     - 4 s
     - ``result_equal`` at step 16
   * - ``m101_bad``
     - ``101_weighted_stage_early``, lemmas off
     - 20
     - 3 s
     - ``res_acc_equal`` at step 16
   * - ``m101_every_cycle``
     - ``101_lane0_weighted_always``, ``res_acc`` in every cycle
     - 12
     - 2 s
     - ``res_acc_always`` at step 7

The every-cycle runs show that mutants 31, 26, 101 and 96 do change their
unit's ports in cycles without a valid result. For 31 and 26 a long core
reset carries another reciprocal into the slices. For 101 and 96 the
counterexample is a reset, an idle cycle and a second reset, after which
``res_acc`` differs with no key sent. The output buffer writes ``wr_data`` only
with ``wr_valid``, and the normalizer loads a lane result only with
``res_valid`` or during reset, so the difference should not reach the top's
ports. No proof at the top was made.

Runner changes
--------------

``scripts/proofs/run_proofs.sh`` now runs the entries above. The harnesses of
the sequencer, the Q buffer and the normalizer take the lane count from
``EUPORIE_SWA_PRODUCT_LANES``, passed with ``--define``, so
``scripts/mutant_proof.py`` is unchanged. The following entries were changed
or dropped:

* ``m24`` and ``m24_bad`` are now ``m27`` and ``m27_bad`` (and ``l1_m28``,
  ``l1_m28_bad``), because mutant 24 is not in either draw and 27 and 28 are
  the same change.
* ``m26``, ``m26_bad``, ``m26_bad_ports`` and ``m26_every_cycle`` on two lanes
  are dropped. Their patch changes both lanes' compare, which is no mutant of
  today's two-lane draw. They run on as ``l1_m26`` and its bad inputs at one
  lane, and ``m31`` covers the two-lane draw.
* ``m07`` and ``m07_bad`` stopped at elaboration (``clock gate
  u_gate.g_unit.u_q1.u_clock_gate.u_icg has its test enable driven``) since
  the memory wrappers gate their macro clock. The harness now ties the
  buffer's ``scan_en`` to 0.
* The lemmas of ``lane_key_enable`` named registers of release 1.3's lane
  (``product``, ``quad_sum``, ``low_select``, ``weight_copy`` and others) and
  placed the accumulators at stage 13. They were rewritten for the current
  lane, with the accumulators at stage 14. ``m94_bad`` is kept.
* The normalizer's ``datapath`` list also leaves out ``wr_data``, which is a
  register at one lane.

Commands
--------

``DIR`` is a scratch folder::

   signoff run signoff/euporie_swa_1g5.toml -j 4 --only lock,design,bench,coverage,mutants --out DIR/so_1g5
   signoff run signoff/euporie_swa_l1.toml -j 4 --only lock,design,bench,coverage,mutants --out DIR/so_l1
   sh scripts/proofs/run_proofs.sh DIR/proofs
   python3 scripts/mutant_proof.py --patch tests/cases/mutants/28_fill_more_kept.patch \
       --define EUPORIE_SWA_PRODUCT_LANES=1 --top sequencer_fill_more \
       --harness scripts/proofs/sequencer_fill_more.sv scripts/proofs/sequencer_lemmas.sv \
       --rtl swa_clock_gate.sv swa_sequencer.sv --engine "smtbmc yices" --depth 10 \
       --match-registers --differ fill_more --work DIR/l1_m28

Not checked
-----------

A bounded run of mutant 94 with ``res_acc`` and ``res_sum`` compared in every
cycle (lemmas off, depth 18) was stopped by its 900 s limit after steps 0 to 9
had shown no difference. It is undecided, so the every-cycle behaviour of 94
is taken from the RTL alone and is not in the runner. The assumptions of the
proofs (row sums of at least 128, no loader write to a Q buffer that is being
read, heads with an unmasked first key before the last) are not proved on the
units that produce them. No survivor was applied by hand to the bench, and the
proofs are not in ``make ci``.
