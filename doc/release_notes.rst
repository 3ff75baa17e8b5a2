Release notes
=============

The computed-reference engine (``cre_top``) is released as commits of this
repository. A release is signed off by ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of its commit, and later releases rebuild the databases
of earlier ones byte for byte, so that ``make signoff RELEASE=1.2``, ``1.1`` or
``1.0`` signs an earlier release off again. ``runs/README.rst`` lists every
run named here. The SRAMs have a typical timing view only, so figures on paths
through them are estimates.

Release 1.5
-----------

Release 1.5 adds a power revision of the two-lane block at 1.05 GHz
(``cre_power``), laid out afresh from RTL with metal revision 1's function,
release 1.4's outline, pins and pin order, and a goal of at most 125 mW of
workload power at 0.952 ns. The same database is timed at 1.000 ns as
``cre_power_base``. Releases 1.0 to 1.4 are unchanged and rebuild byte for
byte.

The breakdown of release 1.4's 1.05 GHz database (run S31, 137.1 mW) came first
(*Power of the 1.05 GHz product and the split of the power goal*, a run
record). It found that the SRAM model's Liberty charges each macro's clock
edges whether or not the macro is enabled, so the 18 SRAM clocks took 51 mW,
and that the logic took 38.5 mW, not the 92 mW that the plan had assumed. The
record split the 12.1 mW that the goal asks for between the means from that
breakdown: SRAM clock gating 35.1 mW, the register groups 7.2 mW, threshold
voltage 0.4 to 0.9 mW and downsizing 0.3 to 1.0 mW, each from the measured
load shares of the workload. ``make power-estimate`` gives the same groups for
any database of the flow and came within 0.11 mW of S31 on S31's database.

The RTL change (``eco/power/rtl.patch``, applied on metal revision 1's copy by
``make power-src``) adds 244 clock gates and nothing else: one on each SRAM's
clock, enabled by its chip enable, and 226 fine-grain gates of at most 32
flops each on 6,120 flops that hold their value for many cycles, each enabled
by exactly its flops' load condition (*Computed-reference engine
specification*, section *Power revision*). Each word behind a gate of its own
is a register of its own, because the sign-off's RTL reader leaves an array
written on several clocks as an unmapped memory. The layout (``make power``)
copies the pins of the two-lane block's floorplan, keeps each SRAM behind its
gate as a node of the tree with the buffer behind the gate sized to the mean
arrival, sizes each fine-grain gate for its load, swaps SLVT cells back to LVT
after routing where 15 ps of setup slack stays (``flow/recover.tcl``), and
adds the spare set of release 1.4's rules.

``make test-power`` runs every unit test, the locked testbench with both bench
patches and the four-state reset check on the power copy, and a clock gate test
that runs each changed unit beside metal revision 1's every cycle. ``make
test-power-bad`` shows that test failing on four broken gate enables.
``make power-rtl-equiv`` proves the power RTL equal to metal revision 1's
register by register with the gates as enables, with the SRAM wrappers' gates
proved apart by induction, and ``make power-equiv`` proves the synthesized and
final netlists equal to the power RTL. ``make power-checks`` runs the own
checks on the layout and the clock gate coverage, and ``make handoff-power``
writes and reads back the views at 952 and 1000 ps.

The layout took ten runs (G1 to G10, *Power of the 1.05 GHz product and the
split of the power goal*). An SRAM gate added as a stage below the tree made
the macros the tree's latest sinks, and the sign-off's RTL reader could not
read arrays written on several clocks, so the RTL keeps each such word in a
register of its own. The pin placer's result followed the netlist until the
floorplan copied the pins. On G10 the sign-off command gave ``SIGNOFF PASS
cre_power`` (run S35, 29 passed, from the working tree at commit
``7d47984``) with these figures, and ``SIGNOFF PASS cre_power_base`` on the
same database at 1.000 ns (run S36, 28 passed, +68.0 ps of setup and +10.0 ps
of hold, 92.0 mW):

==========================================  ===============  ==================
Figure                                      ``cre_power``    ``cre_eco_metal``
                                            (S35)            (S31)
