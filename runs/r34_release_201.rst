r34 Release 2.0.1, release run
==============================

A clean clone of commit 7d52b14, with ``build/`` empty, an empty home folder
and the locked files beside it, ran ``make signoff
SIGNOFF_OPTIONS=--release`` on eight threads: the release bars, with nothing
open. It started at 14:42, beside the end of run r33, and took 140
minutes::

  SIGNOFF PASS euporie_swa_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS euporie_swa_1g5_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS euporie_swa_1g5_compat: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: build/eco/signoff_euporie_swa_1g5_compat.status passed

``make signoff`` ended with exit 0, and every project check and fault case
passed.

The routed and recovered DEF are byte for byte those of run r32 (SHA-256
b2993b894dc1e71a9bd237359eb0f3ac91e03be1ae2e26d36ce64b67501d5ecd and
36d8f4d4bbf73522ab8350e1201d1cc92d2470f9fd6bbbffa1d05e57ca028548), so the
figures of run r32 stand for release 2.0.1. The record check, not applicable
in run r32's ``--record`` run, passed here against the rows that run r32 wrote.
