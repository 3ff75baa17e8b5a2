Power of the 1.05 GHz product and the split of the power goal
=============================================================

Run S31 signed off release 1.4's 1.05 GHz product (``cre_eco_metal``, the
layout of run W3) at 137.1 mW on the sustained workload at TT, with each SRAM
taken as 2.5 mW. The power revision's limits (``signoff/cre_power.limits.toml``)
hold ``power_mw`` to at most 125, so the revision must save at least 12.1 mW.
This record splits run S31's power by class, unit and threshold voltage,
measures how often each SRAM and each register group is used under the
workload, and divides the 12.1 mW between the means of the power revision
(*Computed-reference engine specification*). Its last section describes the
power estimate that the flow now has for a placed or routed database.

Every SRAM figure rests on the kit's abstract SRAM with a typical Liberty view
only, and is an estimate.

Breakdown of run S31
--------------------

``make power-breakdown`` reads the layout that S31's report names
(``build/metal/eco/11_metal.def``) in OpenROAD and writes two tables with
``scripts/power_tables.tcl``: the clock table, which traces ``clk`` and
``clk_reg`` from their ports through buffers, inverters and clock gates to
every sink, and the fanout table of every cell. ``scripts/power_breakdown.py``
joins them with the sign-off's per-instance power (``power/instances.tsv``)
and checks that the classes add up to the report's total and that its own
clock, sequential, combinational and macro groups match the report's, each
within 0.1 mW. It exits with 1 when a sum misses or a line of any table does
not parse. ``make power-breakdown-bad`` shows both failures on a small case of
``tests/cases/power``, once with its last line cut and once with one flop's
power raised. On S31 every group matched to the last digit printed::

    power breakdown: 193188 instances, 13898 clock cells and sinks, 87499 fanout rows
    power breakdown: clock group 7.004 mW, report 7.004 mW
    power breakdown: sequential group 17.565 mW, report 17.565 mW
    power breakdown: combinational group 13.900 mW, report 13.900 mW
    power breakdown: macro group 98.641 mW, report 98.641 mW
    power breakdown: PASS classes and groups within 0.1 mW of the report

The report's own figures are these. The 45.0 mW that the sign-off adds for the
SRAMs is in the total and in the macro group only:

==========================  ==========  ==================  ==========
Figure                      mW          Group               mW
==========================  ==========  ==================  ==========
internal                    74.3        clock               7.0
switching                   15.3        sequential          17.6
leakage                     2.5         combinational       13.9
SRAMs at 2.5 mW each        45.0        macro               98.6
total                       137.1       total               137.1
==========================  ==========  ==================  ==========

By class, the instances take 92.1 mW. A clock tree cell is a buffer or
inverter that the trace passes through, and a flop's class is the last clock
gate on its way from the port:

================================  =======  ========  =========  =======  ======
Class                             Cells    Internal  Switching  Leakage  Total
================================  =======  ========  =========  =======  ======
clock tree buffers, inverters     755      2.559     4.438      0.002    6.999
clock gates                       3        0.003     0.002      0.000    0.005
flops behind the Gram gate        3,338    5.277     1.198      0.012    6.487
flops behind the solver gate      3,686    2.047     0.084      0.018    2.149
flops behind the synthesis gate   3,578    4.736     0.416      0.010    5.161
ungated flops on ``clk``          2,333    3.308     0.330      0.006    3.644
flops on ``clk_reg``              187      0.123     0.000      0.001    0.124
SRAM macros                       18       51.013    0.307      2.320    53.641
combinational cells               72,524   5.281     8.515      0.102    13.899
spare cells                       840      0.000     0.000      0.001    0.001
fill, taps and decaps             105,926  0.000     0.000      0.000    0.000
================================  =======  ========  =========  =======  ======

Figures are in mW. The switching power of a net belongs to its driver, so the
clock tree's 4.4 mW of switching is mostly the leaf nets that reach the flops'
clock pins.