==========================================  ===============  ==================
workload power at TT, SRAMs at 2.5 mW       94.3 mW          137.1 mW
internal, switching, leakage                33.0, 13.8, 2.4  74.3, 15.3, 2.5
clock, sequential, combinational, macro     5.0, 11.7,       7.0, 17.6,
                                            14.2, 63.3       13.9, 98.6
setup at SS, hold at FF, 0.952 ns           +20.0, +10.0 ps  +35.7, +10.0 ps
clock insertion and skew at SS              353, 50.5 ps     320, 36.4 ps
clock insertion and skew at FF              202, 28.7 ps     186, 22.8 ps
static IR drop                              0.54%            0.75%
SLVT share                                  0.99%            6.44%
placed cells, fill out                      91,426           87,244
==========================================  ===============  ==================

Against S31, the SRAMs' own power fell from 53.6 to 18.3 mW and the flops'
and clock tree's from 24.6 to 16.8 mW, as the split predicted (35.1 and
7.2 mW). The combinational cells take 0.3 mW more, in 4,182 more placed
cells. The clock gate coverage check finds the fine-grain gates
off in 93.8% of the workload's cycles, weighted by their flops, and the SRAM
gates in 68.9%.

Release 1.5 is commit ``0514230``. Run S37, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it (76 minutes, exit 0),
gave ``SIGNOFF PASS cre_power: 30 passed`` and ``SIGNOFF PASS cre_power_base:
29 passed`` under the release bars, passed the power revision's own checks,
the clock gate coverage, the read-back of its views and both steps of its
proof, and rebuilt the netlists, DEFs and GDS of releases 1.0 to 1.4 byte for
byte, and the power revision's of run G10 (``runs/release_1_5.rst``). Later
commits only record runs.

Open in release 1.5:

* The fine-grain gates keep their flops' load condition, so the proof shows
  that no gate stops a load but not that a gate is off whenever its flops
  hold. The gate of the residual FIFO's first entry is on in 99.7% of the
  workload's cycles, since that entry takes every beat that goes straight
  through.
* The SRAM gates are proved on the SRAM wrapper with the project's SRAM model,
  apart from the register-by-register proof, and the two are joined by
  argument. An idle SRAM's read data now holds, so the testbench no longer
  sees an unknown value there.
* The revision uses no RVT cells, no downsizing after routing and no operand
  isolation. The goal was met without them, and the breakdown bounds their
  gain at 0.4 to 0.9 and 0.3 to 1.0 mW.
* The clock tree of the power revision keeps 27 ps of insertion and 9.5 ps of
  skew to spare at SS, against 60 and 23.6 ps in release 1.4. Its gated
  branches are the latest sinks.
* The spare stage legalizes each cluster into the free sites of a layout that
  it did not plan, and on G4 it left a spare flop 7.1 um from its cluster's
  centre against the spare check's limit of 6 um. The check passed on G10,
  but the stage does not hold the limit itself.
* ``make signoff RELEASE=1.4`` to ``1.0`` were not run whole in release 1.5.
  S37 rebuilt their databases byte for byte.
* The power copy's make rules repeat those of metal revision 1's and the
  derivative's copies, and the recovery stage repeats the other stage scripts'
  loading of the database and constraints.

Release 1.4
-----------

Release 1.4 gives the 1.00 and 1.05 GHz products of the two-lane block the
function change of metal revision 1 (*Computed-reference engine interface*,
section *Metal revision 1*), made in the metal layers alone on spare-cell bases
of the two 1.1 revisions. A residual clipped at +1023 is flagged positive at
every threshold, and ``PARAMS[11:8]`` reads 1. The 1.10 GHz grade and the
one-lane derivative keep release 1.3's function and layouts.

