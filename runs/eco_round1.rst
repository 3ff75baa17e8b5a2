Timing ECO, round 1
===================

The ECO revision runs ``clk`` at 952 ps (1.05 GHz). Round 1 is the script ``eco/round1.tcl``, which ``make eco``
(``eco/eco.mk``) runs on the routed base database, ``final.odb`` of the layout flow. The round reads the database
at 952 ps, extracts the wires and times them at SS and FF. It then repairs setup by sizes, threshold swaps and
buffers and hold by buffers, with every net, buffer, gate and sink of both clock trees marked dont_touch. Only the
new and resized cells are legalized, with the others locked, and the changed nets are rerouted by an incremental
global route and a detailed route. The rows are filled again, the supplies connected, and the round writes
``eco/7_eco.odb``, ``.def``, ``.gds`` and ``.v`` and ``eco/round1_report.txt`` in the layout folder. It stops with
an error when it touches more than 3% of the logic cells, when SLVT passes 35%, when a clock cell changes or moves,
when a cell that it did not touch moves, or when the router leaves a fault.

Result
------

The base was built with ``make gds`` into a private build folder, and its route stage gave the figures of run L12
(71,418 synthesized cells, 13,087 flops, 85,775 logic cells after layout). The flow implements at 952 ps
already, so no end missed at the ECO period by the flow's own timing. The round aims 30 ps past the period at
setup (``ECO_SETUP_MARGIN``), about 3% of it, and 5 ps past zero at hold (``ECO_HOLD_MARGIN``). On this base one
full adder (``_108109_``, ``FAx1``) took SLVT, which lifted setup at SS from 26.9 to 32.3 ps, and the hold repair
added 315 buffers and resized 53 cells, 48 of them hold buffers from ``BUFx2`` to ``BUFx4``, which lifted hold at
FF from 1.0 to 10.2 ps. Lines of the round's report:

.. code-block:: text

   cells_touched 369
   touched_share_pct 0.43
   cells_displaced 0
   nets_rerouted 718
   route_faults 0
   unrouted_nets 0
   unconnected_supplies 0
   fast_vt_share_pct_after 6.51