The three unit gates hold 10,602 flops, which is release 1.0's 10,567 and the
35 that release 1.1's functional ECO added to the synthesis unit. With the
ungated flops and those on ``clk_reg``, the layout has 13,122 flops, the
report's register count. The ``clk_reg`` flops run at half the core clock and
take 0.12 mW. The 60 spare flops are on no clock.

============  =====  ======  =========  =======  ===========  ======
Unit          Gram   Solver  Synthesis  Ungated  ``clk_reg``  Total
============  =====  ======  =========  =======  ===========  ======
``u_ingest``                            381                   381
``u_buffer``                            1,778                 1,778
``u_gram``    3,338                                           3,338
``u_solver``         3,686                                    3,686
``u_synth``                  3,578      1                     3,579
``u_status``                            170                   170
``u_regs``                                       187          187
top level                               3                     3
total         3,338  3,686   3,578      2,333    187          13,122
============  =====  ======  =========  =======  ===========  ======

Only flops and macros keep their unit's path in their names. Most
combinational cells have flat names (``_012345_``), and so do the repair and
hold buffers, so the script gives each such cell the unit of the nearest
register or macro that it feeds, and a cell that feeds none the unit of the
nearest one that feeds it. The clock tree stays out of the unit figures. The
SRAMs are in ``u_buffer``, whose logic alone takes 4.1 mW.

============  ======  =====================  ===============  ===========
Unit          Cells   Flops and logic (mW)   Of it, logic     Clock pins
============  ======  =====================  ===============  ===========
``u_gram``    25,301  15.23                  8.74             3.89
``u_synth``   17,797  7.61                   2.44             3.91
``u_buffer``  9,307   4.11 without SRAMs     1.42             2.18
``u_solver``  29,737  3.02                   0.88             1.94
``u_ingest``  1,734   1.14                   0.42             0.47
``u_status``  706     0.23                   0.00             0.22
``u_regs``    1,008   0.13                   0.00             0.12
============  ======  =====================  ===============  ===========

The last column is the internal power of the unit's flops with only their
clock pins switching. The sign-off's table does not split a flop's power by
pin, so it comes from the power estimate on the same database (last section),
whose flops sum to within 1.3% of the sign-off's. Every other pin keeps its
duty, which selects the clock pin's state-dependent energy. The flops' clock
pins take 12.7 mW in all, 9.3% of the total. A flop's clock pin costs about 1.2 fJ
a cycle, and its share of the leaf net's switching about 0.3 fJ more.

Combinational cells by threshold voltage and unit:

=============  ======  ========  =========  =======  ======
Cells          Count   Internal  Switching  Leakage  Total
=============  ======  ========  =========  =======  ======
LVT            67,270  4.905     7.243      0.058    12.205
SLVT           5,254   0.376     1.273      0.045    1.694
``u_gram``     21,963  3.334     5.376      0.029    8.739
``u_synth``    14,218  0.959     1.468      0.015    2.442
``u_buffer``   7,511   0.424     0.984      0.008    1.416
``u_solver``   26,051  0.299     0.530      0.046    0.875
``u_ingest``   1,353   0.263     0.153      0.001    0.418
=============  ======  ========  =========  =======  ======

Of the Gram unit's 8.7 mW, 1.2 mW is in its 1,503 SLVT cells. The flops are
12,814 LVT (17.01 mW, of which 15.03 internal) and 368 SLVT (0.55 mW), and
every clock tree cell is LVT. Within the combinational cells, the 8,469
``rebuffer`` cells of timing repair take 2.84 mW and the 5,481 hold buffers
0.73 mW.

SRAM clocks
-----------

The SRAM's Liberty puts 1.345 pJ on each rising and each falling edge of its
clock pin, with no condition on the chip enable ``ce_in``. At 1.0504 GHz that
is 2.83 mW a macro, and 18 x 2.83 mW = 51 mW of the macro group is clock-pin
energy that the macro takes whether or not it is accessed. Stopping an SRAM's
clock in the cycles without an access saves that share.

