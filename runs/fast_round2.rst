1.10 GHz grade, timing ECO round 2 (run F1)
============================================

The 1.10 GHz grade runs ``clk`` at 909 ps and ``clk_reg`` at 1,818 ps. It
starts from the routed database of release 1.1's ECO revision
(``build/peak/eco/8_peak``, the layout that ``cre_eco_peak`` signs off at
952 ps), which stays as it is. Round 2 is the script ``eco/round2.tcl``, which
``make fast`` (``eco/fast.mk``) runs on that database. It gives the round body
``eco/timing_round.tcl`` its own change, a setup repair by threshold swaps,
sizes and buffers 10 ps past the period, after which the body repairs hold,
legalizes the touched cells alone with every other cell locked, routes the
changed nets again and fills the rows. Run F1 is that round at commit
``b535a93`` with 8 threads (19 s).

Paths before the round
----------------------

At 909 ps the start misses setup at SS by 10.9 ps on 31 ends by the flow's own
timing of its extraction, and 399 ends have less than 30 ps. ``make
fast-paths`` groups those ends by unit, with lane, slot and pair indices taken
out, and by the cause on each end's worst path: a port at either end, a stage
with 12 or more loads that takes more than 55 ps, more than 15% of the path in
wires, or else cell delay along the logic. Ends below 30 ps, before and after
the round:

=========================================  ======  ==============  ================
Unit                                       Cause   Before: miss /  After: miss /
                                                   listed, worst   listed, worst
=========================================  ======  ==============  ================
``u_synth`` lanes                          fanout  3 / 23, -10.9   0 / 21, +10.3
``u_synth`` lanes                          cell    8 / 41, -8.9    0 / 29, +11.3
``u_gram`` pair products                   fanout  5 / 67, -8.1    0 / 44, +8.6
``u_synth``                                cell    2 / 10, -8.0    0 / 9, +10.7
``u_gram`` test products                   fanout  4 / 24, -6.5    0 / 15, +10.9
``u_solver.u_rsqrt``                       fanout  3 / 30, -5.7    0 / 35, +10.1
``u_solver``                               cell    1 / 16, -4.9    0 / 13, +10.7
``u_solver.u_rsqrt``                       cell    3 / 103, -3.0   0 / 83, +10.8
``u_solver.u_fma``                         cell    2 / 28, -2.3    0 / 12, +12.0
other groups                                       0 / 57, +1.7    0 / 65, +9.4
all                                                31 / 399        0 / 326, +8.6
=========================================  ======  ==============  ================

No port group is among the ends that miss. The closest port path,
``px_valid`` to ``u_ingest.px_ready``, has 29.3 ps. The misses are the long
adder and multiplier paths of the residual lanes, the Gram products and the
solver's reciprocal square root. Where a cause is fanout, the slow stage is a
driver of 12 to 26 loads on the same paths (an ``INVx1`` with 19 loads and a
120 ps slew on the worst one). The wires take at most 6% of any path that
misses.

So every group is repaired at the cells of its own paths. The fanout groups
need stronger or faster drivers on their wide nets, and the cell-delay groups
faster cells along the chain. The repair chose both from the same steps, with
threshold swaps first since they keep a cell's outline and wires. It inserted
no buffer for setup.

Result
------

Lines of the round's report (``build/fast/9_round2_report.txt``)::

   before_ss_setup_wns_ps -10.9
   before_ss_failing_setup_ends 31
   after_ss_setup_wns_ps 8.6
   after_ss_failing_setup_ends 0
   after_ff_hold_wns_ps 10.2
   buffers_added 15
   cells_resized 11
   cells_vt_swapped 185
   cells_touched 211
   cells_touched_total 272
   nets_rerouted 804
   route_faults 0
   fast_vt_share_pct_after 6.72

The setup repair changed 197 cells on the 122 ends below its 10 ps margin, 184
of them by a threshold swap alone. Four resized cells did not fit their places
and took SLVT at their old size instead. The hold repair added 15 buffers (14
``BUFx2`` and one ``BUFx4``) and resized two cells, all on ends that met hold
by less than its 5 ps margin. No end missed hold. No cell moved that the round did not touch, and no clock cell
changed.

