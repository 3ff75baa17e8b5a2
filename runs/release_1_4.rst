Release 1.4 sign-off (runs S27 to S31)
======================================

Run S31 is the release 1.4 sign-off: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit ``abdb128``, with 8 threads and an empty build
folder, on an otherwise idle machine. Release 1.3's four configurations ran
first, then release 1.4's four, one after the other. It ended with exit 0
after 239 minutes (14,334 s), with no failing line in its log::

    SIGNOFF PASS cre_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff-check-peak: PASS, both 1.1 revisions at every corner
    SIGNOFF PASS cre_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-checks: PASS
    SIGNOFF PASS cre_one_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    one-lane-checks: PASS
    SIGNOFF PASS cre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release-1.4-checks: PASS
    equivalence: PASS    (14 proofs)

All eight configurations passed under the release bars. The frozen check of
both metal fixes passed with ``frozen.except allows 21 changes`` and ``22
changes`` on M1. The own checks passed on all eight layouts (scan shift
through every chain in table order, clock insertion and skew, SLVT, floorplan
and pins), with the spare check, the mask comparison of both fixes and the
read-back of both fixes' views. All 14 equivalence proofs passed, both spare
bases against their 1.1 netlists and both metal-fix netlists against metal
revision 1's RTL among them.

S31 rebuilt every netlist, DEF and GDS of the tables below byte for byte:
releases 1.0 to 1.3 with the same sha256 (GDS: digest) as S18 and S27, and
release 1.4's spare bases, metal fixes, patches and metal revision 1's
netlist with the same as S27. As in S18 and S27, the derivative's release 1.2
GDS was written by ``make one-lane-gds`` in the same checkout after the run.
The figures of S31 are those of S27 to S30 in the table below (``cre_metal``
+62.0 / +9.9 ps, ``cre_eco_metal`` +35.7 / +10.0 ps, IR drop 0.73% and
0.75%).

The rest of this file records the runs before the release commit.

Run S27 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ``a9b78a5``, with 8 threads and an empty build folder. Release 1.3's
four configurations ran first, then release 1.4's four, one after the other.
It ended with exit 2 after 243 minutes (14,605 s)::

    SIGNOFF PASS cre_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff-check-peak: PASS, both 1.1 revisions at every corner
    SIGNOFF PASS cre_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-checks: PASS
    SIGNOFF PASS cre_one_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    one-lane-checks: PASS
    SIGNOFF PASS cre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL cre_metal (not signed off): 16 passed; failed: design, bench, coverage, mutants,
        gatesim, size, equiv, rtl, frozen, macros, power, ir, goals, record; ...
    SIGNOFF FAIL cre_eco_metal (not signed off): 16 passed; failed: design, bench, coverage, mutants,
        gatesim, size, equiv, rtl, frozen, macros, power, ir, goals, record; ...
    release-1.4-checks: PASS
    equivalence: PASS    (both spare bases against their 1.1 netlists, both metal fixes against their RTL)


Release 1.3's configurations and both spare-cell bases passed under the release
bars, with their own checks and proofs. The own checks of the four release 1.4
layouts, the spare check, the mask comparison of both fixes and the read-back
of both fixes' views passed (``make release-1.4-checks``), and all 14
equivalence proofs of the run passed, both spare bases against their 1.1
netlists and both metal-fix netlists against metal revision 1's RTL among them. Both metal-fix configurations failed
because metal revision 1's patched copy and its synthesis, which their design
files and ``files.synth`` name, did not exist yet: ``make all`` did not build
them, and only the proofs at the end of the run did (``20 named files do not
exist: build/metal/src/rtl/cre_clock_gate.sv, ...``). In the working tree they
had been built earlier, so runs S25 and S26 did not show it. Commit
``170f167`` adds the synthesis of metal revision 1 to ``make all``, and changes
nothing else.

