Runs
====

One row for each run that decided something. Slacks are at SS with 5% OCV in
the func mode, in ps, and hold is at FF once there is a clock tree (before it,
with ideal clocks). Cells are standard cells after the stage, without taps,
fill and macros. ``signoff.csv`` holds the figures of the last whole sign-off
run and is written by the sign-off command's ``--record`` option.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 first synthesis and placement <r01_first_place.rst>`_
     - 56093e1
     - placement
     - -17.7
     - -142.8
     - -8.4 (ideal clocks)
     - not routed
     - not routed
     - 71,346
     - 49,224 at synthesis, macros included
   * - `r02 lane and normalizer split <r02_lane_split.rst>`_
     - 8c77eef
     - placement
     - +7.3
     - 0.0
     - not measured
     - not routed
     - not routed
     - not recorded
     - 49,883 at synthesis, macros included
   * - `r03 routing and the first whole sign-off <r03_first_signoff.rst>`_
     - aadb166
     - sign-off, SIGNOFF PASS
     - +31.0
     - 0.0
     - +6.7 at FF
     - 56 edges over the adjusted capacity, none over the real tracks
     - 0
     - 84,717
     - 13,196 of cells in a core of 82,153
   * - `r04 leakage recovery <r04_leakage_recovery.rst>`_
     - e2c9e1a
     - ECO, sign-off subset passed
     - +28.7
     - 0.0
     - +9.4 at FF
     - no change of routing
     - 0
     - 84,717
     - 13,196 of cells in a core of 82,153
   * - `r05 timing of the leakage recovery <r05_eco_timing.rst>`_
     - 9df1a64
     - ECO on the layout of r03, no sign-off
     - +2.0 (recovery's fresh session)
     - 0.0
     - not timed
     - no change of routing
     - not run
     - 84,717
     - 13,196 of cells in a core of 82,153
   * - `r06 surviving mutants and the one-lane run <r06_mutants.rst>`_
     - 2b9b030
     - bench and proofs, no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r07 clock transition, closure margins and make signoff <r07_closure.rst>`_
     - 142cb52
     - make signoff, SIGNOFF PASS for both configurations
     - +24.9 routed, +2.1 recovered
     - 0.0
     - +14.0 at FF
     - 0 router violations
     - 0
     - 86,907
     - 13,299 of cells in a core of 82,153
   * - `r08 release 1.0 <r08_release.rst>`_
     - c99c4de
     - make signoff with the release bars, SIGNOFF PASS for both configurations
     - +24.9 routed, +2.1 recovered
     - 0.0
     - +14.0 at FF
     - 0 router violations
     - 0
     - 86,907
     - 13,299 of cells in a core of 82,153
   * - `r09 hold buffers at their cause <r09_hold_buffers.rst>`_
     - 08d09b6
     - trials t1 to t11 to GDS, sign-off's slack and electrical checks on t4, t7 to t11
     - +35.2 (t11, sign-off)
     - 0.0
     - +5.1 at FF (t11)
     - 0 router violations
     - not run
     - 77,535 (t11)
     - not recorded
   * - `r10 first whole sign-off of the new flow <r10_first_signoff_11.rst>`_
     - 08d09b6
     - make signoff, SIGNOFF PASS for both configurations, hand-off check failed, TT leakage target missed
     - +35.2 routed, +2.4 recovered
     - 0.0
     - +5.1 routed, +4.7 recovered, at FF
     - 0 router violations
     - 0
     - 77,535
     - 12,606 of cells in a core of 82,153
   * - `r11 release 1.1 flow, figures recorded <r11_record_11.rst>`_
     - bfe00da
     - make signoff with --record, SIGNOFF PASS for both configurations, hand-off check failed on the old limit
     - +27.1 routed, +2.1 recovered
     - 0.0
     - +5.5 routed, +5.4 recovered, at FF
     - 0 router violations
     - 0
     - 76,914
     - 12,482 of cells in a core of 82,153
   * - `r12 release 1.1 <r12_release_11.rst>`_
     - 7b103ed
     - make signoff with the release bars, SIGNOFF PASS for both configurations
     - +27.1 routed, +2.1 recovered
     - 0.0
     - +5.5 routed, +5.4 recovered, at FF
     - 0 router violations
     - 0
     - 76,914
     - 12,482 of cells in a core of 82,153
   * - `r13 spare islands, first layout and trial sign-off <r13_spares_trial.rst>`_
     - 7f65400 to 8e88637, as working state
     - make signoff, record failed (setup better than recorded), SIGNOFF PASS for the recovered layout
     - +42.1 routed, +2.0 recovered
     - 0.0
     - +6.3 routed, +6.3 recovered, at FF
     - 0 router violations
     - 0
     - 78,249, of them 1,034 spares
     - 12,621 of cells in a core of 82,153
   * - `r14 release 1.2 flow, figures recorded <r14_record_12.rst>`_
     - e61aced
     - make signoff with --record, SIGNOFF PASS for both configurations, every project check passed
     - +42.1 routed, +2.0 recovered
     - 0.0
     - +6.3 routed, +6.3 recovered, at FF
     - 0 router violations
     - 0
     - 78,249, of them 1,034 spares
     - 12,621 of cells in a core of 82,153
   * - `r15 release 1.2 <r15_release_12.rst>`_
     - d7f36bb
     - make signoff with the release bars, SIGNOFF PASS for both configurations
     - +42.1 routed, +2.0 recovered
     - 0.0
     - +6.3 routed, +6.3 recovered, at FF
     - 0 router violations
     - 0
     - 78,249, of them 1,034 spares
     - 12,621 of cells in a core of 82,153
   * - `r16 release 1.3, first metal fixes <r16_metal_trial.rst>`_
     - 7a6927d to afe2f79, as working state
     - metal fix and its sign-off twice: the first failed (setup, partial parasitics), the second passed all but the record
     - -68.2, then +2.0 fixed
     - -68.2, then 0.0
     - +6.3 fixed, at FF
     - 0 router violations
     - 0
     - 78,249, of them 17 spares in use
     - 12,621 of cells in a core of 82,153
   * - `r17 release 1.3 flow, figures recorded <r17_record_13.rst>`_
     - 942a843
     - make signoff with --record, SIGNOFF PASS for all three configurations, every project check passed
     - +42.1 routed, +2.0 recovered, +2.0 fixed
     - 0.0
     - +6.3 routed, recovered and fixed, at FF
     - 0 router violations
     - 0
     - 78,249, of them 17 spares in use
     - 12,621 of cells in a core of 82,153
   * - `r18 release 1.3 <r18_release_13.rst>`_
     - 7decdd8
     - make signoff with the release bars, SIGNOFF PASS for all three configurations
     - +42.1 routed, +2.0 recovered, +2.0 fixed
     - 0.0
     - +6.3 routed, recovered and fixed, at FF
     - 0 router violations
     - 0
     - 78,249, of them 17 spares in use
     - 12,621 of cells in a core of 82,153
   * - `r19 path groups of release 1.3 at 1.5 GHz <r19_grade_paths.rst>`_
     - fcaa0b3, on run r18's routed layout
     - timing of release 1.3's routed layout under the 1.5 GHz constraints
     - -32.0
     - -9,115.1
     - not timed
     - not routed again
     - not run
     - 78,249, of them 1,034 spares
     - 12,621 of cells in a core of 82,153
   * - `r20 release 2.0 flow, first record <r20_record_20.rst>`_
     - 37f58b8
     - make signoff with --record, SIGNOFF PASS for all three configurations; the two equivalence checks without an answer; stopped on 210 moved pins
     - +37.4 routed, +2.1 recovered
     - 0.0
     - +4.8 routed and recovered, at FF
     - 0 router violations
     - 0
     - 80,310, of them 1,034 spares
     - 13,686 of cells in a core of 82,153
   * - `r21 release 1.3's wiring faults and DRC windows <r21_release13_items.rst>`_
     - 8c6996d, on run r18's files
     - the four wiring faults classified; none of the fix's shapes in a DRC window
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 78,249, of them 17 spares in use
     - 12,621 of cells in a core of 82,153
   * - `r22 release 2.0 flow, figures recorded <r22_record_20.rst>`_
     - d72b792
     - make signoff with --record, SIGNOFF PASS for all three configurations, every check passed; two fault cases too mild, mended after
     - +40.3 routed, +2.1 recovered
     - 0.0
     - +5.6 routed, +5.3 recovered, at FF
     - 0 router violations
     - 0
     - 80,504, of them 1,034 spares
     - 13,696 of cells in a core of 82,153
   * - `r23 power trial: the input pin registers gated <r23_power_trial.rst>`_
     - 4ba0a2d with a trial change of the loader
     - layout to routing, sign-off's design, bench, parasitics and power checks
     - +37.0 on the router's extraction
     - 0.0
     - +6.3 at FF on the router's extraction
     - not checked
     - not run
     - not counted
     - not measured
   * - `r24 memory clock gates and clock aims <r24_memory_clock_gates.rst>`_
     - 571598f, c40d07d
     - function checks on the RTL; seven layouts to routing; sign-off subset on the committed one
     - +37.4
     - 0.0
     - +4.7 at FF
     - not checked
     - not run
     - 81,461
     - not measured
   * - `r25 release 2.0 with gated memory clocks, figures recorded <r25_record_20.rst>`_
     - 79075a7
     - make signoff with --record, SIGNOFF PASS for all three configurations, every check and fault case passed
     - +37.4 routed, +2.1 recovered
     - 0.0
     - +4.7 routed, +4.6 recovered, at FF
     - 0 router violations
     - 0
     - 81,461, of them 1,034 spares
     - 13,650 of cells in a core of 82,153
   * - `r26 release 2.0, release run <r26_release_20.rst>`_
     - df2b77c
     - make signoff with --release, SIGNOFF PASS for all three configurations, every check and fault case passed, figures equal to r25's
     - +37.4 routed, +2.1 recovered
     - 0.0
     - +4.7 routed, +4.6 recovered, at FF
     - 0 router violations
     - 0
     - 81,461, of them 1,034 spares
     - 13,650 of cells in a core of 82,153
   * - `r27 surviving mutants of the two-lane and one-lane draws <r27_mutants.rst>`_
     - RTL of 8c843f4, proofs committed in d85c145
     - sign-off's lock, design, bench, coverage and mutants checks for both products; the proofs of every survivor
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not measured
   * - `r28 one-lane derivative: first synthesis, outline and trial layouts <r28_derivative_trials.rst>`_
     - 786fa77 and trial settings
     - synthesis; eleven layouts to the tree or global route, two to detailed routing
     - +55.0 on the router's extraction (taken settings)
     - 0.0
     - +6.2 at FF on the router's extraction
     - 179 edges at the index lists (48 and 76 in trials not taken)
     - 0
     - 62,452
     - 9,484.8 of cells with scan flops at synthesis, in a core of 79,222
   * - `r29 one-lane derivative, first full pass <r29_derivative_first_pass.rst>`_
     - d85c145
     - make signoff PRODUCT=l1 with --record, SIGNOFF PASS for both configurations, every check and fault case passed
     - +58.4 routed, +2.2 recovered
     - 0.0
     - +6.2 routed, +6.4 recovered, at FF
     - 179 edges over capacity at global route, 0 router violations
     - 0
     - 62,452, of them 1,034 spares
     - 10,476 of cells in a core of 79,222
   * - `r30 release 2.0 rebuilt byte for byte beside the derivative <r30_release_20_rebuild.rst>`_
     - 786fa77, recovery checked again at 9ca6a1d
     - make signoff with --release, SIGNOFF PASS for all three configurations, release 2.0's sums matched
     - +37.4 routed, +2.1 recovered
     - 0.0
     - +4.7 routed, +4.6 recovered, at FF
     - 0 router violations
     - 0
     - 81,461, of them 1,034 spares
     - 13,650 of cells in a core of 82,153
   * - `r31 a source with bubbles at a region's last beat <r31_bubble_source.rst>`_
     - 8af4b28 (before), ee5dbe4 and 82fca94 (after)
     - sign-off's lock, design and bench checks before and after the mend, coverage and mutants after it, at both products
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not routed
     - not counted
     - not measured
   * - `r32 release 2.0.1, the two-lane block with the mended loader <r32_record_201.rst>`_
     - sources of 82fca94
     - make signoff with --record, SIGNOFF PASS for all three configurations, every check and fault case passed
     - +37.8 routed, +1.9 recovered
     - 0.0
     - +5.5 routed, +5.5 recovered, at FF
     - 171 edges over capacity at global route, 0 router violations
     - 0
     - 80,740, of them 1,034 spares
     - 13,560.8 of cells in a core of 82,153
   * - `r33 one-lane derivative with the mended loader <r33_derivative_201.rst>`_
     - sources of 98f5bc3
     - make signoff PRODUCT=l1 with --record, SIGNOFF PASS for both configurations, every check and fault case passed
     - +39.5 routed, +2.0 recovered
     - 0.0
     - +6.4 routed, +6.1 recovered, at FF
     - 100 edges over capacity at global route, 0 router violations
     - 0
     - 62,233, of them 1,034 spares
     - 10,408.9 of cells in a core of 79,222
   * - `r34 release 2.0.1, release run <r34_release_201.rst>`_
     - 7d52b14
     - make signoff with --release from a clean checkout, SIGNOFF PASS for all three configurations, layouts byte for byte those of r32
     - +37.8 routed, +1.9 recovered
     - 0.0
     - +5.5 routed, +5.5 recovered, at FF
     - 171 edges over capacity at global route, 0 router violations
     - 0
     - 80,740, of them 1,034 spares
     - 13,560.8 of cells in a core of 82,153