The spare-cell bases (``eco/spare.tcl``, ``make spare``, runs C1 and C2) are
what a new tapeout of each 1.1 revision would carry: 60 clusters of 14 cells,
840 cells in all (0.97% of the 1.1 base revision's 86,392 instances, 98.0 um2),
laid by region cell count on grids of 17.0 to 19.8 um outside the macro field
(*Computed-reference engine specification*, section *Spare cells*). Their
inputs are tied low, their outputs are open, and nothing else moved.
``signoff/cre_spare.toml`` and ``cre_eco_spare.toml`` hold them to the 1.1
databases' logic, pins, pin order, outline, placement and clock tree with the
spares excepted, and ``make spare-check`` is the set's own check.

The metal-only fix (``eco/metal.tcl``, ``make metal``, runs W2 and W3) uses
eight spare cells of three clusters on each base: an OAI21 and a buffer in each
lane, an inverter more in lane 1, and three gates that widen the decode of
``ID``'s bit 8 to ``PARAMS``. It moves 27 pins, routes 22 nets again on M2 to
M7, and changes no cell. ``scripts/metal_patch.py`` finds the patch on each base
by query, with the slack of the joined nets read first (design review finding
M4), and both netlists were proved equal to metal revision 1's RTL. The fix
changes the masks of M2 to M7 and V1 to V6 only (``make metal-masks``). The
flow's worst setup slack did not change (+48.4 ps at 1000 ps, +32.1 ps at
952 ps), and the narrowest new path, from lane 0's sign through the new gate
into the flagged count, keeps +57.8 ps at 952 ps. ``runs/spare_metal.rst``
has the figures.

The sign-off command's frozen check holds the V1 vias of each net in its M1
item, so each new via at a rewired pin, and each via that the router placed
again on a rerouted net's pin, counts there. ``signoff/cre_metal.toml`` and
``cre_eco_metal.toml`` list those nets (21 and 22) under ``except`` with the
reason: the metal-only rule lets vias from V1 up change, no M1 wire of theirs
changed, and the mask comparison shows the M1 mask unchanged. Until run S28
the item stood in ``signoff/pending`` as a tool row.

The testbench of metal revision 1 adds the run ``test=metal``, shown failing
on release 1.1's RTL (``make test-metal``). The sign-off command takes at most
12 runs a design file, so the numerics run carries the rounding case.

Run S27, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ``a9b78a5``, gave ``SIGNOFF PASS`` for ``cre_peak``, ``cre_eco_peak``,
``cre_fast``, ``cre_one_lane``, ``cre_spare`` and ``cre_eco_spare`` (30 passed
each) under the release bars, and rebuilt every database of releases 1.0 to 1.3
byte for byte. It failed ``cre_metal`` and ``cre_eco_metal``, because ``make
all`` did not yet build metal revision 1's patched copy and synthesis, which
their design files name. Commit ``170f167`` adds them to ``make all``, and run
S28 signed both configurations off again in S27's checkout under the release
bars: every item but the frozen M1 item passed (``runs/release_1_4.rst``).

Release 1.4 is commit ``abdb128``, which lists the frozen exceptions of both
metal fixes. Run S31, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of it (239 minutes, exit 0), gave ``SIGNOFF PASS`` on all eight
configurations, ``cre_peak``, ``cre_eco_peak``, ``cre_fast``,
``cre_one_lane``, ``cre_spare``, ``cre_eco_spare``, ``cre_metal`` and
``cre_eco_metal`` (30 passed each), under the release bars. Every own check
and all 14 equivalence proofs passed, and it rebuilt every database of
releases 1.0 to 1.4 byte for byte (``runs/release_1_4.rst``).

Open in release 1.4:

* ``make signoff RELEASE=1.3``, ``1.2``, ``1.1`` and ``1.0`` were not run
  whole in release 1.4. The hashes show their databases unchanged.
* The spare and metal-fix scripts repeat the other ECO scripts' loading of the
  database and their timing at both corners, which stay as they are so that
  earlier releases rebuild byte for byte.
* No fix has used a spare flop, so joining one to a clock leaf and a chain
  (finding M1) is untested.
* At the read data bit that ``PARAMS[8]`` joins, hold slack fell by 2.5 ps
  (to +23.9 ps at FF), since the new decode is faster than the one it
  replaces. The plan expected hold to improve on every changed path.

Release 1.3
-----------

Release 1.3 is commit ``d850c3a``, signed off in run S18
(``runs/release_1_3.rst``). It adds the 1.10 GHz grade of the two-lane block,
with ``clk`` at 909 ps and ``clk_reg`` at 1,818 ps, and closes the one-lane
derivative's view read-back.

