r21 Release 1.3's wiring faults and DRC windows
===============================================

Two items of release 1.3 were left open for its users: the four faults that
the router's wiring check lists on the fixed layout, and which of the fix's
new shapes lay in the windows that sign-off's DRC checked. Both were settled
on the files of release 1.3's release run r18 (commit 7decdd8): the fixed
layout ``build/metal/final.def`` and ``final.gds``, release 1.2's recovered
layout ``build/eco/final.def``, and the DRC folder of the sign-off run of
``euporie_swa_metal_eco``.

Wiring faults
-------------

``tools/check_wiring.tcl`` (``WIRING_DEF=DEF``) lists four faults on the fixed
layout and none on release 1.2's, so all four come from the fix.

+---+----------+---------------+-------+----------------------+---------------------------------------------+----------------------+
| # | fault    | net           | layer | location (um)        | shapes                                      | class                |
+===+==========+===============+=======+======================+=============================================+======================+
| 1 | overlap  | ``_063509_``  | M3    | (153.333, 149.964)   | new M3 piece, an exact copy of release      | harmless overlap of  |
|   |          |               |       |                      | 1.2's piece between its VIA34 and VIA23 on  | the same net         |
|   |          |               |       |                      | ``_117255_/B1``                             |                      |
+---+----------+---------------+-------+----------------------+---------------------------------------------+----------------------+
| 2 | dead end | ``_063509_``  | M3    | (153.333, 149.967)   | new M3 tail of 5 nm beyond release 1.2's    | harmless stub inside |
|   |          |               |       |                      | VIA23                                       | the via's enclosure  |
+---+----------+---------------+-------+----------------------+---------------------------------------------+----------------------+
| 3 | overlap  | ``net5849``   | M2    | (146.853, 140.211)   | new M2 piece, an exact copy of release      | harmless overlap of  |
|   |          |               |       |                      | 1.2's wire from the VIA12 on                | the same net         |
|   |          |               |       |                      | ``_118973_/A1`` to its VIA23                |                      |
+---+----------+---------------+-------+----------------------+---------------------------------------------+----------------------+
| 4 | dead end | ``net5849``   | M2    | (146.848, 140.211)   | new M2 tail of 5 nm beyond release 1.2's    | harmless stub inside |
|   |          |               |       |                      | VIA12                                       | the via's enclosure  |
+---+----------+---------------+-------+----------------------+---------------------------------------------+----------------------+

None of the four pieces adds metal: each rectangle lies wholly on release
1.2's metal of the same net, so masks, spacings and antenna areas are release
1.2's there. They are not opens either. A copy of the fixed DEF without the
four pieces gives no fault, and a copy without the M3 piece that really joins
the ``_063509_`` branch gives 13 faults, one of them an open at the spare's
pin, which is how a real open shows in this check. The router drew each join
as one wire along the old metal, and the splice cut it at the old via points
but did not trim an old piece lying inside the new wire. A later metal fix
should trim such pieces.

DRC windows
-----------

Sign-off's DRC of the fixed layout ran on 173 windows of about 10 um square,
drawn from a grid of 36 by 24 over the die, each written as ``windowN.gds``
with the shapes round it. ``scripts/release13_drc_windows.py`` (KLayout) finds
each window's square from its GDS, and ``scripts/release13_shapes.py`` lists
the fix's shapes: the signal wiring of the fixed DEF that release 1.2's does
not hold, with each via as its cut and two enclosures. Their counts and areas
equal release 1.3's mask change list on every layer.

+-------+--------------+-----------------+---------+------+
| layer | shapes added | in a window or  | outside | nets |
|       |              | its margin      |         |      |
+=======+==============+=================+=========+======+
| M1    | 54           | 0               | 54      | 32   |
+-------+--------------+-----------------+---------+------+
| V1    | 54           | 0               | 54      | 32   |
+-------+--------------+-----------------+---------+------+
| M2    | 230          | 0               | 230     | 33   |
+-------+--------------+-----------------+---------+------+
| V2    | 83           | 0               | 83      | 30   |
+-------+--------------+-----------------+---------+------+
| M3    | 273          | 0               | 273     | 30   |
+-------+--------------+-----------------+---------+------+
| V3    | 81           | 0               | 81      | 18   |
+-------+--------------+-----------------+---------+------+
| M4    | 124          | 0               | 124     | 18   |
+-------+--------------+-----------------+---------+------+

None of the 899 new shapes lay in a checked window. The fix occupies the
squares of columns 14 to 16 and rows 13 to 15, and the nearest checked window
is 7.1 um south of it. Release 1.3's DRC therefore says nothing about the fix's
own shapes; the router's own rule check of the whole fixed layout reported no
violation (release 1.3's fix log), and that is the only rule check that covered
them. The sign-off draw is random, so another draw would take other squares.

Not done: the extraction of the two copied pieces (0.288 um of M2 on
``net5849``) was not measured, and the no-added-metal result compares DEF
rectangles, not the streamed GDS.