Run S28 then built the copy and its synthesis with ``make metal-synth`` in the
checkout of S27 (the netlist has the same sha256, ``ba2c5acdbd6e2ffe``, as the
working tree's) and ran the sign-off command on both metal-fix configurations
under the release bars::

    SIGNOFF FAIL cre_metal (not signed off): 29 passed; failed: frozen; not applicable: antenna, ...
    SIGNOFF FAIL cre_eco_metal (not signed off): 29 passed; failed: frozen; not applicable: antenna, ...


The release bars leave nothing open, so the frozen M1 item of ``signoff/pending``
(the sign-off command counts each new V1 via's M1 pad as an M1 change) fails
there. Every other item passed, the record's figures among them. The mask
comparison of S27 (``make metal-masks``) found the M1 mask unchanged, as in the
working tree. ``make signoff`` was not run whole on commit ``170f167``.

Commit ``abdb128`` lists by name, under the frozen check's ``except``, the nets
whose V1 vias each metal fix changed, with the reason, and empties
``signoff/pending`` (``spare_metal.rst`` has the derivation). Runs S29 and S30
ran the sign-off command on both metal-fix configurations under the release
bars again in S27's checkout, with that commit's two configurations copied in::

    SIGNOFF PASS cre_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
        (frozen: 7 of 7 items passed; note: layer/M1: frozen.except allows 21 changes)
    SIGNOFF PASS cre_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
        (frozen: 7 of 7 items passed; note: layer/M1: frozen.except allows 22 changes)

Their figures are S28's: setup +62.0 ps and +35.7 ps at SS, hold +9.9 ps and
+10.0 ps at FF, IR drop 0.73% and 0.75%, 132.8 mW and 137.1 mW.

Figures
-------

==================  ========  ========  =======  =======  ======  ========  ==========  ==========
Configuration       Run       Period    Setup    Hold     IR      Power     Placed      Verdict
                              (ns)      SS (ps)  FF (ps)  drop    (mW)      cells
==================  ========  ========  =======  =======  ======  ========  ==========  ==========
``cre_peak``        S27       1.000     +61.9    +9.9     0.73%   132.8     86,392      PASS
``cre_eco_peak``    S27       0.952     +35.6    +9.9     0.75%   137.1     86,404      PASS
``cre_fast``        S27       0.909     +13.7    +9.9     0.77%   141.3     86,419      PASS
``cre_one_lane``    S27       0.952     +38.5    +9.8     0.76%   125.1     70,692      PASS
``cre_spare``       S27       1.000     +62.7    +9.9     0.73%   132.8     87,232      PASS
``cre_eco_spare``   S27       0.952     +35.6    +9.9     0.75%   137.1     87,244      PASS
``cre_metal``       S28       1.000     +62.0    +9.9     0.73%   132.8     87,232      FAIL, M1
``cre_eco_metal``   S28       0.952     +35.7    +10.0    0.75%   137.1     87,244      FAIL, M1
``cre_metal``       S29       1.000     +62.0    +9.9     0.73%   132.8     87,232      PASS
``cre_eco_metal``   S30       0.952     +35.7    +10.0    0.75%   137.1     87,244      PASS
==================  ========  ========  =======  =======  ======  ========  ==========  ==========

Setup and hold are the sign-off command's worst slack in the functional mode.
S31 gave the same figures on all eight configurations, each ``PASS``.
"FAIL, M1" is the frozen check's M1 item alone, then listed as a tool row.

Rebuilt byte for byte
---------------------

S27 rebuilt every database of the earlier releases from the release 1.4
checkout. Each netlist and DEF below has the same sha256 as in S18, the
release 1.3 sign-off, and each GDS the same digest with its dates zeroed
(``scripts/gds_digest.py``):

=========================================  =======  =============================
File                                       Release  sha256 in S18, S27, S31
=========================================  =======  =============================
``build/cre/synth.v``                      1.0      ``b8a6d3115fb358c7``
``build/cre/final.def``                    1.0      ``34657bb28cb7e7f0``
``build/cre/eco/7_eco.def``                1.0      ``7875c4ea15cfc2e5``
``build/cre/eco/7_eco.v``                  1.0      ``a367f38b6577f29c``
``build/peak/synth/synth.v``               1.1      ``8deff437540a4bd7``
``build/peak/base/8_peak.def``             1.1      ``4ac6f67024402c0a``
``build/peak/base/8_peak.v``               1.1      ``e051accc9d627d3c``
``build/peak/eco/8_peak.def``              1.1      ``d446866aea41090e``
``build/peak/eco/8_peak.v``                1.1      ``1d5dd30dbc9e1ff0``
``build/one_lane/cre/synth.v``             1.2      ``ccfde7099723f8b5``
``build/one_lane/cre/final.def``           1.2      ``83b16d2530b8acb8``
``build/fast/9_round2.def``                1.3      ``f33e790f47d792cb``
``build/fast/9_round2.v``                  1.3      ``095cc2fd6232e510``
``build/one_lane/cre/eco/9_readback.def``  1.3      ``86251c50c6af63b0``
``build/one_lane/cre/eco/9_readback.v``    1.3      ``4a4e32d3ae0ef62c``
``build/cre/final.gds``                    1.0      ``162a09d5eb7056a9`` (digest)
``build/cre/eco/7_eco.gds``                1.0      ``090fbae02236e10e`` (digest)
``build/peak/base/8_peak.gds``             1.1      ``7141a0a6cb90cce2`` (digest)
``build/peak/eco/8_peak.gds``              1.1      ``94931f44c47d79d5`` (digest)
``build/one_lane/cre/final.gds``           1.2      ``265bceeefbb31cc6`` (digest)
``build/fast/9_round2.gds``                1.3      ``5a98edffffc0a5d8`` (digest)
``build/one_lane/cre/eco/9_readback.gds``  1.3      ``bf93edd2fed11c05`` (digest)
=========================================  =======  =============================

The first 16 hexadecimal digits are shown. As in S18, the run builds the
derivative's release 1.2 layout as the start of its read-back round but not
that layout's GDS, which ``make one-lane-gds`` wrote in the same checkout after
the run.

Release 1.4's own databases equal those of runs C1, C2, W2 and W3 in the
working tree:

===================================  ======================  ======================
File                                 DEF or GDS digest       netlist
===================================  ======================  ======================
``build/spare/base/10_spare``        ``d6670258eb23542a``    ``b22c389b584ce619``
``build/spare/eco/10_spare``         ``ca82b9e5feb33b33``    ``065bc12aadf8785a``
``build/metal/base/11_metal``        ``122d52a01fcf5129``    ``3e70634bd4f54ea9``
``build/metal/eco/11_metal``         ``28d6063c4cffc2f6``    ``fc1f7e95aaa9ca25``
===================================  ======================  ======================

The GDS digests of the four are ``d81f64a8c24b6779``, ``bdf544bbeeb81e90``,
``569572a39194f83f`` and ``11ecfc4657e58272``, the same as the working tree's.
Both metal-fix patches (``patch.txt``) are the same too.

CI
--

``.ci/run`` passed on commit ``5efe407``, which records S31, in 1,604 s on an
otherwise idle machine, from a clean clone with an empty environment and home
folder. It passed on commit ``a9b78a5`` beside S27, in 2,250 s. It was not run
on commit ``170f167``, whose change to ``make all`` CI does not use.