=====================================  ========  ========
Figure (flow's extraction, 952 ps)     Base      Round 1
=====================================  ========  ========
setup WNS at SS (ps)                   +26.9     +32.3
setup TNS at SS (ps)                   0         0
hold WNS at SS (ps)                    +27.4     +27.4
setup WNS at FF (ps)                   +189.7    +189.7
hold WNS at FF (ps)                    +1.0      +10.2
hold TNS at FF (ps)                    0         0
logic cells                            85,775    86,090
cells touched                                    369 (0.43%)
SLVT share of logic cells              6.54%     6.51%
utilization without fill               68.3%     68.4%
=====================================  ========  ========

The hold margin comes from the first round on this base, which ran with the hold margin at -0.1 ps and touched
only the full adder. The flow read its worst hold end, a write-data pin of an SRAM in slot 2, at +1.0 ps, and the
sign-off read it 1.1 ps worse::

    FAIL  slack        34 of 36 items passed, 440 s
            fail hold/func/FF: -0.000117 ns (at least 0), u_buffer.g_slot[2].access_data[109]$_DFFE_PP_/QN to
            u_buffer.g_slot[2].g_bank[1].g_word[1].u_sram.u_macro/wd_in[45]; 1 of 27197 endpoints miss
    figures: period_ns=0.952 setup_slack_ns=0.035911 hold_slack_ns=-0.000117

The SRAM's 50 ps hold time comes from its typical view, so the figures on that pin are estimates. At a 5 ps margin
the hold repair also pads the ends near the margin, which gave most of the 315 buffers for the one end that missed.

The sign-off's checks of the ECO configuration (``signoff/cre_eco.toml``, func at PERIOD 952 and shift) on the
round's database read::

    PASS  slack        36 of 36 items passed, 422 s
    figures: period_ns=0.952 setup_slack_ns=0.03591 hold_slack_ns=0.00992
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  frozen       5 of 5 items passed, 139 s
    figures: cells_added=315 cells_removed=0 cells_resized=54 cells_moved=0 nets_rerouted=697

=====================================  ==========  ========
Figure (sign-off, 952 ps)              First try   Round 1
=====================================  ==========  ========
setup slack, func at SS (ps)           +35.9       +35.9
hold slack, func at FF (ps)            -0.1        +9.9
cells touched                          1           369
=====================================  ==========  ========

The first try is the round with the hold margin at -0.1 ps, described above.

The worst setup path runs in a synthesis lane, from ``reference_1[1][1]`` to ``product_low_2[1][21]``. The worst
hold end at FF is now the register port's ``s_axi_wdata[3]`` into ``u_regs.held_data[3]``.

The equivalence of the ECO netlist with the RTL (``make eco-equiv``, the job of the routed base with ``scan_out``
taken off) passed, and ``scripts/vt_share.py`` on the ECO DEF read 6.51% SLVT of 86,090 logic cells.

Trials
------

The script took its present form from the trials below, on an earlier private base whose route stage gave the
figures of run L10 (85,327 logic cells), and on the database of run L9.

*The round on the earlier base.* There the flow read setup at SS as 15.0 ps and the round at 30 ps touched 63
cells, 62 threshold swaps and one buffer resized from ``BUFx6f`` to ``BUFx8`` (0.07%), with SLVT rising from 4.81%
to 4.88%. The incremental global route takes the wires off every net whose pins change, threshold swaps in place
included, so 224 nets were routed again. The sign-off read, on the base and on the round::

    PASS  slack        36 of 36 items passed, 461 s
    figures: period_ns=0.952 setup_slack_ns=0.022031 hold_slack_ns=0.003021

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  frozen       5 of 5 items passed, 204 s
    figures: cells_added=0 cells_removed=0 cells_resized=63 cells_moved=0 nets_rerouted=93
    PASS  slack        36 of 36 items passed, 536 s
    figures: period_ns=0.952 setup_slack_ns=0.034665 hold_slack_ns=0.00316

So the sign-off's setup slack rose from 22.0 to 34.7 ps, and its hold slack stayed at about 3 ps. Its structure
and constraint checks of the ECO configuration on that round passed as well (7 of 7 and 21 of 21 items).

*Fill.* With the rows filled, a setup repair at a 45 ps margin on L9's database moved 3,331 cells, fill included,
by one or two sites around five resized cells, although it was told to move no cell. With the clock trees marked
dont_touch, 390 clock buffers still moved, and the round's clock check stopped it. The round now takes the fill out
before the repair, so a resized cell finds room where it stands, and puts the fill back after routing.

*Hold padding.* At a hold margin of zero the hold repair also pads ends that meet hold narrowly. On the earlier
base it padded 78 ends with 44 buffers and 10 resized cells, though no end missed. At a 10 ps margin on L9's
database it added 2,037 buffers for 14 ends, 2.3% of the cells. The hold margin is therefore kept small, and
``ECO_HOLD_ARGS`` can pass the router's own option for repairing only the ends that miss. With that option the 10 ps
trial added 18 buffers.

*An empty round.* With both margins at zero the round on the earlier base touched no cell, and the sign-off's
frozen check stopped at once::

    ERROR frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself

A round on a base that meets the period must therefore change something, which is one reason why it aims 30 ps
past the period at setup.

*Margins of 10 ps.* With setup and hold margins of 10 ps and the option above, the round on the earlier base added 17
hold buffers and resized one cell. The sign-off read::

    PASS  equiv        6 of 6 items passed, 119 s
    FAIL  frozen       5 of 6 items passed, 178 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  slack        36 of 36 items passed, 552 s
    figures: period_ns=0.952 setup_slack_ns=0.022031 hold_slack_ns=0.003579

Logic, pins, outline, clock tree and placement passed, so the exception for fill cells was taken out of the
``[frozen]`` table. The hold padding gained 0.6 ps at sign-off. The sign-off's worst hold ends are paths from
``scan_in`` ports to SI pins, whose input delay counts from the clock pin of another register than in the flow's
timing (155.1 ps against 159.0 ps at FF), so the flow reads them about 7 ps better and does not pad them.

*Resized cells that do not fit.* At 45 ps on L9's database one upsized buffer (``BUFx3`` to ``BUFx6f``) found no
room at its place, which the frozen placement check would fail. The round now puts such a cell back at its place
with its base size in SLVT, and legalizes the other new cells again.

Round on the released base
--------------------------

Run E2 is the round as ``make signoff`` ran it in sign-off run S3, on the base of run L13, whose route stage now
repairs hold after the detailed route. With hold already at +10.2 ps on that base, the round worked on setup alone.
Lines of its report::

    buffers_added 52
    cells_resized 8
    cells_vt_swapped 1
    cells_touched 61
    touched_share_pct 0.07
    clock_cells_changed 0
    route_faults 0
    fast_vt_share_pct_after 6.51

=====================================  ========  ========
Figure                                 Base L13  Round E2
=====================================  ========  ========
flow setup WNS at SS, 952 ps (ps)      +26.9     +32.3
flow hold WNS at FF (ps)               +10.2     +10.2
sign-off setup slack, 952 ps (ps)                +35.9
sign-off hold slack (ps)                         +9.9
cells touched                                    61 (0.07%)
SLVT share of logic cells              6.51%     6.51%
=====================================  ========  ========

The whole sign-off of the ECO configuration then read::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=52 cells_removed=0 cells_resized=9 cells_moved=0 nets_rerouted=116
    SIGNOFF PASS cre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence of the ECO netlist with the RTL (``make eco-equiv``) passed in the same run, and the project's own
checks ran on the ECO layout after it. The figures of the earlier sections come from private bases and stand as the
record of how the script took its form.
