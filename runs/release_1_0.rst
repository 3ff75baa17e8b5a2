Release 1.0 sign-off
====================

Run S5 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``54ecd2e``, the release 1.0
commit, with the lock folder beside it and an empty home folder, on the machine's 15 cores. ``--release`` applies
the sign-off's release bars, under which no item may be open. The run rebuilt synthesis and its equivalence proof,
the base layout to GDS, the ECO round and its equivalence proof, the hand-off views of both revisions and the
pictures, ran the sign-off command on both revisions with the project's own checks after each, and then the
read-back of both revisions' timing views. It ended with exit 0 after 64 minutes. The synthesized netlist, the
DEF of both revisions, the three pictures and the read-back tables were byte for byte those of runs S4 and H1.

Base revision, 1.000 GHz
------------------------

Sign-off, every check::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        14 of 14 items passed, 105 s
    PASS  macros       7 of 7 items passed, 127 s
    PASS  crossings    2 of 2 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 346 s
    PASS  corners      11 of 11 items passed, 351 s
    PASS  slack        36 of 36 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 434 s
    PASS  gatesim      20 of 20 items passed, 646 s
    PASS  routing      5 of 5 items passed, 717 s
    PASS  power        4 of 4 items passed, 768 s
    PASS  drc          3 of 3 items passed, 876 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  constrained  19 of 19 items passed, 975 s
    PASS  clocks       16 of 16 items passed, 975 s
    PASS  sdc          21 of 21 items passed, 976 s
    PASS  rtl          7 of 7 items passed, 1090 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the base layout::

    PASS vt share: SLVT 6.51% of 86090 logic cells, limit 35%
    PASS outline: die 242.028 x 161.460 um, ratio 1.4990, planned 1.5 east-west
    PASS utilization: synthesized cells and macros 62.0% of the core, target 62%
    PASS placed: 0 instances unplaced
    PASS macro count: 18 fakeram_256x64, 18 planned
    PASS macro orientation and order: slot s in pair s, bank 0 MY, bank 1 R0, word w in row w
    PASS macro field: field x 62.21 to 204.96, flush with the south core edge, centre east of the core centre
    PASS channels: widths 14.06, 14.06, 14.06 um, planned 14.04
    PASS keep-outs: 0 cells within 1.08 um of a macro
    PASS pin sides: 0 pins off their side or layer
    PASS routing layers: signals M2 to M7, 0 signal nets on M8 M9
    PASS region density: every region against 70%
    PASS scan enable tree: 415 nets, widest fanout 40, limit 40
    PASS scan flops: 13087 scan flops, 0 plain flops left
    PASS scan chains: 16 chains, clk 860 to 860 flops, clk_reg [187]
    PASS clock tree: insertion, skew and clock slew within limits in every mode and corner, report in build/cre/checks/clock_tree.txt
    PASS scan shift: 16 chains, 13087 flops, every bit shifted through
    checks: PASS

ECO revision, 1.05 GHz
----------------------

Sign-off, every check, with the same limits and the [frozen] table against the base::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  macros       7 of 7 items passed, 89 s
    PASS  bench        14 of 14 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 259 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  corners      11 of 11 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  frozen       5 of 5 items passed, 340 s
    PASS  gatesim      20 of 20 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  power        4 of 4 items passed, 597 s
    PASS  routing      5 of 5 items passed, 608 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  exceptions   3 of 3 items passed, 728 s
    PASS  constrained  19 of 19 items passed, 728 s
    PASS  clocks       16 of 16 items passed, 729 s
    PASS  sdc          21 of 21 items passed, 729 s
    PASS  drc          3 of 3 items passed, 741 s
    PASS  rtl          7 of 7 items passed, 1051 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO layout::

    PASS vt share: SLVT 6.51% of 86142 logic cells, limit 35%
    PASS outline: die 242.028 x 161.460 um, ratio 1.4990, planned 1.5 east-west
    PASS utilization: synthesized cells and macros 62.0% of the core, target 62%
    PASS placed: 0 instances unplaced
    PASS macro count: 18 fakeram_256x64, 18 planned
    PASS macro orientation and order: slot s in pair s, bank 0 MY, bank 1 R0, word w in row w
    PASS macro field: field x 62.21 to 204.96, flush with the south core edge, centre east of the core centre
    PASS channels: widths 14.06, 14.06, 14.06 um, planned 14.04
    PASS keep-outs: 0 cells within 1.08 um of a macro
    PASS pin sides: 0 pins off their side or layer
    PASS routing layers: signals M2 to M7, 0 signal nets on M8 M9
    PASS region density: every region against 70%
    PASS scan enable tree: 415 nets, widest fanout 40, limit 40
    PASS scan flops: 13087 scan flops, 0 plain flops left
    PASS scan chains: 16 chains, clk 860 to 860 flops, clk_reg [187]
    PASS clock tree: insertion, skew and clock slew within limits in every mode and corner, report in build/cre/eco/checks/clock_tree.txt
    PASS scan shift: 16 chains, 13087 flops, every bit shifted through
    checks: PASS

Hand-off views
--------------

The read-back of every timing view against flat timing at SS, TT and FF, with the same table as run H1::

    handoff check: base: PASS, every group within 6 ps at ss tt ff
    handoff check: eco: PASS, every group within 6 ps at ss tt ff
    handoff-check: PASS, both revisions at every corner

Figures
-------

=============================================  ===============  ===============
Figure                                         Base             ECO
=============================================  ===============  ===============
setup slack, worst mode and corner (SS)        +63.1 ps         +35.9 ps
hold slack, worst mode and corner (FF)         +9.9 ps          +9.9 ps
clock insertion SS / FF (own check)            320.2 / 186.0    320.2 / 186.0
clock skew SS / FF (own check)                 36.4 / 23.0      36.4 / 23.0
static IR drop                                 0.73%            0.75%
SLVT share of logic cells                      6.51%            6.51%
placed logic cells                             86,090           86,142
die area                                       39,077.8 um2     39,077.8 um2
power, workload activity, TT                   132.7 mW         137.0 mW
coverage, lines / branches                     98.4% / 97.2%    98.4% / 97.2%
mutants, all / control logic                   30/30, 19/20     30/30, 19/20
workload on the routed netlist                 1.0, 246         1.0, 246
=============================================  ===============  ===============

The last row is ``FIGURE pixels_per_lane_cycle`` and ``FIGURE tile_latency_cycles`` of the sign-off's gate-level
workload runs on each routed netlist (three random starts and all ones, at 1.000 ns and 0.952 ns), which all eight
printed ``1.0000`` and ``246``.

Not checked by this run: LVS beyond metal to the cells' pins (ASAP7 has no LVS deck), antennas (no rules in the
kit), the SRAMs' own timing, power and layout (typical-only abstract, empty GDS cell), ``LANES = 1`` at the top
level, and ``make test``, which CI runs (it passed on the same commit in 13 minutes).