The share of cycles with an access was measured on metal revision 1's RTL
with the locked testbench's sustained workload (``+test=workload``, 24 tiles,
13,187 cycles). A small module, bound into every ``cre_sram_256x64`` of a copy
of the sources outside the project, counted the cycles with ``chip_enable``
high. Every one of the 18 macros was accessed in 4,096 cycles, 2,048 writes
and 2,048 reads, which is 31.1% of the run. In unbroken streaming each macro
is written in 256 and read in 256 of the 1,536 cycles that its slot's three
tile periods take, one third. With the gate's enable equal to the chip enable,
the SRAMs would save 50.9 mW x (1 - 0.311) = 35.1 mW on this workload.

Register groups
---------------

The same bound counters measured how often each register group loads, and how
often each unit gate is open (Gram 93.6%, solver 41.8%, synthesis 93.5% of
the 13,187 cycles). A fine-grain gate whose enable is its flops' load condition
clocks them only in the cycles in which they load, so it saves the part
``1 - load / open`` of their clock pins' power and of their share of the leaf
net's switching. The share of a leaf net is its driver's switching power
divided over its sinks. The gain below is that product.

==============================================  =====  =======  ==========  ======  =====
Group                                           Flops  Loads    Clock pins  Leaf    Gain
                                                       (share)  (mW)        (mW)    (mW)
==============================================  =====  =======  ==========  ======  =====
synthesis next-set select (``select_*``)        146    0.18%    0.168       0.048   0.215
held next weight sets, two lanes                292    0.18%    0.333       0.094   0.426
current weights, offset, thresholds             292    0.18%    0.333       0.093   0.425
solver register file, A and b (27 words)        864    0.84%    0.443       0.132   0.564
solver reciprocal roots (6 words)               186    0.18%    0.096       0.027   0.122
solver sums, weights, results and ridge         413    0.18%    0.211       0.061   0.271
Gram snapshot                                   1,020  6.4%     1.243       0.333   1.469
tile buffer slot fields                         639    0.06%    0.798       0.247   1.044
register port's shadow and active set           104    0        0.068       0.018   0.086
record FIFO storage                             512    0.09%    0.522       0.162   0.684
record's energy, count and peak latch           53     0.18%    0.062       0.020   0.081
**groups of the plan**                          4,521                               5.387
residual FIFO storage (32 entries)              864    2.9%     0.867       0.278   1.109
tile buffer write data (``access_data``)        420    31.1%    0.507       0.148   0.452
tile buffer read rows (``channel_row``)         420    31.1%    0.506       0.150   0.453
**all groups**                                  6,225                               7.401
==============================================  =====  =======  ==========  ======  =====

A word's share is its own, so the register file's 3,000 word writes over 27
words give 0.84% of the cycles for each word, with a gate for each word. The
snapshot holds 1,020 flops, not about 950, because the plain words keep all 30
bits, and it loads in 35 cycles a tile: the copy and the 34-cycle shift, which
must stay clocked. The solver's register file is 1,050 flops with the roots,
and 1,463 with the other holding registers of the solver, against the plan's
about 1,800. The residual FIFO and the tile buffer's channel registers are not
among the plan's groups, but each entry of the FIFO is written in one cycle
of 32 and each channel in a third of the cycles, so they give 2.0 mW more.

Two kinds of copy load in every cycle, so their gates would have no condition
to follow: the tile buffer's configuration delay (``config_pipe``, 104 flops)
and the synthesis unit's record fields (``record_number`` and the like, 161
flops), together 0.32 mW of clock-pin power. The clock gates themselves cost
power. The power revision's 247 gates take 0.15 mW in the estimate below,
about 0.6 uW each, so the groups give about 7.2 mW net.

Threshold voltage and size
--------------------------

The kit's TT tables were read for a few cells at an input slew of 20 ps and a
load of 2.88 fF, averaging each output pin's rise and fall energy over its
arcs and conditions, or each clock pin's over its conditions:

=================  ======  ======  =======  ================
Cell and pin       RVT     LVT     SLVT     RVT, SLVT to LVT
=================  ======  ======  =======  ================
``INVx1`` Y        0.0478  0.0521  0.0696   -8%, +34%
``NAND2x1`` Y      0.1085  0.1158  0.1414   -6%, +22%
``FAx1`` SN        0.1397  0.1483  0.1783   -6%, +20%
``AO21x1`` Y       0.1969  0.2081  0.2440   -5%, +17%
``SDFHx1`` CLK     0.2726  0.2829  0.3183   -4%, +13%
``SDFHx1`` QN      0.5588  0.5925  0.6868   -6%, +16%
=================  ======  ======  =======  ================

At 10 ps and 1.44 fF the spread is narrower (RVT 2 to 6% below LVT, SLVT 9 to
21% above). These cells thus give less than the 25 to 50% and 8 to 20% that
the plan took, and the figures below use the reading above. SLVT back to LVT
saves 15 to 25% of the 0.84 mW of SLVT internal power and most of its
0.058 mW of leakage, about 0.2 mW. LVT to RVT on the cells with slack,
taken as half of the LVT logic and flops, saves 3 to 8% of 2.5 mW of logic
and 2 to 6% of 7.5 mW of flop internal power, with a few hundredths of a
milliwatt of leakage, 0.2 to 0.7 mW. The tree stays LVT. Threshold voltage
thus gives about 0.4 to 0.9 mW.

Downsizing was not measured. The 25,314 combinational cells above the x1 drive
take 2.57 mW of internal power and drive 4.44 mW of switching. A step down
roughly halves a cell's internal energy (``NAND2x1`` 0.116 against
``NAND2xp5`` 0.059) and its input load. If a quarter of them can step down
that is about 0.5 mW, and 0.3 to 1.0 mW is the range used.

Split of the 12.1 mW
--------------------

====================================================  ============  ==========================
Mean                                                  Gain (mW)     From
====================================================  ============  ==========================
SRAM clock gating, enable equal to the chip enable    35.1          Liberty, measured accesses
fine-grain gating of the plan's groups, less gates    5.2           per-instance power, loads
gating of the residual FIFO and channel registers     2.0           per-instance power, loads
threshold voltage, SLVT to LVT and LVT to RVT         0.4 to 0.9    kit's tables, S31's cells
downsizing on paths with slack                        0.3 to 1.0    kit's tables, rough
====================================================  ============  ==========================

SRAM clock gating alone gives the 12.1 mW about three times over, so it takes
the whole goal and leaves about 23 mW to spare on the sign-off's measure.
Without it, every other mean together reaches 8 to 9 mW, 3 to 4 mW short of
the goal, and the plan's register groups alone give 5.2 mW. Because the SRAM
figure rests on the abstract model's clock energy, the register gating is
kept as the second mean, and threshold voltage and downsizing are taken only
where timing leaves room. With every mean, the revision is expected at about
93 mW.

Power estimate in the flow
--------------------------

``make power-estimate ESTIMATE_ODB=... ESTIMATE_DIR=...`` gives the power of
any layout database of the flow at TT, by the sign-off's groups, with the
SRAMs' 2.5 mW added, so that a change can be judged at placement or after the
tree without a sign-off run. The steps are these:

1. The router's shell reads the database (``scripts/power_netlist.tcl``),
   writes its netlist without fill, taps and decaps, and writes the clock and
   fanout tables.
2. ``scripts/liberty_models.py`` writes a zero-delay model of every cell that
   the netlist uses from the TT Liberty of the three threshold voltages. Flops
   update in the nonblocking region, so a flop on a deeper branch of the tree
   never takes a neighbour's new value. With the kit's own Verilog models, the
   register port's read checks failed on such races (8 errors).
