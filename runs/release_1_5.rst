Release 1.5 sign-off (run S37)
==============================

Run S37 is the release 1.5 sign-off: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit ``0514230``, with 8 threads and an empty build
folder. It rebuilt every result of releases 1.0 to 1.5 with ``make all`` and
then signed off the power revision at both periods, with its own checks, the
read-back of its views and both steps of its proof (``make signoff-power``).
A rehearsal of CI ran beside it for its first 35 minutes. The log holds no
failing line, and the run ended with exit 0 after 76 minutes (4,554 s)::

    handoff-check-power: PASS, views of both periods at every corner
    SIGNOFF PASS cre_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_power_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    power-checks: PASS
    PASS gate coverage: every gate clocked in the workload, every fine gate within its flop limit
    handoff-check-power: PASS, views of both periods at every corner
    power-rtl-equiv: PASS
    equivalence: PASS    (the synthesized and final netlists against the power RTL)

Both configurations passed under the release bars, with the same figures as
runs S35 and S36 in the working tree. The own checks passed (scan shift
through all 16 chains, clock insertion and skew at SS and FF, SLVT share,
floorplan and pins, the spare check with 11 items and the clock gate
coverage), the views read back within 4.8 ps at both periods, the power RTL
was proved equal to metal revision 1's register by register in 12 s with the
SRAM wrapper's gate proved by induction in 42 s, and both of the power
revision's netlists were proved equal to its RTL. The sign-off figures:

==========================  ================  ==================
Figure                      ``cre_power``     ``cre_power_base``
==========================  ================  ==================
period                      0.952 ns          1.000 ns
verdict                     PASS, 30 passed   PASS, 29 passed
setup at SS, hold at FF     +20.0, +10.0 ps   +68.0, +10.0 ps
workload power at TT        94.3 mW           92.0 mW
static IR drop              0.54%             0.51%
==========================  ================  ==================

The frozen check of ``cre_power`` held the pins, pin order and outline of
release 1.4's 1.05 GHz layout (``build/metal/eco/11_metal.def``), which the
same run had rebuilt.

S37 rebuilt every netlist, DEF and GDS of releases 1.0 to 1.4 byte for byte:
the 37 files of S18's and S27's lists have the same sha256 (GDS: the digest
of ``scripts/gds_digest.py``) as in those runs and in S31. As in S18, S27 and
S31, the derivative's release 1.2 GDS (``build/one_lane/cre/final.gds``) was
written by ``make one-lane-gds`` in the same checkout after the run. The power
revision's databases in the checkout equal those of run G10 in the working
tree:

===================================================================  ================
File                                                                 sha256 (first 16)
===================================================================  ================
``build/power/cre/synth.v``                                          d11cb53ca84fef7c
``build/power/cre/4_route.def``                                      181f4e7e00dbe02a
``build/power/cre/5_recover.def``                                    820077d8714a19a4
``build/power/spare/power/10_spare.def``                             6c5e57aa747d7b4a
``build/power/spare/power/10_spare.v``                               32584d217e550081
``build/power/spare/power/10_spare.gds`` (digest)                    d6205512fbe556e0
===================================================================  ================

Not run in S37: the sign-off of release 1.4's eight configurations and of the
earlier releases (``make signoff RELEASE=1.4`` to ``1.0``). Their databases
are byte for byte those that S31 signed off.
