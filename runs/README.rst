Layout runs
===========

Every layout run of the engine is listed here, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) at the
implementation period of 952 ps, from the flow's own timing: ideal clocks up to placement, the built tree after
it, placement estimates up to the tree and global-route estimates or extracted wires after it. Hold is the worst of
both corners. Overflow is the global router's count of tracks short at the end of the stage. Utilization counts
cells, taps and macros over the core. The macros have a typical view only, so every figure that runs through them
is an estimate.

All runs below read a netlist synthesized from the RTL of the working tree at that time with the project's own
synthesis script (``make synth``) into the layout build folder, not a released netlist.

=====  ========================  ==========  ========  ======  ==========  ========  =====  =====  ==================  =======  =======
Run    Netlist                   Stage       WNS (ps)  TNS     Hold (ps)   Overflow  DRC    Util.  Outline (um)        Runtime  Threads
=====  ========================  ==========  ========  ======  ==========  ========  =====  =====  ==================  =======  =======
L1     75,902 cells, 13,282 fl.  placement   +39.6     0       not timed   0                65.9%  243.972 x 162.540   22 s     8
L2     75,686 cells, 13,262 fl.  placement   +46.3     0       not timed   0                66.9%  243.864 x 162.540   37 s     8
L3     as L2                     clock tree  +25.2     0       +10.0       0                68.3%  243.864 x 162.540   53 s     8
L4     as L2                     routing     +28.8 g   0       +8.7 g      0         34     68.8%  243.864 x 162.540   47 s     8
L5     as L2                     routing     -39.0 g   -41.5   +8.0 g      0         0      68.3%  243.864 x 162.540   173 s    8
L6     as L2                     routing     +31.0     0       +5.4        0         0      68.2%  243.864 x 162.540   147 s    8
L7     as L2                     routing     +45.2     0       +5.4        0         0      68.3%  243.864 x 162.540   128 s    4
L8     75,580 cells, 13,087 fl.  routing     +29.9     0       +7.4        0         0      68.6%  243.540 x 162.270   112 s    8
L9     as L8                     routing     +27.8     0       +7.8        0         0      68.3%  243.540 x 162.270   121 s    8
L10    71,418 cells, 13,087 fl.  routing     +15.0     0       +8.8        0         0      68.2%  242.028 x 161.460   112 s    8
L11    as L10                    routing     +30.9     0       +9.4        0         0      68.3%  242.028 x 161.460   73 s     8
L12    as L10                    routing     +26.9     0       +1.0        0         0      68.3%  242.028 x 161.460   128 s    8
E1     as L10, base as L12       ECO 1       +32.3     0       +10.2       not read  0      68.4%  242.028 x 161.460   26 s     4
L13    as L10, tree as L12       routing     +26.9     0       +10.2       0         0      68.4%  242.028 x 161.460   62 s     8
L14    as L10, tree as L12       routing     +26.9     0       +9.4        0         0      68.3%  242.028 x 161.460   50 s     8
E2     as L10, base as L13       ECO 1       +32.3     0       +10.2       not read  0      68.4%  242.028 x 161.460   18 s     4
P1     72,707 cells, 13,109 fl.  peak ECO    -358.6    -3874   +10.2       not read  0      68.7%  242.028 x 161.460   60 s     8
P2     71,780 cells, 13,122 fl.  peak ECO    +0.5      0       +10.2       not read  0      68.7%  242.028 x 161.460   60 s     7
P3     as P2, base as E2         peak ECO    +32.1     0       +10.2       not read  0      68.7%  242.028 x 161.460   60 s     7
P4     as P2                     peak ECO    +0.5      0       +10.2       not read  0      68.7%  242.028 x 161.460   45 s     4
P5     as P3                     peak ECO    +32.1     0       +10.2       not read  0      68.7%  242.028 x 161.460   45 s     4
N1     59,493 cells, 11,230 fl.  placement   +55.0     0       not timed   0                66.0%  232.362 x 154.980   73 s     8
N2     as N1                     routing     +33.6     0       +9.8        0         0      67.6%  232.362 x 154.980   251 s    8
F1     as P2, base as P3         ECO 2       +8.6 f    0       +10.2       not read  0      68.5%  242.028 x 161.460   19 s     8
R3     as N1, base as N2         read-back   +33.6     0       +9.8        not read  0      67.6%  232.362 x 154.980   34 s     8
C1     as P2, base as P4         spares      +48.5 k   0       +10.2       not read  0      69.0%  242.028 x 161.460   18 s     4
C2     as P2, base as P5         spares      +32.1     0       +10.2       not read  0      69.0%  242.028 x 161.460   19 s     4
W1     metal rev. 1, base C1     metal fix   +15.0 k   0       +10.2       not read  0      69.0%  242.028 x 161.460   17 s     4
W2     metal rev. 1, base C1     metal fix   +48.4 k   0       +10.2       not read  0      69.0%  242.028 x 161.460   24 s     4
W3     metal rev. 1, base C2     metal fix   +32.1     0       +10.2       not read  0      69.0%  242.028 x 161.460   22 s     4
G1     power rev., 72,268 cells  routing     +48.6     0       +9.9        0         0      67.2%  242.028 x 161.460   107 s    8
G2     as G1                     routing     +33.6     0       +9.8        0         0      67.2%  242.028 x 161.460   110 s    8
G3     as G1                     routing     +47.5     0       +10.1       0         0      67.2%  242.028 x 161.460   115 s    8
G4     as G1                     routing     +26.3     0       +10.6       0         0      67.2%  242.028 x 161.460   134 s    8
G5     power rev., 72,268 cells  routing     +20.2     0       +10.4       0         0      67.3%  242.028 x 161.460   112 s    8
G6     as G5                     routing     +22.1     0       +9.6        0         0      67.2%  242.028 x 161.460   128 s    8
G7     as G5                     routing     +24.7     0       +10.1       0         0      67.2%  242.028 x 161.460   115 s    8
G8     as G5                     routing     +38.2     0       +10.1       0         0      67.2%  242.028 x 161.460   105 s    8
G9     as G5, tree as G8         routing     +24.7     0       +10.1       0         0      67.2%  242.028 x 161.460   58 s     8
G10    as G5                     routing     +33.3     0       +10.1       0         0      67.2%  242.028 x 161.460   104 s    8
=====  ========================  ==========  ========  ======  ==========  ========  =====  =====  ==================  =======  =======

