Euporie-SWA design review
=========================

The plan was reviewed before design work against the Euporie-SWA requirements,
by working concrete cases through it and recomputing its budgets. Rows 1 to 13
are the findings of that review. Rows 14 to 17 are cases found later by reading
the plan again, and rows 18 to 20 are gaps in the bench found by the mutant
check and by the one-lane run. Each row gives the failing case in the plan as
it stood, the fix now in the Euporie-SWA specification or interface, and the
test that covers it. Bench runs are named as ``+test=NAME``. A check that does not exist yet is
marked planned.

+-----+-------------------------------+----------+--------------------------+------------------------------+
| row | failing case                  | severity | fix                      | covered by                   |
+=====+===============================+==========+==========================+==============================+
| 1   | The next region's load        | high     | Each result carries its  | ``+test=regions``            |
|     | rewrote index list A before   |          | query's arrival index,   |                              |
|     | the drain read the last       |          | and the output buffer    |                              |
|     | group's arrival indices. A    |          | keeps the 64 indices of  |                              |
|     | region of 64 voxels followed  |          | a group in its own       |                              |
|     | at once by one of 1 voxel     |          | register file. The drain |                              |
|     | sent rows 0 to 7 with the     |          | never reads list A.      |                              |
|     | wrong ``out_index``.          |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 2   | A slice could be written only | high     | A drain pointer. Row q   | ``+test=regions``            |
|     | after the drain had read its  |          | may be written once the  | with a watchdog, including   |
|     | address. After a 200-voxel    |          | pointer has passed it or | the first region after reset |
|     | region the 448 pad addresses  |          | the drain has finished,  |                              |
|     | of the last group were never  |          | and pad rows and a reset |                              |
|     | read, so the next region's    |          | count as drained.        |                              |
|     | first write waited for ever,  |          |                          |                              |
|     | and the first group after     |          |                          |                              |
|     | reset hung the same way.      |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 3   | The rows of region buffers    | high     | Rows of about 250 um     | floorplan check on           |
|     | did not fit in two thirds of  |          | from the west edge, the  | the first floorplan and      |
|     | the width. Six macros and     |          | tiles side by side at    | placement                    |
|     | three 15 um channels are      |          | mid-height and lane      |                              |
|     | 244.5 um against 238 um, and  |          | bands of about 95 um in  |                              |
|     | the overrun fell into the     |          | the east region.         |                              |
|     | lane bands.                   |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 4   | The sorter needs 32 counters, | low      | Two banks of 16          | ``+test=keys``               |
|     | not 16, because the write     |          | counters.                | with random keys over every  |
|     | offset of the current digit   |          |                          | digit value and equal keys   |
|     | and the count of the next     |          |                          | for stability, against the   |
|     | digit are both live in each   |          |                          | model                        |
|     | scatter cycle.                |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 5   | The input port took a beat at | high     | Both reset synchronizers | ``+test=core_reset``,        |
|     | the edge where the core reset |          | assert and release       | a core reset at every beat   |
|     | acted. With ``rst_n`` falling |          | synchronously, and       | position of a voxel          |
|     | mid-voxel, ``in_ready`` was   |          | ``in_ready``,            |                              |
|     | still 1 at that edge and the  |          | ``out_valid`` and        |                              |
|     | beat was lost although the    |          | ``csr_ack`` are masked   |                              |
|     | source counted it.            |          | by the reset of the      |                              |
|     |                               |          | logic behind them.       |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 6   | Clock-gated banks missed the  | high     | Every clock gate is      | ``+test=core_reset`` and     |
|     | synchronous reset. A reset    |          | enabled while its domain | the four-state simulation    |
|     | during an output stall left   |          | is in reset.             | after reset                  |
|     | stale data in gated pipeline  |          |                          |                              |
|     | stages, and the configuration |          |                          |                              |
|     | bank stayed unknown at        |          |                          |                              |
|     | power-up.                     |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 7   | One configuration set served  | medium   | The configuration is     | ``+test=registers``,         |
|     | two regions in flight. With a |          | copied at each region    | writes during and between    |
|     | 200-voxel region on axis 0    |          | start and travels with   | regions with changing sizes  |
|     | followed by a 1-voxel region  |          | the region. Writes apply | and alternating axis         |
|     | on axis 1, a write before the |          | from the next region     |                              |
|     | second region dropped 7 rows  |          | start, and REGION_COUNT  |                              |
|     | of the first, and a write     |          | counts regions started   |                              |
|     | after it keyed the new voxel  |          | and finished.            |                              |
|     | on the wrong axis.            |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 8   | A core reset alone left both  | medium   | A core reset abandons    | ``+test=core_reset``,        |
|     | streams without framing.      |          | the region and any       | with the bench's source and  |
|     | After a reset mid-voxel the   |          | partial row, and the     | sink following that rule     |
|     | source resumed at beat 14,    |          | source and sink restart  |                              |
|     | and a partial output row was  |          | at a voxel and region    |                              |
|     | joined to the next one.       |          | boundary, as the         |                              |
|     |                               |          | interface and the        |                              |
|     |                               |          | integration notes state. |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 9   | Static IR drop was planned at | high     | The drop is judged at    | sign-off power grid and IR   |
|     | the typical corner against 21 |          | the slow corner, and the | drop check at SS             |
|     | mV, but the target is at SS,  |          | limits set it there.     |                              |
|     | 0.63 V, 100 C, where 3% is    |          |                          |                              |
|     | 18.9 mV and the macro current |          |                          |                              |
|     | is 11% higher.                |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 10  | The ``in_ready`` output       | medium   | The tree keeps every     | sign-off clocks check, and   |
|     | budget seemed to leave no     |          | port register within 30  | the skew and insertion-delay |
|     | room for a clock insertion    |          | ps of the mean, and the  | script, ``make check-clocks``|
|     | delay of about 270 ps. The    |          | integration notes give   |                              |
|     | budgets count from the mean   |          | the insertion delay per  |                              |
|     | clock arrival, so the real    |          | corner. A separate       |                              |
|     | exposure is the spread of the |          | unbalanced branch for    |                              |
|     | port registers.               |          | the port registers was   |                              |
|     |                               |          | rejected, because it     |                              |
|     |                               |          | would break that spread. |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 11  | The orientation rule gave the | low      | North row in R0 and MY,  | floorplan check of macro     |
|     | wrong reason and left the     |          | south row in MX and      | orientation                  |
|     | south row's read pins 47 to   |          | R180, so every read bus  |                              |
|     | 84 um from the corridor.      |          | faces the corridor.      |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 12  | Macro inputs need hold        | medium   | The channels keep room   | sign-off hold check at FF on |
|     | buffers at the fast corner    |          | for them, and the cell   | the routed block             |
|     | (50 ps of hold against 28 to  |          | estimate counts them.    |                              |
|     | 37 ps of clock-to-output),    |          |                          |                              |
|     | about 4,000 cells in the pin  |          |                          |                              |
|     | channels.                     |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 13  | Under back-pressure the drain | low      | The interface states     | ``+test=stalls``,            |
|     | paces the lanes, and group    |          | that rate.               | measuring group cycles       |
|     | throughput holds only while   |          |                          |                              |
|     | the sink takes at least one   |          |                          |                              |
|     | beat in four cycles.          |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 14  | A short last group could      | high     | The write of a group's   | ``+test=long_stall``         |
|     | finish while the previous     |          | last slice waits until   |                              |
|     | group was still draining. In  |          | the previous group's     |                              |
|     | a 65-voxel region whose sink  |          | drain has finished, so   |                              |
|     | stalls for 15,000 cycles      |          | every drain start finds  |                              |
|     | after row 4, group 1's single |          | the drain idle and at    |                              |
|     | row passed the pointer check, |          | most one complete group  |                              |
|     | and its drain start either    |          | waits.                   |                              |
|     | lost rows 5 to 63 of group 0  |          |                          |                              |
|     | or lost its own row.          |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 15  | With ``in_valid`` held high,  | high     | ``in_ready`` stays low   | ``+test=held_valid``         |
|     | the empty skid buffer         |          | from the cycle after a   |                              |
|     | accepted the next region's    |          | region's last beat until |                              |
|     | first beat right after the    |          | the loader can write the |                              |
|     | last beat of the current one, |          | next region, and the     |                              |
|     | about 66,000 cycles before    |          | region start is the      |                              |
|     | the loader took it. An axis   |          | first beat accepted at   |                              |
|     | write in between gave two     |          | the port.                |                              |
|     | readings of which region it   |          |                          |                              |
|     | reaches, the started count    |          |                          |                              |
|     | was ambiguous, and the region |          |                          |                              |
|     | measured at the port took     |          |                          |                              |
|     | about 140,000 cycles.         |          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 16  | ``csr_ack`` was masked only   | high     | ``rst_n`` is also        | ``+test=csr_reset``, each    |
|     | by the control reset, so a    |          | synchronized into        | reset at its minimum length  |
|     | core reset could clear a      |          | ``ctl_clk`` to block new | in each cycle of an access   |
|     | scale just written while its  |          | acknowledges. The core   |                              |
|     | acknowledge still crossed to  |          | reset acts only after    |                              |
|     | ``ctl_clk``. Software saw a   |          | the block is seen, the   |                              |
|     | successful write that was     |          | block lifts after the    |                              |
|     | gone, or read data that was   |          | core leaves reset, and a |                              |
|     | zero or mixed.                |          | waiting access is        |                              |
|     |                               |          | performed again.         |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 17  | Block extraction saw the      | high     | The track on each side   | floorplan check of the free  |
|     | reserved M7 bands empty, so a |          | of every band carries    | tracks, and setup at SS on   |
|     | net on the track beside a     |          | nothing of the block,    | filled-band parasitics       |
|     | band could close with no      |          | and setup is also timed  | (``make check-m7-fill``)     |
|     | slack and then miss setup at  |          | on parasitics extracted  |                              |
|     | the top level once the        |          | with the band tracks     |                              |
|     | cluster bus filled the band.  |          | filled by grounded wire. |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 18  | No run applied a core reset   | low      | The minimum-reset run    | ``+test=min_resets``, with   |
|     | shorter than the interface    |          | ends with one cycle of   | the drain's read in flight   |
|     | minimum, so the clear of the  |          | raw core reset in test   | during the reset             |
|     | drain's reads in flight was   |          | mode during a drain, and |                              |
|     | never checked, and a mutant   |          | checks that no stale     |                              |
|     | without it survived.          |          | beat leaves afterwards.  |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 19  | ``LANES`` = 1 is legal but    | medium   | A one-lane run with a    | ``make check-one-lane``,     |
|     | was never simulated, because  |          | simulator build of its   | bit-exact against the model  |
|     | the sign-off bench may not    |          | own runs a full and a    | and the group time against   |
|     | override parameters and its   |          | short region and checks  | 32,768 cycles                |
|     | mutant check runs a netlist   |          | every beat and the group |                              |
|     | without them.                 |          | time.                    |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+
| 20  | Four mutants survive the      | low      | No design change. Each   | ``scripts/proofs/``          |
|     | sign-off's draw: the          |          | survivor is answered by  | ``run_proofs.sh``: 24 proved |
|     | sequencer's ``fill_more``     |          | a proof at its unit's    | with inputs free; 26 and 7   |
|     | (24), the normalizer's small- |          | ports, by k-induction    | proved under a stated        |
|     | sum compare (26), the Q       |          | from a start of zeros.   | assumption; 94 undecided;    |
|     | buffer's read strobe (7) and  |          |                          | each harness fails on a bad  |
|     | the lane key enable (94), and |          |                          | input (``runs/r06_mutants``) |
|     | the bench does not catch them.|          |                          |                              |
+-----+-------------------------------+----------+--------------------------+------------------------------+

