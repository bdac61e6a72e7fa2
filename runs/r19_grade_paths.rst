r19 Path groups of release 1.3 at 1.5 GHz
=========================================

Before any RTL change of the 1.5 GHz grade, release 1.3's routed layout before
recovery (``build/flow/final.def`` of release run r18, commit 7decdd8) was
timed at SS on sign-off's SS parasitics of that run under the 1.5 GHz
constraints (commit fcaa0b3, ``make path-groups`` with ``PATHS_DEF`` and
``PATHS_SPEF`` pointing at run r18's files). Clocks are propagated, with 5% OCV
and 22 ps of setup uncertainty. A path under 0 ps here had under 74.1 ps at
740.7 ps.

::

   worst slack max -32.0
   tns max -9115.1
   path_groups: 39616 endpoints, 651 below 0.0 ps in 25 groups

Every group below 0 ps, with how release 2.0 closes it. The K path and the
p x v products each took one of the pipeline budget's two free cycles; the
shift-and-add loops stay one cycle and were reworked inside it; the normalizer
took one stage of its own, outside the budget; the port groups went to
registers at the pins.

+----------------------------------------------+----------+--------+----------------------------------------------+
| group, start -> end                          | worst    | ends   | closed by                                    |
+==============================================+==========+========+==============================================+
| lane query[*] -> lane product[*][*]          | -32.0    | 121    | K path cycle: 32 half products               |
+----------------------------------------------+----------+--------+----------------------------------------------+
| normalizer operand_acc[*][*] -> normalizer   | -30.6    | 26     | normalizer stage: 3 x acc ahead              |
| nibble_product[*][*][*]                      |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane product[*][*] -> lane quad_sum[*][*]    | -29.6    | 16     | K path cycle: four-stage adder tree          |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane dot[*] -> lane                          | -27.8    | 18     | dot product copied for each scale nibble     |
| scale_nibble_product[*][*]                   |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane low_select[*][*] -> lane acc[*][*]``  | -27.8    | 145    | loop: coarse shift first, select copies      |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane weight_copy[*][*] -> lane               | -27.5    | 60     | p x v cycle: radix-4 digits of p, 3v         |
| weighted_high[*][*]                          |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| normalizer operand_reciprocal[*][*] ->       | -26.7    | 44     | normalizer stage: 2-bit digits               |
| normalizer nibble_product[*][*][*]           |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane key[*] -> lane product[*][*]``        | -25.8    | 9      | K path cycle: 32 half products               |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane weight_copy[*][*] -> lane               | -25.4    | 87     | p x v cycle: radix-4 digits of p, 3v         |
| weighted_low[*][*]                           |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane value[*] -> lane weighted_high[*][*]    | -24.6    | 31     | p x v cycle: v and 3v registered             |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane value[*] -> lane weighted_low[*][*]`` | -24.4    | 9      | p x v cycle: v and 3v registered             |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane weighted_high[*][*] -> lane             | -23.0    | 16     | p x v cycle: three steps                     |
| weighted[*][*]                               |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane acc[*][*] -> lane acc[*][*]``         | -22.0    | 23     | loop: coarse shift first (one cycle kept)    |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``in_valid -> loader u_cfg_gate.u_icg``      | -20.2    | 1      | port register at the pin                     |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane weighted_low[*][*] -> lane              | -19.5    | 19     | p x v cycle: three steps                     |
| weighted[*][*]                               |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| normalizer nibble_product[*][*][*] ->        | -18.4    | 3      | normalizer: one add a stage                  |
| normalizer partial_high[*][*]                |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane high_select[*][*] -> lane acc[*][*]`` | -16.9    | 1      | loop: fine selects, copies per half          |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane sum_low_select[*] -> lane sum[*]``    | -16.1    | 4      | loop: row sum selects per byte               |
+----------------------------------------------+----------+--------+----------------------------------------------+
| normalizer nibble_product[*][*][*] ->        | -14.4    | 5      | normalizer: one add a stage                  |
| normalizer partial_low[*][*]                 |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane scale[*] -> lane                        | -13.6    | 3      | layout (sizing, SLVT)                        |
| scale_nibble_product[*][*]                   |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``in_valid -> loader voxel_q[*]``            | -11.3    | 1      | port register at the pin                     |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``lane quad_sum[*][*] -> lane dot[*]``       | -10.2    | 6      | K path cycle: four-stage adder tree          |
+----------------------------------------------+----------+--------+----------------------------------------------+
| lane scale_nibble_product[*][*] -> lane      | -4.0     | 1      | layout (sizing, SLVT)                        |
| scale_low_product[*]                         |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+
| ``in_valid -> loader u_data_gate.u_icg``     | -2.6     | 1      | port register at the pin (gate removed)      |
+----------------------------------------------+----------+--------+----------------------------------------------+
| normalizer partial_high[*][*] -> normalizer  | -1.8     | 1      | layout (sizing, SLVT)                        |
| product[*][*]                                |          |        |                                              |
+----------------------------------------------+----------+--------+----------------------------------------------+

Many of these paths also lost 50 to 75 ps to skew between clock-gated banks:
``product[0][0] -> quad_sum[0][12]`` launched 75 ps after its capture clock.
The routed layouts of the grade meet setup (runs r20 and later), so that skew
was not worked on by itself.

The worst path at 740.7 ps was the same (``query[17] -> product[2][13]``,
+42.1 ps at SS in run r18's sign-off). The p x v products, at +30 to +45 ps
placed in run r02, were -27.5 ps here.
