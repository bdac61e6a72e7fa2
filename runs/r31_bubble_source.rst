r31 A source with bubbles at a region's last beat
=================================================

The locked bench gained the run ``+test=bubble_source``: regions of 1 to 3
voxels, each delivered by a source that withdraws a beat that was not taken,
in three patterns (offers in even cycles only, in odd cycles only, and only in
the cycle after it saw ``in_ready`` high with one bubble where the last beat
falls due). The run was added as ``+test=bubble_source +seed=12`` to
``design.json``, and through ``scripts/grades.py`` to ``design_1g35.json`` and
``design_l1.json``. The sign-off bench takes twelve runs at most
(``fail bench/runs: 13 runs (at most 12)`` with the one-lane run kept), so the
derivative's design file no longer carries ``+test=one_lane +seed=11``; that
run is still made by ``make check-one-lane``, in CI and in both products'
``make signoff``.

Before the mend
---------------

Sign-off's lock, design and bench checks at commit 8af4b28 (the bench taken
in, the RTL of release 2.0), two-lane block::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  FAIL  bench        15 of 16 items passed, 58 s
          fail run/test=bubble_source,seed=12: BENCH FAIL: 2 errors, after: [   57448.49 ns] ERROR: region 0 did not finish: 8 output beats still expected

and the one-lane derivative::

  FAIL  bench        15 of 16 items passed, 56 s
          fail run/test=bubble_source,seed=12: BENCH FAIL: 2 errors, after: [   63785.78 ns] ERROR: region 0 did not finish: 8 output beats still expected

The first region, one voxel from the source that offers in even cycles only,
never finished at either lane count. ``u_loader.in_ready_q`` could not see
whether the beat on offer was taken at the edge that set it, so while the
region's last beat was due it closed the port for one cycle and opened it again
in the next, whatever ``in_valid`` did; a source whose ``in_valid`` is low in
exactly the open cycles is never served.

The mend
--------

Commit ee5dbe4: while the port is open, ``in_ready_q`` closes only when the last
beat is on offer at the pin (``in_ready_q <= !(final_beat_next && in_valid)``),
which is the cycle in which that beat transfers, so ``in_ready`` is low from
the cycle after it as before. The branch that opened the port again is gone.
The change puts one gate between the ``in_valid`` pin and ``in_ready_q``,
inside the input stream's budget (the specification, section Port timing
budgets).

After the mend, sign-off's lock, design and bench checks pass at both products
and at the 1.35 GHz grade (16 of 16 items each). The new run loads its six
regions in 46, 94 and 72 cycles for the three sources (one, two and three
voxels) at both lane counts. The workload run keeps 74,001 cycles a region and
16,384 a group at two lanes, and 139,532 and 32,768 at one lane.

Function checks
---------------

``signoff run ... --only lock,design,bench,coverage,mutants`` (two lanes) and
``--only design,bench,coverage,mutants`` (one lane) at commit 82fca94, four
threads each, ended ``SIGNOFF PARTIAL`` with every asked check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - two-lane draw
     - one-lane draw
   * - mutants caught, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - lines covered
     - 1,186 of 1,188 (99.832%)
     - 1,177 of 1,179 (99.830%)
   * - branches covered
     - 431 of 433 (99.538%)
     - 423 of 426 (99.296%)
   * - survivors
     - 7, 27, 31, 94, 101
     - 7, 26, 28, 96

The survivors are the same mutants, at the same numbers, as in run r27, so
their proofs in ``scripts/proofs/`` stand as they were; they were not run
again. The removed branch took two lines out of the count.

Layout
------

With the mended loader the derivative's first global placement buffered
``scan_en`` through a CKINVDC inverter, which the trace of the enable's loads
in ``flow/scan_stitch.tcl`` did not take for an inverter, and placement
stopped (``scan enable reaches rebuffer4924 inverted``). Commit 42aa42d
follows CKINV cells as it follows INV, as the chain and reorder scripts
already did. The two-lane layout, which met no such cell, rebuilt byte for
byte with and without the change (routed DEF b2993b89...). Both products were
then laid out and signed off again: runs r32 and r33.