The G runs are the power revision of release 1.5, laid out afresh from its own RTL (``make power``). Their slack is
the routed stage's, before the recovery stage takes it to +15.0 ps, their utilization is the placement's, and
their runtime leaves out the recovery and spare stages (12 to 37 s together). ``power.rst`` has what each changed.

A ``g`` marks slack on global-route estimates, where the extraction was not yet read back. An ``f`` marks slack
at the 1.10 GHz grade's period of 909 ps, and a ``k`` at the base revision's period of 1000 ps. DRC is the router's
count of faults left. Runtime is the sum of the stages that the run redid. The outline of L5 and later is that of
L2, though the macro field inside it moved.

Run L7 is the whole flow from the floorplan with the tree builder's defaults and no CTS_ARGS. Its tree reached
325.3 ps of insertion and 51.1 ps of spread at SS (191.5 and 31.6 ps at FF) on the extracted wires, with 89,350
cells, 10.0% of them SLVT, and 5,905 hold buffers. A run with a 40 ps bound on skew in CTS_ARGS gave the same
figures to the digit. The router left no fault, and a fresh check of its database found none either.

Run L8 is the flow with the denser power grid, on a netlist synthesized later from the working tree. Its tree
reached 322.4 ps of insertion and 50.9 ps of spread at SS (187.8 and 28.0 ps at FF) on the extracted wires, with
89,867 cells, 8.1% of them SLVT, and 6,113 hold buffers. Again the router left no fault and a fresh check found
none. The early sign-off check (constraints and taps) was run once on the placement of L7 in a private copy of
the project: taps, exceptions and constrained endpoints passed, and the constraint check failed only on the
clock target, which the design settings give as 0.952 ns while the functional mode runs at 1.000 ns.

Run L10 is the committed flow from a clean build, on the outline that is frozen from its netlist. Run L11 built
the tree and routed again from the placement of L10 with a BUFx12 at each macro's clock pin. Run L12 is the whole
flow from the floorplan with that buffer and the kept scan enable tree. On L12 the clock tree check gave 36.5 ps
of skew and 320.2 ps of insertion at SS (23.1 and 186.0 ps at FF), the floorplan, SLVT share and scan shift checks
passed, the router left no fault, and M6 over the macro field was used on 830 of its 1,873 free tracks (44.3%) in
global routing.

