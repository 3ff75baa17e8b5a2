Release sign-off
================

Run S3 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``1f03f21``, with the
lock folder beside it, on the machine's 15 cores. It rebuilt synthesis, the layout to GDS (run L13), the
hand-off views and the ECO round (run E2), ran the sign-off command on both revisions and the project's own
checks on both layouts, and ended with exit 0 after 59 minutes. The record check read N/A because this run wrote
``signoff.csv``. Excerpts of its output:

Base revision, 1.000 GHz::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  bench        13 of 13 items passed, 73 s
    PASS  macros       7 of 7 items passed, 74 s
    PASS  crossings    2 of 2 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 273 s
    PASS  electrical   13 of 13 items passed, 274 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 376 s
    PASS  gatesim      18 of 18 items passed, 464 s
    PASS  routing      5 of 5 items passed, 624 s
    PASS  drc          3 of 3 items passed, 692 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  constrained  19 of 19 items passed, 755 s
    PASS  clocks       16 of 16 items passed, 755 s
    PASS  sdc          21 of 21 items passed, 756 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  rtl          7 of 7 items passed, 922 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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

ECO revision, 1.05 GHz::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  macros       7 of 7 items passed, 126 s
    PASS  bench        13 of 13 items passed, 141 s
    PASS  crossings    2 of 2 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  electrical   13 of 13 items passed, 330 s
    PASS  slack        36 of 36 items passed, 338 s
    PASS  corners      11 of 11 items passed, 341 s
    PASS  frozen       5 of 5 items passed, 421 s
    PASS  lvs          7 of 7 items passed, 522 s
    PASS  gatesim      18 of 18 items passed, 531 s
    PASS  routing      5 of 5 items passed, 671 s
    PASS  power        4 of 4 items passed, 784 s
    PASS  exceptions   3 of 3 items passed, 791 s
    PASS  clocks       16 of 16 items passed, 792 s
    PASS  constrained  19 of 19 items passed, 792 s
    PASS  sdc          21 of 21 items passed, 792 s
    PASS  drc          3 of 3 items passed, 799 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  rtl          7 of 7 items passed, 1074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