3. The simulator runs the locked testbench's sustained workload on the netlist
   with the testbench's SRAM model (``tools/power_estimate.mk``) and writes a
   SAIF file of every net and cell pin under ``cre_tb.dut``. The estimate
   stops unless the run ends with ``BENCH PASS``. ``ESTIMATE_SRC`` names the
   folder with the testbench and its cases, metal revision 1's copy by
   default.
4. ``scripts/power_estimate.tcl`` reads the TT Liberty of RVT, LVT and SLVT
   and the SRAM's, the functional constraints at ``ESTIMATE_PERIOD`` (952 ps),
   extracted wires on a routed database or placement estimates on a placed one
   (``ESTIMATE_PARASITICS`` also takes a SPEF file), and the SAIF file. It
   stops if any pin on a net takes neither simulated activity nor its clock's.
   It writes the groups, the per-instance power and the flops' clock-pin power.
5. ``scripts/power_breakdown.py`` prints the breakdown above for the estimate,
   and with ``ESTIMATE_COMPARE`` set to a sign-off ``report.json`` it sets the
   groups against it.

On run W3's database (``build/metal/eco/11_metal.odb``) the estimate took 45 s
on 4 threads, 25 s of it the simulation, and came within 0.11 mW of S31:

===============  ========  ========  ==========  =====================
Figure (mW)      Estimate  S31       Difference  Estimate on S31's SPEF
===============  ========  ========  ==========  =====================
total            136.997   137.109   -0.112      136.460
internal         74.028    74.348    -0.320      74.012
switching        15.497    15.288    +0.209      14.977
leakage          2.471     2.473     -0.002      2.471
clock            7.194     7.004     +0.191      7.002
sequential       17.334    17.565    -0.231      17.232
combinational    14.134    13.900    +0.234      13.892
macro            98.335    98.641    -0.306      98.335
===============  ========  ========  ==========  =====================

The clock and combinational differences come from the wires. The estimate
extracts them with the platform's rules, and with the sign-off's TT SPEF read
instead (last column) the clock group matches to 2 uW and the combinational
group to 8 uW. The sequential and macro differences come from the activity.
The SRAM model drives its read data unknown after every idle or write cycle,
and the four-state simulation counts no transition through an unknown value,
so the read data nets take no switching power in the estimate against 0.31 mW
in S31. Flops without a reset also count no transition until their first
load. The estimate therefore reads 0.65 mW low on activity and 0.5 mW high on
the extracted wires.

The same target on release 1.0's layout stages in S31's build (``build/cre``,
release 1.0's function, with the project's own testbench and cases as
``ESTIMATE_SRC``) shows what each stage sees:

====================  ==============  ========  ============  =====
Database              Wires           Clocks    Total (mW)    Clock
====================  ==============  ========  ============  =====
``2_place.odb``       placement       ideal     131.0         2.0
``3_cts.odb``         placement       tree      136.1         7.1
``4_route.odb``       extracted       tree      136.8         7.2
====================  ==============  ========  ============  =====

Before the tree the clock group holds only the three gates and the ideal clock
nets, so a figure at placement reads about 5 mW low. From the tree on, the
estimate is within 1 mW of the routed figure.

On the power revision's recovered layout (``build/power/cre/5_recover.odb``,
before its spare set, with the power revision's copy of the testbench) the
estimate gives 94.6 mW: macro 63.3 mW (35.0 mW less than W3's estimate, as
the SRAM gating above predicts), sequential 11.7 mW and clock 5.2 mW (7.6 mW
less together, against the 7.4 mW of the register groups before the gates'
own power) and combinational 14.4 mW (0.2 mW more). That database is run G5's
below. The sign-off's power check alone on G4 with its spare set (run S32)
gave 94.3 mW.

Layout runs of the power revision
---------------------------------

The power revision was laid out afresh from its RTL ten times, each from the
stage that changed (``make power``, runs G1 to G10 in ``runs/README.rst``).
Slack is the flow's own at SS and 952 ps, spread is the flow's at SS after
routing, and the own check is ``make power-checks``' clock tree check at SS:

=====  ===================================================  ======  ======  ========  ============
Run    Change                                               Setup   Hold    Spread    Own check
=====  ===================================================  ======  ======  ========  ============
G1     SRAM gates taken off the tree and hung beside the     +48.6   +9.9    66.0 ps   374 / 65.5
       leaf's feed in place of the macro buffer
G2     the same, fed one level higher                        +33.6   +9.8    99.8 ps   not run
G3     the gates left on the tree as sinks, the macros       +47.5   +10.1   91.7 ps   not run
       hung on them after the tree
G4     each macro left behind its gate, both nodes of the    +26.3   +10.6   48.7 ps   348 / 52.0
       tree, the buffer behind the gate sized to the mean
G5     each gated word a register of its own                 +20.2   +10.4   40.8 ps   not run
G6     pins copied from the two-lane block's floorplan       +22.1   +9.6    51.5 ps   370 / 54.9
G7     fine-grain gates sized for their load                 +24.7   +10.1   56.5 ps   not run
G8     SRAM gates balanced again on the global routes        +38.2   +10.1   59.7 ps   356 / 60.2
G9     SRAM gates balanced on the extracted wires instead    +24.7   +10.1   55.4 ps   not run
G10    that balance against the derated mean                 +33.3   +10.1   49.9 ps   353 / 50.5
=====  ===================================================  ======  ======  ========  ============

The own check gives the insertion and the skew at SS in ps. Setup is before
the recovery stage, which takes it to +15.0 ps in every run.

G1 added each SRAM's gate as a stage below the tree, as design review finding
P3 warned: the macros became the tree's latest sinks (374 ps), and the own
check read 65.5 ps of skew. Feeding the gates a level higher (G2) loaded the
upper nets with long wires and made the tile buffer's own flops late (406 ps).
With the gates left on the tree as sinks (G3) the tree builder balanced the
gates' clock pins, not the macros behind them, which came 55 ps later. In G4
the macros stay behind their gates through the tree, and the tree builder
balances them, but puts a buffer behind each gate and clocks the macros about
25 ps ahead of the mean. A scan of buffer sizes for each macro (BUFx2 to
BUFx12) took the spread after the tree from 60 to 42 ps.

The first full sign-off of G4 (S33) failed two items. Its RTL check could not
read the RTL, because the reader left each array whose elements are written on
several gated clocks as an unmapped memory (``$mem_v2``), and its frozen check
found no start database, which had not been built in that working tree. G5
keeps each such word in a register of its own and drives the array from it.
Its sign-off (S34), with release 1.4's database in place, then passed every
item but the frozen pins: the pin placer follows the netlist, and 381 pins had
moved against release 1.4. From G6 on the floorplan copies the pins of the
two-lane block's own floorplan, which every release has kept.

With the new pins the insertion grew to 370 ps in the own check. The fine-grain
gates were all ICGx1, since the flow keeps the clock gates off its list of
cells to resize, and each drove up to 32 flops. G7 gives each the drive of a
leaf buffer for its load (ICGx1 up to 8 flops, x2 to 16, x3 to 24, x4 above),
which took the insertion after the tree from 350 to 330 ps on G6's placement.
After routing, though, the SRAMs came out 25 to 30 ps ahead of the flops'
mean, because the routed leaf nets of the flops were slower than the
placement's estimate, and with the buffers sized again on the global routes
(G8) the own check read 60.2 ps of skew. G9 sized them on the extracted wires
but measured each macro's derated late arrival against a mean without
derates, so the macros stayed early. G10 takes both from the same derated late
arrival. The macros then stand at 322.4 ps against the flops' mean of
323.8 ps, and the own check reads 352.9 ps of insertion and 50.5 ps of skew at
SS.

