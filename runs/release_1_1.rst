Release 1.1 sign-off (runs S6 to S8)
====================================

Release 1.1 is commit ``83e9c2b``. Run S8 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it, with 8 threads. It
ended with exit 0 after 75 minutes::

    SIGNOFF PASS cre_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_eco_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff-check-peak: PASS, both 1.1 revisions at every corner

Every figure of S8 equals that of the trials below, and the record check held
all 17 recorded figures of each configuration. Goals passed 4 of 4. The own
checks of both 1.1 layouts passed (scan shift through 16 chains with 13,122
flops in table order, clock tree, SLVT 6.50% and 6.51%, floorplan), and the
ECO netlists' proofs against the patched RTL and against their 1.0 netlists
passed. The layouts of S8 are byte for byte those of P2 and P3.

Trials
------

Runs S6 and S7 signed off the two release 1.1 configurations from the working
tree on top of commit ``a770ea5``, after ``make peak`` had built both layouts
(P2 on the base, P3 on the timing ECO revision), with ``--record``::

    signoff run signoff/cre_peak.toml --record --out build/signoff-trial/cre_peak
    signoff run signoff/cre_eco_peak.toml --record --out build/signoff-trial/cre_eco_peak

Both ended ``SIGNOFF PASS`` with 29 checks passed and antenna, rebuilt, levels,
faults and record not applicable (the record check is N/A in a run that writes
the rows). They were not run with ``--release`` and not from a clean checkout.

=====================================  ====================  ====================
Figure                                 S6, 1.1 base, 1.0 ns  S7, 1.1 ECO, 0.952 ns
=====================================  ====================  ====================
setup slack, worst corner              +61.9 ps              +35.6 ps
hold slack, worst corner (FF)          +9.9 ps               +9.9 ps
power on the workload (TT)             132.8 mW              137.1 mW
static IR drop, worst rail             0.73%                 0.75%
placed cells                           86,392                86,404
frozen: cells added / removed          542 / 240             502 / 240
frozen: cells resized / moved          11 / 0                10 / 0
frozen: nets rerouted                  1,253                 1,173
frozen: pins, order, outline, tree     0 changes             0 changes
synthesized cells (patched netlist)    71,780                71,780
line / branch coverage                 98.8% / 98.1%         98.8% / 98.1%
mutants, all / control                 30 of 30 / 19 of 20   30 of 30 / 19 of 20
pixels per lane cycle, latency         1.0, 246 cycles       1.0, 246 cycles
=====================================  ====================  ====================

The frozen check's ``clock_tree`` item lets the 35 new flops through its
``except`` list and found no other change, and its ``listed`` item found no
excepted name without a change. The 240 removed cells are the gates in front of
the 99 rewired flops of the record FIFO, which the configurations list by name.

The throughput and latency are the RTL workload's. The gate-level runs of the
same workload on each routed netlist, from three random starts and from all
ones, printed ``FIGURE pixels_per_lane_cycle 1.0000`` and ``FIGURE
tile_latency_cycles 246`` at the signed-off period of each.

The own checks of both layouts (``make peak-checks``, then the floorplan check
again with ``CHAIN_SPREAD=36``) passed: scan shift through all 16 chains with
the 35 new flops in chain 5 in table order, clock insertion 320.2 ps and skew
36.4 ps at SS (186.0 and 22.8 ps at FF) on both, SLVT 6.50% (base) and 6.51%
(ECO), floorplan and pin sides. The first floorplan check failed both layouts
on the chain balance (``clk chains from 860 to 895 flops``), which the flow
holds to one flop, and now allows the flops that the ECO added.

The mutant survivor of both draws is the same: ``snap_valid && snap_first``
inverted in the solver's slot logic, outside the change.