Runs L13 and L14 routed again from the tree of L12 with a hold repair on the extracted wires after the detailed
route. L13 is the flow as it now stands. Its repair also pads ends that already meet the margin, so it added 315
buffers and resized 60 cells. L14 limited the repair to the ends that miss the margin (2 buffers) with an option that
OpenROAD does not have, and is kept for comparison only. On both, the sign-off's slack check passed in every mode and
at every corner, run alone from a private copy of the project.

Records of the runs that decided something:

* ``layout_regions.rst``: unit regions reach the logic between registers (L1 to L2).
* ``layout_clock_tree.rst``: the first clock tree with the macros on the register tree (L3).
* ``layout_macro_spacing.rst``: gaps between the macros clear the router's faults (L4 to L5).
* ``layout_macro_clocks.rst``: a buffer for each macro's clock brings the tree within its limits (L5 to L6).
* ``layout_scan_chains.rst``: the chains and their inversion, for the shift test (L6, L8).
* ``layout_power_grid.rst``: denser straps for the static drop (L7 to L8).
* ``layout_port_buffers.rst``: a buffer on every port for the sign-off's electrical check (L8 to L9).
* ``layout_skew.rst``: a stronger buffer at each macro's clock pin takes the macros off the end of the tree
  (L10 to L12).
* ``layout_scan_enable.rst``: the scan enable tree is kept through the later repairs (L10 to L12).
* ``layout_post_route_hold.rst``: a hold repair after the detailed route closes the last hold miss of the
  sign-off (L12 to L13).
* ``eco_peak.rst``: the functional ECO of release 1.1 on both revisions, and why the running peak is registered
  (P1 to P3), then its list of removed gates for the sign-off configurations and the kept-logic proof's bad case
  (P4 and P5).
* ``floorplan_channels.rst``: the solver cells in the read channels' upper halves, with their congestion and the
  read path's slack, cost nothing, so the floorplan stays (L13).
* ``one_lane_layout.rst``: the one-lane derivative's first synthesis, its outline, the two floorplan trials at
  placement and the first routed layout, which is kept (N1 to N2).
* ``one_lane_readback.rst``: why the derivative's timing views read up to 9 ps less setup slack than the
  read-back's flat timing on two port groups (probes R1 and R2 on the layout of S13), and the read-back round
  that closes it (R3).
* ``fast_round2.rst``: the ends that miss at 909 ps grouped by unit and cause, and round 2 of the 1.10 GHz grade,
  which closes them (F1).
* ``power.rst``: release 1.4's power by class, unit and threshold voltage, the split of the power goal between
  the means, the power estimate of the flow, and the power revision's layout runs (G1 to G10).
* ``solver_ridge.rst``: the model's ridge test, which bounds the pivot error and sets the range of ridges free of
  singular tiles at ``2^0`` to ``2^10``, and measures the distance of nearly collinear tiles from a
  double-precision solve (Q1, and its bad case Q2). These are runs of the model, not of the layout.

The whole flow from the netlist to the GDS (``make gds``) takes about two and a half minutes with 8 threads.

On run L9 the sign-off's slack, electrical, clock, placement, grid, macro and routing checks passed, each run
alone from a private copy of the project (see ``layout_port_buffers.rst``).

Not run on any of these layouts: a whole sign-off run (and with it DRC, LVS and the checks of the bench), the
sign-off's static IR drop with the workload's activity, and the equivalence check of a placed or routed netlist.
The shift simulation of the chains ran on L10 and L12 only, and M6 use over the macro field was counted on L12
only. ASAP7 has no antenna rules, so no antenna repair runs.

Hand-off runs
-------------

Run H1 wrote the hand-off views of both revisions from the layouts of L13 and E2, as rebuilt from the flow of
commit ``33033fd``, and read each timing view back against flat timing at SS, TT and FF. Every port group agreed
within 6 ps, and within 1.2 ps but for the register port's input setup (4.7 ps at SS). ``handoff.rst`` has the
figures.

Run H2 wrote the views of both 1.1 revisions from the layouts of P2 and P3 (``make handoff-peak``) and read them
back (``make handoff-check-peak``): every port group agreed with flat timing within 6 ps at SS, TT and FF. The
largest difference, 4.1 ps, is the hold of ``rec_tready`` into ``u_synth.u_record_fifo.out_data[50]``, a path
through the new logic.