====================================  ====================  ====================
Figure (flow's extraction, 909 ps)    Start (1.1 ECO)       Round 2
====================================  ====================  ====================
setup WNS at SS (ps)                  -10.9                 +8.6
setup TNS at SS (ps)                  -115.9                0
ends failing setup at SS              31                    0
hold WNS at FF (ps)                   +10.2                 +10.2
ends failing hold at FF               0                     0
logic cells                           86,404                86,419
SLVT share of logic cells             6.51%                 6.72%
utilization without fill              68.5%                 68.5%
====================================  ====================  ====================

Cells touched
-------------

``make fast-touched`` counts every timing round from the layouts themselves
(``scripts/touched_count.py``), against the 1.1 base revision's 86,392
instances, with the functional ECO of release 1.1 beside them:

===================================  =====  =======  =======  ======  =====  =======
Step                                 Added  Removed  Resized  Vt      Moved  Touched
===================================  =====  =======  =======  ======  =====  =======
round 1 (release 1.0, 952 ps)        52     0        8        1       0      61
functional ECO (release 1.1)         502    240      8        2       0      752
round 2 (909 ps)                     15     0        11       185     0      211
timing rounds together                                                       272
===================================  =====  =======  =======  ======  =====  =======

The timing rounds touched 272 instances, 0.31% of 86,392, against the limit of
3%. ``make fast-touched-bad`` shows the count failing on a layout whose every
LVT cell was swapped to SLVT (80,866 cells, 93.6%).

Sign-off
--------

``signoff run signoff/cre_fast.toml`` on the round's layout passed every check
at 909 ps. The first run (S14, with ``--release``) failed only the record
check, since ``runs/signoff.csv`` had no row for the new configuration, and
the second (S15, with ``--record``) wrote the row::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.909 setup_slack_ns=0.013679 hold_slack_ns=0.00992
    SIGNOFF PASS cre_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off reads setup 5.1 ps better than the flow (round 1's read 3.6 ps better at 952 ps).
The round's netlist is proved equal to the patched RTL (``make fast-equiv``)
and, whole, to the netlist of the 1.1 ECO revision that it started from
(``make fast-kept``).

Worst paths left
----------------

The five worst ends at SS after the round, by the flow's timing:

=========  ==================================================================  ======
Slack      End                                                                 Cause
=========  ==================================================================  ======
+8.6       ``u_gram.g_lane[1].u_lane.g_row[2].g_column[3].g_pair.stored[19]``  fanout
+9.4       ``u_gram.g_lane[1].u_lane.g_row[1].g_column[4].g_pair.stored[19]``  cell
+10.1      ``u_solver.u_rsqrt.y2_low_10[45]``                                  fanout
+10.3      ``u_synth.g_lane[1].u_lane.product_high_2[0][21]``                  fanout
+10.5      ``u_synth.g_lane[1].u_lane.product_high_2[0][22]``                  fanout
=========  ==================================================================  ======

They are the same groups as before the round, each within 2 ps of the
margin.

Port groups at 909 ps
---------------------

``make fast-checks`` runs the project's own checks on the round's layout: scan
shift through all 16 chains in table order, the clock tree (insertion 320.2 ps
at SS and 186.0 ps at FF, skew over every register and macro clock pin 36.5
and 22.8 ps), SLVT share (6.72% of 86,419 logic cells), floorplan and pin
sides, the touched count, the read-back of the grade's timing views at SS, TT
and FF (every group within 6 ps), and flat timing of the hand-off netlist and
extraction at 909 ps (``make fast-grade``). All passed. The worst slack of
each port group from that flat timing, in ps:

==========================  ===============  ==============
Port group                  SS setup/hold    FF setup/hold
==========================  ===============  ==============
``px_*`` inputs             +24.8 / +56.5    +171.2 / +23.0
``px_ready``                +129.8 / +164.9  +225.7 / +85.2
``res_*``, ``rec_*`` out    +142.3 / +97.6   +257.8 / +49.8
``res_tready``, ``rec_..``  +37.6 / +54.3    +193.4 / +20.2
``s_axi_*`` inputs          +535.7 / +35.7   +715.0 / +10.3
``s_axi_*`` outputs         +742.1 / +107.3  +852.3 / +54.1
``rst_n``                   +125.7 / +78.8   +218.6 / +32.2
==========================  ===============  ==============

Each port group lost its share of the 43 ps between the periods, as the
budgets are shares of the period: the pixel inputs went from +40.2 ps at
952 ps (run H2) to +24.8 ps, the stream ready inputs from +55.1 to +37.6 ps and
the stream outputs from +163.5 to +142.3 ps. No round changed a port path.