The 1.10 GHz grade is release 1.1's ECO revision carried on by a second timing
ECO round on its routed database. That database stays as it is and is still
signed off as the 1.05 GHz product. The round (``eco/round2.tcl``, ``make
fast``) swaps thresholds and sizes along the paths that miss at 909 ps and adds
hold buffers, with the function, macros, pins, clock tree and outline frozen.
``signoff/cre_fast.toml`` signs the fast revision off with its own locked
limits and a ``[frozen]`` table against the 1.1 ECO revision, and ``make
fast-checks``, ``fast-equiv`` and ``fast-kept`` are its own checks and proofs.
One round closed it (run F1, ``runs/fast_round2.rst``). The 31 ends that
missed by up to 10.9 ps at SS, in the residual lanes, the Gram products and the
solver, all met with 211 cells touched. With release 1.0's round 1 that makes
272 cells, 0.31% of the 1.1 base revision's 86,392 instances. The testbench is
the same as release 1.1's.

The derivative's view read-back, open in release 1.2, is closed by a timing ECO
round of two resizes on its routed layout (``eco/readback.tcl``, run R3,
``runs/one_lane_readback.rst``). Both misses lay at a gate whose two inputs
share a net, which the timer that writes the views times as switching together
and the read-back's static timing tool does not. Stronger drivers on those two
nets bring every item within the tolerance. ``make signoff RELEASE=1.2`` still
signs off the derivative's routed layout of release 1.2.

Run S18, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
``d850c3a``, gave ``SIGNOFF PASS`` for ``cre_peak``, ``cre_eco_peak``,
``cre_fast`` and ``cre_one_lane`` (30 passed each) under the release bars. The
own checks passed on the four layouts. For the 1.10 GHz grade these are scan
shift, clock insertion and skew, SLVT share, floorplan and pin sides, the
touched count (272 timing cells, 0.31%), the read-back of its views and its
port groups at 909 ps. For the derivative they include the read-back of its
views at both periods. Every ECO netlist and the derivative's read-back round
were proved equal to their RTL, and the fast revision's netlist to the 1.1 ECO
revision's. S18 rebuilt the netlists, DEFs and GDS of releases 1.0, 1.1 and 1.2
byte for byte as S13 did. The commits that follow ``d850c3a`` in release 1.3
only record the run.

The fast revision's figures below are run S18 on the layout of run F1, which
S18 rebuilt byte for byte, with the own checks of that layout (``make
fast-checks``). Run S15 gave the same figures. The touched count covers timing
rounds 1 and 2 (``make fast-touched``).

==================================  ====================  ================
Target                              Limit                 1.3 fast, 1.10
==================================  ====================  ================
setup slack, SS 0.63 V 100 C        >= 0                  +13.7 ps
hold slack, worst corner (FF)       >= 0                  +9.9 ps
clock insertion, SS / FF            <= 380 ps             320 / 186 ps
clock skew, all sinks, SS / FF      <= 60 ps              36.5 / 22.8 ps
port budgets                        40%, 45%, 55%         table below
static IR drop (SRAM at 2.5 mW)     <= 3%                 0.77%
SLVT share of cells                 <= 35%                6.72%
instances touched, functional ECO   <= 3%                 as 1.1 ECO
instances touched, timing ECO       <= 3%                 272 (0.31%)
utilization at RTL freeze           62%                   62.0%
die area (outline goal)             39,070 to 39,085 um2  39,077.8 um2
outline (die)                       3:2, east-west        242.0 x 161.5
signal layers                       M1 to M7              M2 to M7
throughput, pixels per lane cycle   >= 1.0                1.0
tile latency, cycles                <= 512                246
instances (placed, with fill out)   about 84,000          86,419
router DRC, sign-off DRC and LVS    clean                 clean
sign-off verdict                    SIGNOFF PASS          PASS, release
==================================  ====================  ================

The worst slack of each port group at SS, in ps, is flat timing of the fast
revision's hand-off netlist and extraction at 909 ps (``make fast-grade``, run
F1). Its timing views read back within 6 ps of it at SS, TT and FF (``make
handoff-check-fast``).