Sign-off runs
-------------

Whole runs of the sign-off command, each with the project's own checks after
it. S2 and S3 are ``make signoff`` from a clean checkout of the commit named.

=====  ===========  ===========  ===============================  ==========  =========  ==========
Run    Commit       Layout       Verdict                          Setup (ps)  Hold (ps)  Own checks
=====  ===========  ===========  ===============================  ==========  =========  ==========
S1     working      L9           FAIL: structure, record          +55.2       +5.8       not run
S2     ``fc3cdaf``  L12          base FAIL: hold at FF            +63.9       -0.1       pass
S2     ``fc3cdaf``  E1 on L12    ECO PASS at 952 ps               +35.9       +9.9       pass
S3     ``1f03f21``  L13          base PASS                        +63.1       +9.9       pass
S3     ``1f03f21``  E2 on L13    ECO PASS at 952 ps               +35.9       +9.9       pass
S4     ``499b948``  L13          base PASS, outline goal          +63.1       +9.9       scan FAIL
S4     ``499b948``  E2 on L13    ECO PASS at 952 ps               +35.9       +9.9       scan FAIL
S5     ``54ecd2e``  L13          base PASS, release bars          +63.1       +9.9       pass
S5     ``54ecd2e``  E2 on L13    ECO PASS at 952 ps, release      +35.9       +9.9       pass
S6     working      P2 on L13    1.1 base PASS, record            +61.9       +9.9       pass
S7     working      P3 on E2     1.1 ECO PASS at 952 ps, record   +35.6       +9.9       pass
S8     ``83e9c2b``  P2 on L13    1.1 base PASS, release bars      +61.9       +9.9       pass
S8     ``83e9c2b``  P3 on E2     1.1 ECO PASS at 952 ps, release  +35.6       +9.9       pass
S9     working      N2           one lane PARTIAL, 19 of 19 run   +38.5       +9.8       pass
S10    working      N2           one lane FAIL: power, ir         +38.5       +9.8       pass
S11    working      N2           one lane PASS, record            +38.5       +9.8       pass
S12    ``7813608``  as S13       lost: machine replaced           not read    not read   not read
S13    ``d0373e6``  P2 on L13    1.1 base PASS, release bars      +61.9       +9.9       pass
S13    ``d0373e6``  P3 on E2     1.1 ECO PASS at 952 ps, release  +35.6       +9.9       pass
S13    ``d0373e6``  N2           one lane PASS, release bars      +38.5       +9.8       pass, OPEN
S14    ``b535a93``  F1 on P3     fast FAIL: record, release bars  +13.7       +9.9       not run
S15    ``b535a93``  F1 on P3     fast PASS at 909 ps, record      +13.7       +9.9       pass
S16    ``eb93cbc``  R3 on N2     one lane PASS, release bars      +38.5       +9.8       pass
S17    ``4e02696``  P2 on L13    1.1 base PASS, release bars      +61.9       +9.9       pass
S17    ``4e02696``  P3 on E2     1.1 ECO PASS at 952 ps, release  +35.6       +9.9       FAIL
S18    ``d850c3a``  P2 on L13    1.1 base PASS, release bars      +61.9       +9.9       pass
S18    ``d850c3a``  P3 on E2     1.1 ECO PASS at 952 ps, release  +35.6       +9.9       pass
S18    ``d850c3a``  F1 on P3     fast PASS at 909 ps, release     +13.7       +9.9       pass
S18    ``d850c3a``  R3 on N2     one lane PASS, release bars      +38.5       +9.8       pass
S19    working      C1 on P2     spare PARTIAL, 7 checks run      +62.7       +9.9       not run
S20    working      W2 on C1     metal fix FAIL: frozen M1 only   not run     not run    not run
S21    working      C1 on P2     spare FAIL: record               +62.7       +9.9       FAIL
S22    working      C1 on P2     spare PASS, record               +62.7       +9.9       pass
S23    working      C2 on P3     spare ECO PASS at 952, record    +35.6       +9.9       pass
S24    working      W2 on C1     lost: out of memory              not read    not read   not read
S25    working      W3 on C2     metal ECO OPEN at 952, record    +35.7       +10.0      pass
S26    working      W2 on C1     metal OPEN, record               +62.0       +9.9       pass
S27    ``a9b78a5``  P2 on L13    1.1 base PASS, release bars      +61.9       +9.9       pass
S27    ``a9b78a5``  P3 on E2     1.1 ECO PASS at 952 ps, release  +35.6       +9.9       pass
S27    ``a9b78a5``  F1 on P3     fast PASS at 909 ps, release     +13.7       +9.9       pass
S27    ``a9b78a5``  R3 on N2     one lane PASS, release bars      +38.5       +9.8       pass
S27    ``a9b78a5``  C1 on P2     spare PASS, release bars         +62.7       +9.9       pass
S27    ``a9b78a5``  C2 on P3     spare ECO PASS at 952, release   +35.6       +9.9       pass
S27    ``a9b78a5``  W2 on C1     metal FAIL: no patched copy      not read    not read   pass
S27    ``a9b78a5``  W3 on C2     metal ECO FAIL: no patched copy  not read    not read   pass
S28    ``a9b78a5``  W2 on C1     metal FAIL: frozen M1, release   +62.0       +9.9       as S27
S28    ``a9b78a5``  W3 on C2     metal ECO FAIL: frozen M1, rel.  +35.7       +10.0      as S27
S29    ``abdb128``  W2 on C1     metal PASS, release bars         +62.0       +9.9       as S27
S30    ``abdb128``  W3 on C2     metal ECO PASS at 952, release   +35.7       +10.0      as S27
S31    ``abdb128``  P2 on L13    1.1 base PASS, release bars      +61.9       +9.9       pass
S31    ``abdb128``  P3 on E2     1.1 ECO PASS at 952 ps, release  +35.6       +9.9       pass
S31    ``abdb128``  F1 on P3     fast PASS at 909 ps, release     +13.7       +9.9       pass
S31    ``abdb128``  R3 on N2     one lane PASS, release bars      +38.5       +9.8       pass
S31    ``abdb128``  C1 on P2     spare PASS, release bars         +62.7       +9.9       pass
S31    ``abdb128``  C2 on P3     spare ECO PASS at 952, release   +35.6       +9.9       pass
S31    ``abdb128``  W2 on C1     metal PASS, release bars         +62.0       +9.9       pass
S31    ``abdb128``  W3 on C2     metal ECO PASS at 952, release   +35.7       +10.0      pass
S32    working      G4           power PARTIAL, power alone       not read    not read   not run
S33    working      G4           power FAIL: rtl, frozen          +10.9       +10.3      FAIL
S34    working      G5           power FAIL: frozen pins          +20.5       +10.3      pass
S35    ``7d47984``  G10          power PASS at 952 ps, record     +20.0       +10.0      pass
S36    ``7d47984``  G10          power base PASS, record          +68.0       +10.0      as S35
S37    ``0514230``  G10          power PASS at 952 ps, release    +20.0       +10.0      pass
S37    ``0514230``  G10          power base PASS, release bars    +68.0       +10.0      as S37
=====  ===========  ===========  ===============================  ==========  =========  ==========

