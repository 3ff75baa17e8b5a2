Release 1.3 sign-off (runs S17 and S18)
=======================================

Release 1.3 is commit ``d850c3a``. Run S18 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it, with 8 threads and an
empty build folder. It ended with exit 0 after 130 minutes (7,799 s), with no failing line in
its log::

    SIGNOFF PASS cre_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff-check-peak: PASS, both 1.1 revisions at every corner
    SIGNOFF PASS cre_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-checks: PASS
    SIGNOFF PASS cre_one_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    one-lane-handoff-check: PASS, views of both periods at every corner
    one-lane-checks: PASS

The record check of each configuration found every recorded figure within
its tolerance, the lock check found no locked file missing or changed, and
the goals passed. The own checks passed on all four layouts, the equivalence
proofs of every ECO netlist passed (both 1.1 revisions against the patched
RTL and, without the peak bits, against their 1.0 netlists; the fast revision
against the patched RTL and, whole, against the 1.1 ECO revision's netlist),
and the derivative's read-back round was proved equal to its RTL. S17, the
first attempt on commit ``4e02696``, stopped in the ECO revision's own checks
(``runs/README.rst``); commit ``d850c3a`` takes out the make rule that caused
it and changes no database. CI passed on the same commit beside S18.

Figures
-------

=====================================  ===============  ===============  ===============  ===============
Figure (S18)                           1.1 base, 1.00   1.1 ECO, 1.05    1.3 fast, 1.10   one lane, 1.05
=====================================  ===============  ===============  ===============  ===============
setup slack, worst corner (SS)         +61.9 ps         +35.6 ps         +13.7 ps         +38.5 ps
hold slack, worst corner (FF)          +9.9 ps          +9.9 ps          +9.9 ps          +9.8 ps
power on the workload (TT)             132.8 mW         137.1 mW         141.3 mW         125.1 mW
placed cells                           86,392           86,404           86,419           70,692
synthesized cells                      71,780           71,780           71,780           59,493
pixels per lane cycle, latency         1.0, 246         1.0, 246         1.0, 246         1.0, 246
=====================================  ===============  ===============  ===============  ===============

Rebuilt byte for byte
---------------------

S18 rebuilt every database of the earlier releases from the release 1.3
checkout. Each netlist and DEF below has the same sha256 as in S13, the
release 1.2 sign-off, and each GDS the same digest with its dates zeroed
(``scripts/gds_digest.py``):

==================================  ===============  ======================================
File                                Release          sha256 in S13 and S18
==================================  ===============  ======================================
``build/cre/synth.v``               1.0              ``b8a6d3115fb358c7...``
``build/cre/final.def``             1.0              ``34657bb28cb7e7f0...``
``build/cre/eco/7_eco.def``         1.0              ``7875c4ea15cfc2e5...``
``build/cre/eco/7_eco.v``           1.0              ``a367f38b6577f29c...``
``build/peak/synth/synth.v``        1.1              ``8deff437540a4bd7...``
``build/peak/base/8_peak.def``      1.1              ``4ac6f67024402c0a...``
``build/peak/base/8_peak.v``        1.1              ``e051accc9d627d3c...``
``build/peak/eco/8_peak.def``       1.1              ``d446866aea41090e...``
``build/peak/eco/8_peak.v``         1.1              ``1d5dd30dbc9e1ff0...``
``build/one_lane/cre/synth.v``      1.2              ``ccfde7099723f8b5...``
``build/one_lane/cre/final.def``    1.2              ``83b16d2530b8acb8...``
``build/cre/final.gds``             1.0              ``162a09d5eb7056a9...`` (digest)
``build/cre/eco/7_eco.gds``         1.0              ``090fbae02236e10e...`` (digest)
``build/peak/base/8_peak.gds``      1.1              ``7141a0a6cb90cce2...`` (digest)
``build/peak/eco/8_peak.gds``       1.1              ``94931f44c47d79d5...`` (digest)
``build/one_lane/cre/final.gds``    1.2              ``265bceeefbb31cc6...`` (digest)
==================================  ===============  ======================================

Release 1.3's own layouts equal those of runs F1 and R3 in the working tree:
``build/fast/9_round2.def`` ``f33e790f47d792cb...``, ``9_round2.v``
``095cc2fd6232e510...`` and GDS digest ``5a98edffffc0a5d8...``;
``build/one_lane/cre/eco/9_readback.def`` ``86251c50c6af63b0...``,
``9_readback.v`` ``4a4e32d3ae0ef62c...`` and GDS digest
``bf93edd2fed11c05...``.

S18 builds the derivative's release 1.2 layout as the start of the read-back
round but not its GDS, which ``make one-lane-gds`` then wrote in the same
folder, with the digest above.

Not run in S18: ``make signoff`` with ``RELEASE=1.2``, ``1.1`` or ``1.0``,
whose databases the hashes above show unchanged. ``make one-lane-checks
RELEASE=1.2`` ran in the working tree on commit ``cff3167``: the derivative's
own checks passed on release 1.2's layout, and its read-back gave release
1.2's three misses (-9.07, -6.12 and -6.31 ps), reported as ``OPEN
one_lane_handoff_check: listed in release 1.2's pending list``.
