Hold repair after detailed routing
==================================

The whole sign-off run on the routed layout of run L12, timed at the base period of 1.000 ns, failed on a single
hold path into an SRAM write-data pin. Every other item of its slack check passed::

    FAIL  slack        34 of 36 items passed
      fail hold/func/FF: -0.000117 ns (at least 0), u_buffer.g_slot[2].access_data[109]$_DFFE_PP_/QN to
        u_buffer.g_slot[2].g_bank[1].g_word[1].u_sram.u_macro/wd_in[45]; 1 of 27197 endpoints miss
      fail hold/shift/FF: the same path

Cause
-----

The route stage repaired hold once, on the global-route estimates, with a 10 ps margin (``hold_margin_ps`` in the
settings). Nothing repaired hold after the detailed route. The extracted wires then used up most of that margin at
the write-data pins of the macros, whose timing view is typical only and is read at both corners. The stage's own
report of L12 shows the loss::

    global_hold_wns_ps 5.6
    hold_wns_ps 1.0

The flow times both corners in one session on one extraction. The sign-off times each corner in a session of its
own, with the maximum RC at SS and the minimum RC at FF, and on this path it read 1.1 ps less than the flow
(-0.1 ps against +1.0 ps). A layout that the flow passes by less than that gap can fail sign-off.

Fix
---

The route stage now repairs hold once more on the extracted wires, after the detailed route. It writes and reads
back the SPEF, takes out the fill, repairs hold with a 5 ps margin and with setup kept, and legalizes the cells
that the repair touched with every other cell locked. It then takes the wires off the nets of those cells, routes
them in an incremental session, fills the rows again and connects the supplies. The extraction, the report, the
DEF and the database are written after this step, so every later stage and the CI gate read the repaired layout.
The faults of the incremental route are added to the router's DRC report of the first route, because the second
report may cover the changed nets alone.

The 5 ps margin covers the 1.1 ps gap between the flow and the sign-off several times over, and only one end of
L12 lay below it.

The repair also pads ends that already meet the margin. In run L13, with the flow as it now stands, it added 315
buffers and resized 60 cells to lift every end to at least +10.2 ps, and 707 nets were routed again. Run L14 tried
an option of the router's own that limits the repair to the ends that miss the margin. It mended the one end below
5 ps with two BUFx2 in series in front of ``wd_in[45]``, and three nets were routed again. That option is not an
OpenROAD one, so the layout scripts do not use it, and L14 is kept here for comparison only. The new report lines
of L13 give the figures::

    detailed_setup_wns_ps 26.9
    detailed_hold_wns_ps 1.0
    route_hold_buffers 315
    route_hold_cells_changed 53
    router_drc_violations 0
    setup_wns_ps 26.9
    hold_wns_ps 10.2

The repair reported 60 cells resized, and 53 cells differ from their state before it in cell or place (the count
of ``route_hold_cells_changed``). The legalization that followed moved no cell (0.0 um of displacement), and every
cell that the repair did not touch was locked during it.

Results
-------

L13 and L14 both routed from the clock tree of L12 (the same netlist, floorplan, placement and tree, whose
databases were byte-identical to those of L12), with 8 threads. The sign-off figures are from its slack check
alone, run from a private copy of the project on each layout. On L13 it ran twice, the second time after the
last change to the stage script, on the same DEF, and gave the same figures.

=================================================  ===========  ===========  ===========
Figure                                             L12          L13          L14
=================================================  ===========  ===========  ===========
hold WNS before the repair, extracted (ps)         +1.0         +1.0         +1.0
hold WNS, extracted (ps)                           +1.0         +10.2        +9.4
setup WNS at SS, extracted (ps)                    +26.9        +26.9        +26.9
buffers added after the detailed route                          315          2
cells resized after the detailed route                          60           0
nets routed again                                               707          3
logic cells                                        85,453       85,768       85,455
utilization (%)                                    68.3         68.4         68.3
router faults                                      0            0            0
sign-off hold at FF, func and shift (ns)           -0.000117    +0.00992     +0.00852
sign-off hold at TT (ns)                           +0.012944    +0.015466    +0.015466
sign-off hold at SS (ns)                           +0.027226    +0.027226    +0.027226
sign-off setup at SS (ns)                          +0.063917    +0.063125    +0.063917
=================================================  ===========  ===========  ===========

The slack check passed 36 of 36 items on L13 and on L14. On L13 the worst hold at FF moved to a register port path
(``s_axi_wdata[3]`` to ``u_regs.held_data[3]``, +9.9 ps), and setup at SS lost 0.8 ps against L12. On L14 the worst
hold at FF is on the neighbouring write-data pin ``wd_in[39]`` of the bank 0 macro of slot 2 (+8.5 ps), and setup
matches L12 to the digit at every corner. On L13, ``make ci-flow`` (the GDS, the floorplan check and its bad case,
the flow gate and its bad case) and ``make floorplan-final`` passed.

Not run on L13 or L14: the rest of the sign-off (the electrical, clock tree, routing, DRC and LVS checks among
them), the equivalence check of the routed netlist, and the shift simulation of the scan chains. The timing ECO
round starts from the final layout, and it was not run again on L13. The L12 figures in the table are from the stage
report and the whole sign-off run of L12.