S1 is described in ``signoff_first.rst``, the hold miss of S2 in
``layout_post_route_hold.rst``, and S3 in ``signoff_release.rst``.

S4 is ``make signoff`` from a clean checkout of commit ``499b948``, the first with the outline goal in the limits,
the four-state scan shift check and the hand-off views of both revisions. It rebuilt the same netlist and layouts
as S3 (L13 and E2) and ended after 85 minutes. Both sign-offs passed with goals 4 of 4 and record 17 of 17
(``SIGNOFF PASS cre: 29 passed``, ``SIGNOFF PASS cre_eco: 30 passed``), and the read-back of both revisions'
timing views passed. The own checks passed but for scan shift, which failed on both layouts with
``the simulator exited with 2``: the simulator runs in the check's build folder, and the relative path of its file
list (``build/cre/checks/scan/sources.f``) did not resolve there. Commit ``19131a2`` hands it whole paths, after
which the check passed on both layouts with the same relative folders. The record check was N/A in S2 and S3, which
wrote ``signoff.csv`` with ``--record``.

S5 is the release 1.0 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``54ecd2e``: both revisions passed under the release bars, every own check passed on both layouts and the
read-back of both revisions' views passed, in 64 minutes. ``release_1_0.rst`` lists every check.

S6 and S7 are trial runs of the two release 1.1 configurations (``signoff/cre_peak.toml`` and
``signoff/cre_eco_peak.toml``) from the working tree on top of commit ``a770ea5``, with the testbench folded to
twelve runs, each with ``--record`` (``SIGNOFF PASS cre_peak: 29 passed``, ``SIGNOFF PASS cre_eco_peak: 29
passed``; record N/A, since they wrote the rows). They took about 30 and 17 minutes. The own checks of both 1.1
layouts (``make peak-checks``) passed, the floorplan check with the chain spread that the ECO allows.
``release_1_1.rst`` has the figures.