The own checks passed on G10 (``make power-checks``): scan shift through all
16 chains, insertion and skew within their limits at SS and FF (352.9 and
50.5 ps at SS, 202.2 and 28.7 ps at FF), SLVT at 0.99% of 91,426 cells, the
floorplan and pin sides, the spare check and the clock gate coverage. On G4
the spare check had failed: the spare stage legalized a spare flop 7.1 um
from its cluster's centre, against the check's limit of 6 um. Its views read
back within 4.8 ps of flat timing at both periods (``make handoff-power``).

The sign-off command passed on G10 (runs S35 and S36, from the working tree at
commit ``7d47984``):

==========================  ================  ================
Figure                      ``cre_power``     ``cre_power_base``
==========================  ================  ================
period                      0.952 ns          1.000 ns
verdict                     PASS, 29 passed   PASS, 28 passed
setup at SS, hold at FF     +20.0, +10.0 ps   +68.0, +10.0 ps
workload power at TT        94.3 mW           92.0 mW
clock, sequential           5.0, 11.7 mW
combinational, macro        14.2, 63.3 mW
static IR drop              0.54%             0.51%
==========================  ================  ================

The estimate of the flow gave 94.8 mW on the same database, 0.5 mW above the
sign-off's figure. The clock gate coverage check finds the 226 fine-grain
gates off in 93.8% of the workload's cycles, weighted by their flops (the
least, the residual FIFO's first entry, in 0.3%), the 18 SRAM gates in 68.9%,
and the three unit gates in 25.8%.

Breakdown before and after
--------------------------

``make power-breakdown`` on run S35's report and per-instance power, with the
tables of G10's final database, matched the report's four groups to the last
digit printed. Against run S31, by class (instances only, mW):

================================================  =======  =======  ========
Class                                             S31      S35      Change
================================================  =======  =======  ========
clock tree buffers and inverters                  6.999    4.862    -2.137
clock gates                                       0.005    0.180    +0.175
flops behind the tile buffer's new gates                   0.669
flops behind the Gram unit's gates                6.487    5.457    -1.030
flops behind the solver's gates                   2.149    1.421    -0.728
flops behind the synthesis unit's gates           5.161    2.584    -2.577
ungated flops on ``clk``                          3.644    1.457    -2.187
flops on ``clk_reg``                              0.124    0.124    0
SRAM macros, their own Liberty                    53.641   18.308   -35.333
combinational cells                               13.899   14.230   +0.331
SRAMs at 2.5 mW each                              45.000   45.000   0
total                                             137.109  94.293   -42.816
================================================  =======  =======  ========

The tile buffer's flops were ungated in S31, so their 0.669 mW of S35 moved
out of the ungated class. The flops and the tree together fell by 7.8 mW and
the SRAMs by 35.3 mW, against the split's 7.2 and 35.1 mW. The gates
themselves take 0.18 mW. Of the combinational cells, 14.12 mW are LVT and
0.11 mW SLVT (12.21 and 1.69 mW in S31), and the hold buffers take 1.00 mW
(0.73 mW in S31).

By unit, the clock tree left out and the tile buffer without its SRAMs (mW):

============  =====  =====
Unit          S31    S35
============  =====  =====
``u_gram``    15.23  14.33
``u_synth``   7.61   5.20
``u_buffer``  4.11   2.62
``u_solver``  3.02   2.25
``u_ingest``  1.14   1.19
``u_status``  0.23   0.22
``u_regs``    0.13   0.13
============  =====  =====

Not done or not checked
-----------------------

* The load shares come from bound counters in a copy of metal revision 1's
  RTL outside the project, on the one workload case. The counters are not in
  the project.
* The register gating gains assume a gate for each word or group with exactly
  the load condition, placed in the leaf buffer's place. Their timing, the
  tree's insertion and the proofs were not looked at here.
* Downsizing and a clock tree built for power were not estimated beyond the
  rough bound above.
* The threshold voltage reading covers six pins of five cells at two operating
  points, not the whole library.
* The estimate was not run with the hold-time or scan modes, and only at TT.
* Every SRAM power figure, in S31 and in the estimate, rests on the abstract
  SRAM model's typical Liberty.