==========================  ===================
Port group                  1.3 fast setup/hold
==========================  ===================
``px_*`` inputs             +24.8 / +56.5
``px_ready``                +129.8 / +164.9
``res_*``, ``rec_*`` out    +142.3 / +97.6
``res_tready``, ``rec_..``  +37.6 / +54.3
``s_axi_*`` inputs          +535.7 / +35.7
``s_axi_*`` outputs         +742.1 / +107.3
``rst_n``                   +125.7 / +78.8
==========================  ===================

With release 1.3's steps, continuous integration passed on commit ``4e02696``
in 35 minutes (2,117 s) beside the first release 1.3 run S17, and on the
release commit ``d850c3a`` in 30 minutes (1,817 s) beside the release run S18.
In both cases those runs were in synthesis, layout and their first sign-off at
the time. It was not timed on an idle machine.

Open at release 1.3:

* The derivative's view read-back passes with 1.5 ps to spare at SS on the
  register port's inputs (-4.5 ps against 6 ps). The rest is the same tied
  pair of inputs, which the two timers time differently. The netlist holds
  10,307 gates with two inputs on one net, and the differences of 2 to 3 ps
  on other groups were not traced to stages (``runs/one_lane_readback.rst``).
  Release 1.2's layout keeps its miss (``make signoff RELEASE=1.2`` reports
  it open).
* The 1.10 GHz grade's worst setup end has 13.7 ps at sign-off and 8.6 ps by
  the flow, and 326 ends have less than 30 ps by the flow
  (``runs/fast_round2.rst``). The pixel inputs keep 24.8 ps at SS.
* The timing round body (``eco/timing_round.tcl``) repeats release 1.0's
  round 1 script and the timing and snapshot steps of release 1.1's
  functional ECO script. Those stay as they are so that releases 1.0 and 1.1
  rebuild byte for byte. The duplicates tool lists both pairs, and the
  six-line start (database, views, constraints) that ``eco/paths.tcl`` shares
  with all three.
* The mutant draws with ``--seed 2`` and ``--seed 3`` on the derivative left
  release 1.0's four survivors of those seeds and one new control survivor,
  the clear of the solver's inner loop counter at a snapshot's first word.
  The test plan argues that it changes no output. Neither the equivalence
  checker (no answer after 1,217 s) nor a PDR proof on the solver alone (no
  answer after 2,400 s) decided it, and that proof's bad case has not yet
  been seen to fail in full (``make one-lane-solver-proof``).
* The read side's credit limit one FIFO entry higher was argued to change no
  output. A side-by-side run (``make one-lane-credit-check``) refutes that.
  Under one pattern of ``res_tready`` holds the mutant writes a tile's record
  one cycle early. That is within the interface, which fixes no cycle, so the
  testbench does not catch it.

Release 1.2
-----------

Release 1.2 is commit ``d0373e6``, signed off in run S13
(``runs/release_1_2.rst``). It adds the one-lane derivative, ``cre_top`` at
``LANES = 1`` with revision 1.1's function. The derivative is implemented from
its own synthesis with its own outline, floorplan and layout, and closed at
0.952 ns (``clk``) and 1.904 ns (``clk_reg``) from its first layout, so that
one database serves both speed grades. Its sources are revision 1.1's copy
with the patches of ``one_lane/`` applied (``make one-lane-src``), and its
layout runs the project's stage scripts with its own settings and floorplan
(``flow/one_lane/``). ``signoff/cre_one_lane.toml`` signs it off with its own
locked limits. Release 1.0's and 1.1's RTL, scripts and databases are
unchanged. The derivative's locked limits hold its outline as a die-area goal
(36,004 to 36,019 um2), and the floorplan check holds it too.

.. image:: images/layout_one_lane_routed.png
   :width: 320

The picture is the derivative's routed layout of run N2 (``make
one-lane-pictures``). ``doc/images/layout_one_lane.png`` shows its unit regions
in the colours of the README picture, and
``doc/images/layout_one_lane_congestion.png`` its congestion map
(``runs/one_lane_layout.rst``).