S8 is the release 1.1 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``83e9c2b`` (75 minutes, 8 threads): it rebuilt release 1.0's layouts and both 1.1 layouts byte for byte as in P2
and P3, both 1.1 configurations passed under the release bars with record and goals, and the own checks of both
1.1 layouts, the four equivalence proofs of the ECO netlists and the read-back of both 1.1 revisions' views
passed. A first attempt on the same commit stopped when the disk filled, before any verdict.

S9 to S11 are trial runs of the derivative's configuration (``signoff/cre_one_lane.toml``) on its first
routed layout, from the working tree on top of commits ``1bb5897`` (S9) and ``00cc46b`` (S10, S11). S9 ran the
layout, logic and timing checks alone, before the testbench ran at one lane, and passed every one
(``runs/one_lane_layout.rst``). S10 was the first whole run, with ``--record``: its power check failed because
the design file still gave the workload the two-lane base's clock of 1 ns while the derivative is signed off at
0.952 ns, so the static drop had no power to work from (``fail period/clk: the workload ... runs clk at 1 ns,
and the mode func signs it off at 0.952 ns``). With the design file's clocks at 0.952 and 1.904 ns, S11 passed
every check (``SIGNOFF PASS cre_one_lane: 28 passed``; record N/A, since it wrote the rows), with 125.1 mW on
the workload at TT and 0.76% of static drop. Its mutant draw caught 30 of 30 and 19 of 20 control mutants; the
survivor is release 1.0's ``snap_valid && snap_first``, answered in the test plan. S10 and S11 took about 22 and
31 minutes, the second beside a CI run.

S12 was the first release 1.2 run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``7813608``. Its machine was replaced while it ran: only ``SIGNOFF PASS cre_peak: 30 passed`` had been read from
its log, and its other verdicts and its folder were lost.

S13 is the release 1.2 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``d0373e6`` with 8 threads (110 minutes). It rebuilt release 1.0's and 1.1's netlists, DEFs and GDS byte for byte
as commit ``85a3d45`` (release 1.1 with its records) does, and the derivative's layout byte for byte as N2. All three configurations passed
under the release bars (``SIGNOFF PASS cre_peak: 30 passed``, ``SIGNOFF PASS cre_eco_peak: 30 passed``,
``SIGNOFF PASS cre_one_lane: 29 passed``), and every own check passed on the three layouts but the read-back of
the derivative's views, which stands open under its pending row (``OPEN one_lane_handoff_check``).
``release_1_2.rst`` has the figures and hashes.

S14 and S15 are the first runs of the 1.10 GHz grade's configuration (``signoff/cre_fast.toml``) on the layout of
F1, built by ``make fast`` in the working tree at commit ``b535a93``. S14, with ``--release``, passed every check
but the record, since ``signoff.csv`` had no row for the configuration yet (``SIGNOFF FAIL cre_fast: 29 passed;
failed: record``). S15, with ``--record``, wrote the row and passed (``SIGNOFF PASS cre_fast: 29 passed``), with
setup +13.7 ps at SS and hold +9.9 ps at FF at 909 ps. The own checks of the grade (``make fast-checks``) then
passed, and both proofs of its netlist (``make fast-equiv fast-kept``). ``fast_round2.rst`` has the figures.

S16 is the derivative's configuration on the layout of its read-back round R3, from the working tree at commit
``eb93cbc`` with ``--release`` (``SIGNOFF PASS cre_one_lane: 30 passed``; the frozen check against release 1.2's
layout is the 30th). Its figures lie within the record's 2% of S11's, and the own checks of that layout passed,
the read-back of its views included (``make one-lane-checks``).

S17 was the first release 1.3 run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``4e02696``. Both 1.1 configurations passed under the release bars, and the own checks passed on the 1.1 base
revision. On the ECO revision they failed: a make rule that commit ``8ec19bb`` had added for the functional ECO's
DEF let the checks, which read that DEF with the ECO's own scan tables, change the ECO's stamp, so the ECO ran
again on its own output tables and stopped (``ODB-0440 Attempt to connect iterm u_synth.record_peak[9]$_DFFE_PP_/SI
to a null net``). The run was stopped there. Commit ``d850c3a`` takes the rule out.

