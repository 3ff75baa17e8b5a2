Release 1.2 sign-off (runs S12 and S13)
======================================

Release 1.2 is commit ``d0373e6``. Run S13 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it, with 8 threads and an
empty build folder. It ended with exit 0 after 110 minutes (6,599 s)::

    SIGNOFF PASS cre_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff-check-peak: PASS, both 1.1 revisions at every corner
    SIGNOFF PASS cre_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    one-lane-handoff-check: FAIL
    OPEN one_lane_handoff_check: listed in signoff/pending
    one-lane-checks: PASS

The record check of each configuration found every recorded figure within
its tolerance, the lock check found no locked file missing or changed, and
the goals passed (``cre_one_lane``: throughput 1, latency 246 of at most
1,024 cycles). S12, the first attempt on commit ``7813608``, was lost with its
machine after ``SIGNOFF PASS cre_peak: 30 passed``; commit ``d0373e6`` adds
only a script that S13 did not run in the sign-off (the GDS digest below).

Figures
-------

=====================================  ===============  ===============  ===============
Figure (S13)                           1.1 base, 1.00   1.1 ECO, 1.05    one lane, 1.05
=====================================  ===============  ===============  ===============
setup slack, worst corner (SS)         +61.9 ps         +35.6 ps         +38.5 ps
hold slack, worst corner (FF)          +9.9 ps          +9.9 ps          +9.8 ps
power on the workload (TT)             132.8 mW         137.1 mW         125.1 mW
static IR drop, worst rail             0.73%            0.75%            0.76%
placed cells                           86,392           86,404           70,692
synthesized cells                      71,780           71,780           59,493
line / branch coverage                 98.8% / 98.1%    98.8% / 98.1%    99.2% / 98.5%
mutants, all / control                 30/30, 19/20     30/30, 19/20     30/30, 19/20
pixels per lane cycle, latency         1.0, 246         1.0, 246         1.0, 246
SLVT share (own check)                 6.50%            6.51%            5.43%
=====================================  ===============  ===============  ===============

The own checks of the derivative in S13: scan shift through 16 chains with
11,230 flops in table order (736 or 737 flops on ``clk``, 187 on
``clk_reg``), clock insertion and skew 303.7 and 35.6 ps at SS and 180.3 and
28.8 ps at FF, the floorplan with the fixed outline, and the same database
timed with the 1.000 ns constraints (``grade timing: PASS, no negative slack
at ss ff``; worst setup +66.88 ps at SS from ``rec_tready``, every port group
positive). The routed netlist was proved equal to the derivative's RTL. The
read-back of its views failed the three items that the pending row lists,
at both periods and by the same differences (-9.07, -6.12 and -6.31 ps; at
952 ps the figures of run N2), and passed the 39 other items of each period
at SS, TT and FF. Probe R1 (``one_lane_readback.rst``) explains the three. For revision 1.1 the own checks of both layouts, the four
equivalence proofs of the ECO netlists and the read-back of both revisions'
views passed, and ``make peak`` found both configurations' ``[frozen]``
except lists equal to the 240 cells that each ECO removed.

Release 1.0 and 1.1 rebuilt byte for byte
-----------------------------------------

A clean checkout of commit ``85a3d45`` (release 1.1's sources with its
records) was built with ``make peak eco gds`` and 8 threads beside S13, and
the files below compared with those that S13 rebuilt. Every netlist and DEF
has the same sha256, and the GDS files the same digest with the library and
structure dates zeroed (``scripts/gds_digest.py``), on both checkouts:

==============================  ==================================================================
File                            sha256 on both checkouts
==============================  ==================================================================
``build/cre/synth.v``           ``b8a6d3115fb358c78d6e8595d9034a21a1409564b7f9866d30710157d70e9013``
``build/cre/final.def``         ``34657bb28cb7e7f0ace078137ac1e0e43219e069c57af015f740147d150edf26``
``build/cre/eco/7_eco.def``     ``7875c4ea15cfc2e5201a6269465a06ea8724d159f49b0f765f9d13856c0ec6da``
``build/cre/eco/7_eco.v``       ``a367f38b6577f29cf07a5d8ed2a77ba729745fce263cd37fa214d7de710e74f8``
``build/peak/synth/synth.v``    ``8deff437540a4bd70e1985493fcab5c124630459192ac1f742a59be8be53a681``
``build/peak/base/8_peak.def``  ``4ac6f67024402c0a5aedbafe21c60cf1fc6dd33a30cf30d81d73becd01610442``
``build/peak/base/8_peak.v``    ``e051accc9d627d3c302fa98a4ca413360a54c0c8240e4f5823526edc37afa6d3``
``build/peak/eco/8_peak.def``   ``d446866aea41090eea56bc14fcc814a98d37eb035dc53cf591cc9fa67927b192``
``build/peak/eco/8_peak.v``     ``1d5dd30dbc9e1ff07183c95d0055a70c136467366dcbd4b5f67544fc43991e0d``
``build/cre/final.gds``         ``162a09d5eb7056a957414d12846758aa80227db815524e1c3ba321cf6e046a1d`` (digest)
``build/cre/eco/7_eco.gds``     ``090fbae02236e10e64e190b0acb008c1c0a219437100c143e9b4f9935c93d2df`` (digest)
``build/peak/base/8_peak.gds``  ``7141a0a6cb90cce273181f716341e3bfae51255dd8b1890591f2f6677722f2b5`` (digest)
``build/peak/eco/8_peak.gds``   ``94931f44c47d79d54c2b05ce36b4d91252a8f97211e3bca92be25167d303220a`` (digest)
==============================  ==================================================================

Between the two commits, the 1.1 scripts changed only where the functional
ECO now writes its list of removed cells (``eco/peak.tcl``) and where the make
rules compare it with the configurations (``eco/peak.mk``), and neither
changed a database. The derivative's files in S13 equal those of run N2:
``synth.v`` ``ccfde7099723...`` and ``final.def`` ``83b16d2530b8...``; its GDS
digest is ``265bceeefbb3...``.

Not run in S13: ``make signoff RELEASE=1.0``, whose inputs the hashes above
show unchanged (release 1.0 was signed off in run S5), and the mutant draws
with other seeds, which were run on the derivative after S13
(``doc/verification.rst``, section Release 1.2: one-lane derivative).