Run S13, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
``d0373e6``, gave ``SIGNOFF PASS`` for ``cre_peak`` (30 passed),
``cre_eco_peak`` (30 passed) and ``cre_one_lane`` (29 passed) under the
release bars. Every own check passed on the three layouts but the read-back of
the derivative's views, which stood open under its pending row. S13 rebuilt
release 1.0's and 1.1's netlists, DEFs and GDS byte for byte as the release
1.1 sources do. The derivative passes its tests at one lane, its timing at
1.000 ns and the equivalence of its routed netlist to its RTL. The functional
ECO writes the gates it removed, ``make peak`` fails when a 1.1
configuration's list differs, and the kept-logic proof's bad case is refuted
(runs P4 and P5). The commits that follow ``d0373e6`` in release 1.2 only
record runs and answer findings in the documents.

Every figure of the derivative below comes from S13 and the own checks on the
same layout, which S13 rebuilt byte for byte as the derivative's first routed
layout, run N2. The trial run S11 gave the same figures. The derivative's
workload draws 125.1 mW at TT.

=================================  ====================  =================
Target                             Limit                 one lane, 1.05
=================================  ====================  =================
setup slack, SS 0.63 V 100 C       >= 0                  +38.5 ps
hold slack, worst corner (FF)      >= 0                  +9.8 ps
setup SS / hold FF at 1.000 ns     >= 0                  +66.9 / +9.8 ps
clock insertion, SS / FF           <= 380 ps             304 / 180 ps
clock skew, all sinks, SS / FF     <= 60 ps              35.6 / 28.8 ps
static IR drop (SRAM at 2.5 mW)    <= 3%                 0.76%
SLVT share of cells                <= 35%                5.43%
utilization at the outline         62%                   62.0%
outline (die)                      3:2, east-west        232.4 x 155.0
signal layers                      M1 to M7              M2 to M7
throughput, pixels per lane cycle  >= 1.0                1.0
tile latency, cycles               <= 1,024              246
synthesized cells (plan 50,000)    <= 128,000            59,493
instances (placed, fill out)       about 64,000          70,710
router DRC, sign-off DRC and LVS   clean                 clean
sign-off verdict                   SIGNOFF PASS          PASS, release
=================================  ====================  =================

The 1.000 ns row is ``make one-lane-grade``, which times the same database
flat with the 1.00 GHz grade's constraints at SS and FF and fails on any
negative slack. The worst slack of each port group at SS, in ps, is flat
timing of the derivative's hand-off netlist and extraction at 952 ps (``make
one-lane-handoff-check``):

==========================  ===================
Port group                  one lane setup/hold
==========================  ===================
``px_*`` inputs             +62.4 / +44.2
``px_ready``                +153.4 / +158.3
``res_*``, ``rec_*`` out    +166.9 / +99.1
``res_tready``, ``rec_..``  +45.3 / +66.0
``s_axi_*`` inputs          +496.2 / +36.0
``s_axi_*`` outputs         +771.6 / +108.7
``rst_n``                   +161.2 / +61.5
==========================  ===================

In release 1.2 the read-back of the derivative's timing views against that
flat timing was open. The views gave 9.1 ps (SS) and 6.3 ps (TT) less setup
slack at ``res_tready`` and ``rec_tready``, and 6.1 ps less at the register
port's inputs at SS, against a tolerance of 6 ps. Probes R1 and R2 traced both
to one gate each whose two inputs share a net. The layout tool's timer, which
writes the views, gives those gates 8.9 and 6.0 ps more delay than the
read-back's static timing tool does (``runs/one_lane_readback.rst``). Release
1.3's read-back round closes it (section *Release 1.3*).

With release 1.2's steps, continuous integration passed from a clean checkout
of commit ``7feed94`` with an empty home folder in 25 minutes (1,511 s) on the
15-core machine with nothing else running. On commit ``00cc46b``, beside two
sign-off runs, it took 53 minutes.

Open at release 1.2:

* ``LANES = 1`` runs in the derivative's copy of the testbench only.
* The derivative repeats release 1.0's floorplan script with its own regions
  and register pins (``flow/one_lane/floorplan.tcl``), and 60 lines of its
  settings (``flow/one_lane/settings.tcl``), because release 1.0's scripts
  stay as they are. The duplicates tool lists both pairs.

Release 1.1
-----------