S18 is the release 1.3 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``d850c3a`` with 8 threads (130 minutes, exit 0). It rebuilt the netlists, DEFs and GDS of releases 1.0, 1.1 and
1.2 byte for byte as S13 did, and the layouts of F1 and R3 byte for byte. All four configurations passed under the
release bars (``SIGNOFF PASS cre_peak``, ``cre_eco_peak``, ``cre_fast`` and ``cre_one_lane``, 30 passed each),
and every own check and equivalence proof passed. ``release_1_3.rst`` has the figures and hashes.

S19 to S26 are the first runs of release 1.4's four configurations, in the working tree from commit ``91535b6``
on. S19 ran the frozen, structure, equivalence and timing groups of ``cre_spare`` on C1, and S20 the frozen check
of ``cre_metal`` on W2, which failed its M1 item only: the check counts each new V1 via's M1 pad as an M1 change.
That item stands in ``signoff/pending`` as a tool row from then on. S21, the whole ``cre_spare``, passed all but
the record, and the own checks failed on the 60 spare flops, which the checks now name. S22, S23, S25 and S26
wrote the four rows of ``signoff.csv``. S24 ran beside S23 and the own checks of the four layouts, and the kernel
ended it when the machine ran out of memory. ``spare_metal.rst`` has the figures.

S27 is the release 1.4 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``a9b78a5``. It passed release 1.3's four configurations and both spare bases under the release bars and rebuilt
the databases of releases 1.0 to 1.3 and of C1, C2, W2 and W3 byte for byte, but signed off both metal fixes before
their patched copy existed, since ``make all`` did not build it. Commit ``170f167`` adds it to ``make all``. S28
built the copy in S27's checkout and ran both metal-fix configurations under the release bars again: only the
frozen M1 item of the tool row failed. ``release_1_4.rst`` has the figures and hashes.

S29 and S30 ran the sign-off command on ``cre_metal`` and ``cre_eco_metal`` under the release bars in S27's
checkout, with the configurations of commit ``abdb128`` copied in, which list the nets whose V1 vias the fix
changed under the frozen check's ``except`` and leave ``signoff/pending`` empty. Both passed (``SIGNOFF PASS
cre_metal: 30 passed``, ``SIGNOFF PASS cre_eco_metal: 30 passed``), with ``frozen.except allows 21 changes`` and
``22 changes`` on M1. Their layouts are those of S27 and S28.

S31 is the release 1.4 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``abdb128`` with 8 threads (239 minutes, exit 0). All eight configurations passed under the release bars (30
passed each), every own check and all 14 equivalence proofs passed, and it rebuilt every database of releases 1.0
to 1.4 byte for byte (against S18 and S27). ``release_1_4.rst`` has the figures and hashes.

S32 to S36 are the runs of release 1.5's power revision in the working tree. S32 ran the power check alone on
G4 and gave 94.3 mW. S33 failed the RTL check, which could not read arrays written on several gated clocks, and
the frozen check, whose start database, release 1.4's 1.05 GHz layout, had not been built in that tree, and the
own checks failed the spare check on G4, where the spare stage left a spare flop 7.1 um from its cluster's
centre against the limit of 6 um. S34 failed only the frozen pins, which the pin placer had moved. S35 and S36
are the sign-off command on G10 at 952 and 1000 ps, from the working tree at commit ``7d47984``, and wrote the
rows of ``signoff.csv``: ``SIGNOFF PASS cre_power: 29 passed`` (94.3 mW) and ``SIGNOFF PASS cre_power_base:
28 passed`` (92.0 mW). ``power.rst`` has the figures.

S37 is the release 1.5 sign-off, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``0514230`` with 8 threads (76 minutes, exit 0). It rebuilt every result with ``make all``, the databases of
releases 1.0 to 1.4 byte for byte against S18 and S27, and G10 byte for byte, and gave ``SIGNOFF PASS`` on
``cre_power`` (30 passed) and ``cre_power_base`` (29 passed) under the release bars, with every own check, the
clock gate coverage, the read-back of the views and both proofs passing. ``release_1_5.rst`` has the figures and
hashes.
