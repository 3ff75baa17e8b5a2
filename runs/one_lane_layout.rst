One-lane derivative: first synthesis, outline and floorplan
===========================================================

Release 1.2 implements the engine at one lane from its own synthesis. This record gives the first synthesis, the
outline fixed from it, the two floorplan trials at placement and the first routed layout, which met every target
that was checked on it, so the floorplan was kept.

Synthesis and outline (run N1)
------------------------------

The derivative's RTL is revision 1.1's at ``LANES = 1`` (``make one-lane-synth``), synthesized with release 1.0's
script at 952 ps. The plan estimated 50,000 cells and 7,400 to 8,400 um2::

    cells           59493
    flops           11230
    cell_area_um2   8649.3

The floorplan stage counts 59,511 instances with the macros and 8,649.3 um2 of cells from the LEF sizes, 19% more
cells and 3% more area than the plan's upper estimate. The cells that did not shrink are the solver's and the
accumulators' flops (11,230 against 13,087 at two lanes). With 12,640.3 um2 of macros the core takes 34,338.2 um2
at 62%, and the die comes to 232.362 x 154.980 um (the derivation is in the specification). The field of 142.76
x 126.96 um then fills 84% of the core height and leaves a north band of 21.5 um.

Floorplan trials at placement
-----------------------------

Both trials use the plan's bands: a west band of 52 um for the ingest and Gram in its southern part, the solver's
square root above them and the registers in the north-west corner, the rest of the solver in the north band over
the field, and synthesis with the output FIFOs in the east band of 33.3 um. The bands were sized from the unit
areas of the two-lane layout, scaled by the lanes that each unit loses. The only change between the trials is the
height of the ingest and Gram region.

======================  ==================  ==================
Region (placement)      N1, front 96 um     N2, front 90 um
======================  ==================  ==================
west                    52.4% (own 51.0%)   54.3% (own 54.7%)
west_solver             53.4% (own 71.6%)   51.2% (own 62.5%)
north_west              45.0% (own 34.5%)   40.6% (own 34.7%)
north                   47.6% (own 59.0%)   47.1% (own 59.4%)
east                    49.2% (own 48.4%)   49.7% (own 48.4%)
setup at 952 ps         +55.0 ps            +48.9 ps
overflow                0                   0
placed cells            64,768              65,693
======================  ==================  ==================

The first figure of each cell is the cell area inside the region over its area, the second (own) the cell area
of the region's units over it, wherever those cells were placed. In N1 the square root's own area was 71.6% of its
region, above the plan's 70%, so N2 moved the region's south edge down by 6 um. The worst path of N1 at placement
ran inside the square root (``u_solver.u_rsqrt.p1_7[20]`` to ``q1_high_8[40]``, +55.0 ps), and no path crossed a
band. The registers' own cells stay mostly outside their corner (as in the two-lane block), pulled towards the
status counters and the core-clock logic that they read.

The placed count, 65,693 instances with taps and port buffers, is beside the plan's 64,000.

First routed layout (run N2)
----------------------------

N2 ran on to the GDS (``make one-lane-gds``, 4 minutes with 8 threads). The router left no fault, the global route
no overflow, and M6 over the field carried 500 of its 1,873 free tracks (26.7%, against 44.3% at two lanes)::

    setup_wns_ps 33.6
    hold_wns_ps 9.8
    route_hold_buffers 208
    router_drc_violations 0
    cells 70369
    fast_vt_share_pct 5.5

The worst path at SS after extraction starts at ``u_ingest.ev_framing_error`` and ends at the 32-bit framing
error counter ``u_status.framing_errors[31]`` in the north-west corner (+33.6 ps). The read path from the macros
keeps 550 ps or more at 952 ps, and writes 456 ps or more.

The congestion map (``doc/images/layout_one_lane_congestion.png``, drawn by ``scripts/floorplan_channels.sh``
with ``LAYOUT_DIR`` at the derivative's layout, run from its working folder) shows the Gram's accumulators in the
west band as the busiest area on both layer groups, and the solver in the north band on M2 to M4, with no full
gcell on M5 to M7. As in the two-lane block, solver cells fill the upper halves of channels 1 and 2 (70% and 74% local density
there) with no overflow. The worst paths through the channels' upper halves keep 33.6 to 35.7 ps: the framing
counter above (channel 0) and stages of the FMA's multiplier and adder, whose cells stand in channels 1 and 2. They
are within 2 ps of the worst path of the layout, so the solver's spill into the channels was left as it is.

The project's own checks passed on N2 (``make one-lane-checks``): SLVT 5.43% of 70,692 logic cells, every
floorplan target with the fixed outline and every region at most 55.6% at the final layout, 16 chains of 736 to
737 flops on clk and 187 on clk_reg, every bit shifted through in table order, and clock insertion and skew of
303.7 and 35.6 ps at SS and 180.3 and 28.8 ps at FF.

A trial of the sign-off's layout, logic and timing checks on N2 (run S9, without the testbench, which did not yet
run at one lane) passed every check that it ran: slack in both modes at both corners, electrical, clocks,
constraints, routing, DRC, LVS, equivalence and the RTL match::

    SIGNOFF PARTIAL cre_one_lane (not signed off): 19 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, frozen, power, ir, rebuilt, levels, goals, faults, record

Not checked on these runs: IR drop and power (they need the testbench's workload at one lane), and the bench and
gate-level runs.