Release 1.1 is commit ``83e9c2b``, signed off in run S8
(``runs/release_1_1.rst``). It adds the tile's peak absolute residual to record
beat 0, bits ``[50:40]``, as a functional ECO on the routed databases of
release 1.0. The RTL, model and testbench change is a set of patches in
``eco/peak/`` that ``make`` applies to a copy, and ``eco/peak.tcl`` adds the
new logic to the base and to the timing ECO revision without moving any of
their cells (``runs/eco_peak.rst``). ``signoff/cre_peak.toml`` (1.00 GHz) and
``signoff/cre_eco_peak.toml`` (1.05 GHz) sign the two revisions off with the
same locked limits and a ``[frozen]`` table against their 1.0 databases. The
gates that each ECO takes out are listed by name in that table's ``except``
list, which ``make peak-except`` writes from the ECO's own list
(``removed.txt`` beside its database). ``make peak`` fails when the two
differ.

Run S8, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
``83e9c2b``, gave ``SIGNOFF PASS cre_peak: 30 passed`` and ``SIGNOFF PASS
cre_eco_peak: 30 passed`` under the release bars. The patched design passes
its tests and the sign-off on both revisions. Both ECO netlists were proved
equal to the patched RTL and, with the peak bits cut off, to the 1.0 netlists
that they started from. The own checks passed on both 1.1 layouts (scan shift
through all 16 chains with every flop held to the order table, clock insertion
and skew, SLVT share, floorplan and pin sides), and the read-back of both 1.1
revisions' timing views passed (run H2). Later commits of release 1.1 only
record the run. ``make signoff RELEASE=1.1`` signs off release 1.1.

The figures below are S8's (1.1 base at 1.00 GHz, 1.1 ECO revision at
1.05 GHz) and those of the own checks on the same layouts, unless the row
names another run. The trial runs S6 and S7 and the release 1.2 run S13, which
rebuilt the same layouts, gave the same figures.

==================================  ====================  ===============  ===============
Target                              Limit                 1.1 base, 1.00   1.1 ECO, 1.05
==================================  ====================  ===============  ===============
setup slack, SS 0.63 V 100 C        >= 0                  +61.9 ps         +35.6 ps
hold slack, worst corner (FF)       >= 0                  +9.9 ps          +9.9 ps
clock insertion, SS / FF            <= 380 ps             320 / 186 ps     320 / 186 ps
clock skew, all sinks, SS / FF      <= 60 ps              36.4 / 22.8 ps   36.4 / 22.8 ps
port budgets                        40%, 45%, 55%         table below      table below
static IR drop (SRAM at 2.5 mW)     <= 3%                 0.73%            0.75%
SLVT share of cells                 <= 35%                6.50%            6.51%
instances touched, functional ECO   <= 3%                 807 (0.94%)      772 (0.90%)
instances touched, timing ECO       <= 3%                                  61 (0.07%), S5
utilization at RTL freeze           62%                   62.0%            62.0%
die area (outline goal)             39,070 to 39,085 um2  39,077.8 um2     39,077.8 um2
outline (die)                       3:2, east-west        242.0 x 161.5    same
signal layers                       M1 to M7              M2 to M7         M2 to M7
throughput, pixels per lane cycle   >= 1.0                1.0              1.0
tile latency, cycles                <= 512                246              246
instances (placed, with fill out)   about 84,000          86,392           86,404
router DRC, sign-off DRC and LVS    clean                 clean            clean
sign-off verdict                    SIGNOFF PASS          PASS, release    PASS, release
==================================  ====================  ===============  ===============

Clock insertion and skew are the project's own clock tree check on the
extracted layout, over every register and macro clock pin. The port budgets
are set in the constraints as external delays (60% of the period on the pixel
inputs, 55% on the stream outputs, 45% of the ``clk_reg`` period on the
register port), so a slack of zero or more meets each budget. The table below
gives the worst slack of each port group at SS in ps, setup and hold, from
flat timing of each 1.1 revision's hand-off netlist and extraction in run H2
(``make handoff-check-peak``). H2 also read every timing view back within 6 ps
of that flat timing at SS, TT and FF.

