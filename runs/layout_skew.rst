Clock skew at the macros
========================

Run L10 is the committed flow from a clean build, synthesis included. The project's clock tree check passed on it,
but with little margin at the slow corner. The check takes the late arrival with the derates at every register and
macro clock pin of both clocks, on the extracted wires::

    clk ss sinks 12918 insertion_ps 331.5 mean_ps 292.8 earliest_ps 278.2 skew_ps 53.2
    clk_reg ss sinks 187 insertion_ps 294.1 mean_ps 293.7 earliest_ps 293.2 skew_ps 0.9
    skew_ps 53.2 limit 60

The layout that sign-off had read (run L9, from an earlier netlist) gave 63.8 ps in the same check. Sorting the
arrivals of L10 by kind of sink shows where the spread comes from:

=======================  =======  ===============  ==========
Sinks at SS (ps)         Count    Earliest         Latest
=======================  =======  ===============  ==========
flops behind a gate      10,567   282.4            304.0
ungated flops            2,333    278.2            298.6
macros                   18       312.0            331.5
clk_reg flops            187      293.2            294.1
=======================  =======  ===============  ==========

The gated branches and clk_reg's tree lie inside the flops' range. Every macro is later than every flop, by 8 to
28 ps, so the macros alone made the skew. Each macro has a buffer of its own, fed from the net that drives its
nearest ungated leaf buffer, so it should stand level with a leaf. The clock path to the latest macro at the tree
stage shows why it does not::

    15   52.3   68.5   51.1 1186.3 ^ clkbuf_3_7__f_clk/Y (BUFx12_ASAP7_75t_L)
     1   25.3   85.9   98.1 1283.6 ^ clkbuf_macro_14/Y (BUFx4_ASAP7_75t_L)

The buffers of the last two levels drive 12 to 36 fF in 54 to 57 ps. The macro buffer, a BUFx4, drives the macro's
clock pin (25 fF) in 98 ps, with an output slew of 86 ps. The macro buffer is now a BUFx12 (``clock_macro_buffer``
in the settings), which drives the same pin in 53 to 78 ps. The rest of that figure is the wire from the feeding
net to the buffer, which reaches 21 um for the macros of the top row. Nothing else in the tree changed.

Run L11 built the tree and routed again from the placement of L10 with the BUFx12 alone. Run L12 is the whole flow
from the floorplan with every change of this round (the frozen outline, the kept scan enable tree and the
BUFx12). The tree stage now also reports the spread over both clocks, on which the change is judged before
routing. From ``cts_report.txt`` of L12::

    clock clk corner ss sinks 12918 insertion_ps 314.0 mean_ps 285.7 spread_ps 32.0
    clocks corner ss sinks 13105 insertion_ps 314.0 spread_ps 32.8
    clocks corner ff sinks 13105 insertion_ps 185.8 spread_ps 22.8

And from the clock tree check on the routed layout of L12::

    clk ss sinks 12918 insertion_ps 320.2 mean_ps 295.9 earliest_ps 283.7 skew_ps 36.5
    clk ff sinks 12918 insertion_ps 186.0 mean_ps 171.3 earliest_ps 163.0 skew_ps 23.1

==============================================  ======  ======  ======  ======
Figure                                          Limit   L10     L11     L12
==============================================  ======  ======  ======  ======
spread over both clocks at SS, tree stage (ps)  60      51.2    30.8    32.8
spread over both clocks at FF, tree stage (ps)  60      33.0    25.2    22.8
skew at SS, check on the routed layout (ps)     60      53.2    29.2    36.5
skew at FF, check on the routed layout (ps)     60      34.9    23.8    23.1
insertion at SS, routed (ps)                    380     331.5   309.1   320.2
insertion at FF, routed (ps)                    380     191.7   180.7   186.0
setup WNS at SS, tree stage (ps)                -48     +18.9   +24.7   +57.9
setup WNS at SS, extracted (ps)                 0       +15.0   +30.9   +26.9
hold WNS, extracted (ps)                        0       +8.8    +9.4    +1.0
==============================================  ======  ======  ======  ======

The tree-stage spreads are the flow's own figures, midway between early and late arrival. For L10 and L11 they
are the clk line, which held the latest and the earliest sink in both runs. The check's figures are late arrivals
with derates.

In L12 the latest sinks are still two macros of the top row of slot 1 (320.2 ps), 10 ps after the latest flop,
and the earliest are ungated channel flops (283.7 ps). Clocking the macros 10 to 20 ps earlier costs the write paths
into them as much setup and gives it to their read paths. Hold after routing fell to +1.0 ps in L12, on a placement that differs from
that of L11 (+9.4 ps with the same tree), and stays non-negative.

Not run on these layouts: the sign-off command. The clock tree check was run in the functional and shift modes at
both corners on L10 and L12, and in the functional mode alone on L11. No clock-path slew limit is set in the
constraints, so the check's slew part did not judge anything.