Four lesser points went into the plan without a row of their own. A Q fetch or
gather read of a pad slot is not issued. The region size register is 9 bits,
and a value of 0 or above 256 is refused with a sticky error bit. Each query
head starts its accumulators from the first key rather than shifting them.
``out_ready`` drives only the output register's hold enable, about 137 loads
within about 390 ps.

Review of the metal-only change to STATUS
-----------------------------------------

The plan of release 1.3's change (STATUS.CONFIG_LATE, built from spare cells on
release 1.2's base layers) was reviewed in the same way, against the
requirements, the plan and the released design. Its findings are numbered 14
to 18 in that review, and they are listed here by those numbers.

+---------+-------------------------------+----------+--------------------------+------------------------------+
| finding | failing case                  | severity | fix                      | covered by                   |
+=========+===============================+==========+==========================+==============================+
| 14      | A write in the cycle T of a   | high     | The write is judged one  | the probe of the flag        |
|         | region start missed the       |          | cycle after it takes     | against the loader's copy    |
|         | region, because the loader    |          | effect, against the      | (``make check-probes``), and |
|         | copies at the end of T, but   |          | start strobe or BUSY.    | writes at every cycle from 3 |
|         | the start strobe reaches the  |          | Two flip-flops.          | before to 40 after each      |
|         | control port in T + 1 and     |          |                          | start in                     |
|         | BUSY in T + 2, so the flag    |          |                          | ``+test=config_late``        |
|         | stayed clear.                 |          |                          |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 15      | A write whose request rose    | medium   | A window at the finish   | writes round each finish in  |
|         | 1 ns before a region's last   |          | in which the core cycle  | ``+test=config_late``, with  |
|         | beat reached the core after   |          | decides. The bench takes | the flag unknown after a     |
|         | BUSY fell, and rightly left   |          | the flag as unknown      | write in either window       |
|         | the flag clear where the rule |          | until the next clear.    |                              |
|         | at the ports set it.          |          |                          |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 16      | The release 1.2 bench fails   | medium   | The bench and model      | the patched bench's 11 runs  |
|         | on the patched RTL, because   |          | patches are written from | on the patched RTL and, as   |
|         | its STATUS check wants bits   |          | the interface by another | gate simulation, on the      |
|         | 31 to 2 at 0, and one author  |          | author than the RTL      | fixed netlist, in the metal  |
|         | would write the RTL, model    |          | patch. Every old run     | sign-off; the changed        |
|         | and bench patches.            |          | stays, and the changed   | checks are listed in the     |
|         |                               |          | checks are listed.       | README                       |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 17      | Holding M6 and above fails if | medium   | New wiring is added as   | the frozen check of the      |
|         | a touched net is rerouted,    |          | branches to the old      | metal sign-off (layers M6 to |
|         | because the block's own       |          | wires, a cut removes     | M9), and the mask change     |
|         | signals use M6 and M7 and the |          | only its own wiring, and | list (``make mask-changes``) |
|         | router moves neighbours and   |          | no net that only gains a |                              |
|         | clock trunks.                 |          | pin loses wiring.        |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 18      | The nearest clock leaf of the | medium   | The spare flip-flops are | equivalence of clocks in the |
|         | control port is most likely a |          | clocked from the nearest | metal sign-off, the scan     |
|         | gated one, which would give   |          | ungated leaf and         | shift check of the fixed     |
|         | the new register the wrong    |          | stitched next to a       | netlist, and hold at FF in   |
|         | clock, and a chain slot       |          | register on that leaf.   | shift mode in the metal      |
|         | chosen by distance adds shift |          | Hold misses in both      | sign-off                     |
|         | steps between leaves.         |          | modes are counted.       |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+


Review of the 1.5 GHz grade
---------------------------

The plan of release 2.0 (an all-layer spin at 666.6 ps on release 1.3's outline,
pins and M7 bands, with release 1.3's function in the RTL) was reviewed in the
same way. Its findings are numbered 19 to 23 in that review, and they are
listed here by those numbers.

+---------+-------------------------------+----------+--------------------------+------------------------------+
| finding | failing case                  | severity | fix                      | covered by                   |
+=========+===============================+==========+==========================+==============================+
| 19      | The port budgets stay in ps,  | high     | Stream inputs go         | the port slacks of the       |
|         | so the time inside the block  |          | straight into registers  | sign-off runs of runs r22    |
|         | falls by 74.1 ps, and release |          | at the pins,             | and r25 in func and shift,   |
|         | 1.3's port slacks (+11.9 ps   |          | ``in_ready`` and the     | and ``make port-margins``    |
|         | at the stream inputs, +4.2 at |          | stream outputs come from |                              |
|         | the outputs) become misses.   |          | registers, ``out_ready`` |                              |
|         |                               |          | reaches one register,    |                              |
|         |                               |          | and each scan chain ends |                              |
|         |                               |          | on its register nearest  |                              |
|         |                               |          | the scan output.         |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 20      | The two free pipeline cycles  | medium   | Every group under 0 ps   | ``make path-groups`` on      |
|         | do not cover every lane group |          | at 666.6 ps on release   | release 1.3's layout (run    |
|         | that fails at 666.6 ps: the   |          | 1.3's routed layout is   | r19), and the setup of the   |
|         | products, adder tree, p x v   |          | listed (run r19) and     | sign-off runs of runs r22    |
|         | and the shift-and-add loops.  |          | given a cycle, a split   | and r25                      |
|         |                               |          | or a loop rework.        |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 21      | The SoC balances its clock to | medium   | The clock tree is SLVT   | the mean insertion delay     |
|         | release 1.3's mean insertion  |          | above its leaves but for | against release 1.3's in     |
|         | delay, and rebuilt trees of   |          | the clk tree's top two   | ``make check-clocks-eco``,   |
|         | this design moved the mean by |          | levels, and a root delay | and the compatibility        |
|         | up to 9.5 ps, against 4.2 ps  |          | aims the mean at release | sign-off                     |
|         | of output margin.             |          | 1.3's at all three       |                              |
|         |                               |          | corners (run r24).       |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 22      | One design file cannot serve  | medium   | ``design.json`` is at    | the power checks of the      |
|         | both grades, because sign-off |          | 0.6666 ns and            | three sign-off runs of run   |
|         | measures power at the design  |          | ``design_1g35.json``,    | r22 and of run r25           |
|         | file's period.                |          | written from it, at      |                              |
|         |                               |          | 0.7407 ns for the        |                              |
|         |                               |          | compatibility run.       |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 23      | The new locked bench and      | medium   | An earlier release is    | the README, section          |
|         | limits make the lock check of |          | built in a clone with no | Earlier releases             |
|         | releases 1.0 to 1.3 fail      |          | locked files beside it,  |                              |
|         | beside the current lock.      |          | and its release run      |                              |
|         |                               |          | records the lock check   |                              |
|         |                               |          | of its time.             |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+


Review of the one-lane derivative
---------------------------------

The plan of the one-lane derivative (the requirements' design at ``LANES`` =
1, at 1.35 GHz, in an outline of its own beside release 2.0's two-lane block)
was reviewed in the same way. Its findings are numbered 24 to 28 in that
review, and they are listed here by those numbers.

+---------+-------------------------------+----------+--------------------------+------------------------------+
| finding | failing case                  | severity | fix                      | covered by                   |
+=========+===============================+==========+==========================+==============================+
| 24      | A shared RTL change cannot    | high     | The top's default comes  | the two-lane synthesis byte  |
|         | both apply to the two-lane    |          | from a define of the     | for byte as release 2.0's    |
|         | block and keep its layouts    |          | RTL's own, set only by   | and the sums check in make   |
|         | byte for byte, the top's      |          | the derivative's design  | signoff, for commits up to   |
|         | default was a literal 2, and  |          | file and synthesis (the  | 99aeba1 (run r30); since     |
|         | the bench's own lane define   |          | specification, section   | then the sign-off of each    |
|         | would turn on a parameter     |          | Lane count).             | product, whose bench runs    |
|         | override.                     |          |                          | take no parameter override   |
|         |                               |          |                          | (runs r32 and r33)           |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 25      | The byte-for-byte check had   | medium   | Release 2.0's routed and | make check-release-20 and    |
|         | no reference: run r25 states  |          | recovered DEF sums are   | its fault case, in every     |
|         | no sums, and layouts repeat   |          | committed with a check,  | make signoff of the two-lane |
|         | only at the fixed thread      |          | make check-release-20.   | block for commits up to      |
|         | count.                        |          |                          | 99aeba1 (run r30); no later  |
|         |                               |          |                          | build makes them             |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 26      | CI took the derivative only   | medium   | make ci routes both      | make ci                      |
|         | through placement, so a       |          | products through         |                              |
|         | shared-script change that     |          | detailed routing with    |                              |
|         | breaks its routing would go   |          | the same route checks    |                              |
|         | unseen.                       |          | and equivalence proof.   |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 27      | The interim outline goal      | medium   | The outline is fixed at  | the floorplan check's fault  |
|         | excluded only release 2.0's   |          | the first synthesis and  | case on release 2.0's        |
|         | own die, fixing it after the  |          | held from 60.9% to 63.1% | outline (60.4%), and the     |
|         | first pass broke the rule of  |          | starting utilization,    | size and goal checks of run  |
|         | an outline fixed at RTL       |          | and the limits set the   | r29                          |
|         | freeze, and the size check    |          | size ratio to 1.0.       |                              |
|         | allowed three times the       |          |                          |                              |
|         | estimate.                     |          |                          |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+
| 28      | The placement gate cannot be  | medium   | Placed timing is judged  | the placed timing of run r28 |
|         | met with scan flops in,       |          | on the logic and port    | (+5.9 ps) and the routed     |
|         | because each chain ends       |          | paths, and the scan      | timing of run r29            |
|         | beside its pin only after it  |          | output paths after the   |                              |
|         | is ordered again behind the   |          | chains are ordered       |                              |
|         | tree.                         |          | again.                   |                              |
+---------+-------------------------------+----------+--------------------------+------------------------------+

One lesser point went into the plan without a finding of its own: sign-off
judges the top ``euporie_swa``, so the hand-off's rename to ``euporie_swa_l1``
is a scripted step after sign-off, with a check that the renamed views differ
in the name alone. That step belongs to the derivative's closure and hand-off.