==========================  ===================  ===================
Port group                  1.1 base setup/hold  1.1 ECO setup/hold
==========================  ===================  ===================
``px_*`` inputs             +59.4 / +54.6        +40.2 / +54.6
``px_ready``                +167.9 / +166.8      +148.7 / +166.7
``res_*``, ``rec_*`` out    +186.0 / +99.2       +163.5 / +99.4
``res_tready``, ``rec_..``  +76.5 / +51.1        +55.1 / +52.5
``s_axi_*`` inputs          +635.8 / +35.7       +583.0 / +35.7
``s_axi_*`` outputs         +842.2 / +107.3      +789.4 / +107.3
``rst_n``                   +160.3 / +76.8       +141.0 / +76.9
==========================  ===================  ===================

The throughput and latency were measured by the RTL workload
(``test=workload``) of the patched design in ``make test-peak`` and in the
sign-off's bench check, and by the sign-off's gate-level runs of the same
workload on each 1.1 revision's routed netlist, at 1.000 ns for the base and
0.952 ns for the ECO revision. In runs S6 to S8 every gate-level workload run,
from three random starts and from all ones, printed ``FIGURE
pixels_per_lane_cycle 1.0000`` and ``FIGURE tile_latency_cycles 246``. The
testbench counts cycles, so the figures do not depend on the clock. The
patched netlist has 71,780 cells and 13,122 flops at ``LANES = 2``.

Open at release 1.1:

* On the patched design the three mutant draws of release 1.0's sign-off left
  the same five survivors (section *Release 1.0*), all outside the change.
* A hand-written mutant that drops the valid qualifier of the running peak
  survives the testbench. The test plan argues that it changes no output. No
  proof was run.
* The kept-logic proof can't show a difference in the peak bits themselves.
  With bit 40 left in, it ends undecided after about 10 minutes, because the
  bit first differs when a tile's record is written, more than a tile period
  after reset. Its bad case (``make peak-kept-bad``) is therefore a kept gate
  changed in front of an output, which it refutes in under two minutes.
* The functional ECO adds its 35 flops to one chain, which is then 895 flops
  long against 860 for the others, so scan shift takes 4% longer.
* The duplicates tool shows the functional ECO script repeating parts of the
  timing round and of the route stage's repair (snapshot, clock check, timing
  at both corners). Those are release 1.0 scripts and were left as they are.

Release 1.0
-----------

Release 1.0 is commit ``54ecd2e``, signed off in run S5
(``runs/release_1_0.rst``). It is the two-lane block in two revisions: the
base revision at 1.00 GHz and the timing ECO revision at 1.05 GHz, which
timing round 1 makes on the routed base with 61 instances touched (0.07%). A
chip built for the 1.00 GHz grade takes the base revision, and one built for
the 1.05 GHz grade the ECO revision (``doc/integration.rst``). Its RTL is
frozen at commit ``1530091`` with the outline in the specification.

Run S5, ``make signoff RELEASE=1.0 SIGNOFF_FLAGS=--release`` from a clean
checkout of ``54ecd2e`` (at that commit plain ``make signoff``), gave
``SIGNOFF PASS cre: 29 passed`` for the base revision and ``SIGNOFF PASS
cre_eco: 30 passed`` for the ECO revision, both under the release bars and
with the outline goal, and every own check passed. The figures stay in
``runs/release_1_0.rst`` and ``runs/README.rst``. Release 1.0's netlist has
71,418 cells and 13,087 flops. ``doc/images/layout_base_routed.png`` and
``doc/images/layout_eco_routed.png`` show both revisions of S5's layout
routed. The README picture is the same base layout drawn without its routing.

The review findings of release 1.0 are closed. The scan check holds every
flop's position, the read side's unit test has clip-edge vectors, the
floorplan record explains the solver cells in the read channels
(``runs/floorplan_channels.rst``), and the timing scripts read the cell
libraries through one procedure.

Open at release 1.0:

* The testbench does not cover counter wrap or resets shorter than the
  minimum (the test plan lists them).
* Five mutants survive release 1.0's sign-off draws (one of the usual draw,
  two each with ``--seed 2`` and ``--seed 3``), and the test plan argues why
  no input changes an output for four of them. The fifth, the solver clock
  gate's reset term, is caught by the testbench's random power-up runs in
  ``make test`` but not by the sign-off's mutant runs, which start every
  register at one.
