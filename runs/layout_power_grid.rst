Power grid density
==================

The first grid kept the straps far apart to leave M5 and M6 to the signals over the macro field: M5 at a 10.8 um
pitch, M6 to M9 at 21.6 um. A static drop analysis of run L7's routed database, with the timer's default
switching activity (no workload) and the M8 and M9 resistances that the flow sets, gave::

    Net VDD  total power 0.395 W  worst drop 0.584 V  92.7 %
    Net VSS  total power 0.395 W  worst drop 0.279 V  44.2 %

The worst cells sat along the north edge of the core, in the solver's band, furthest from the M5 straps along
their M1 and M2 rails. Both supply nets were connected throughout (check_power_grid), so the cause is the pitch,
not an open.

The default activity puts far more power into the block than a workload will (0.4 W on 0.04 mm2), so the
percentages are not the sign-off figure, but the drop scales with the current, and at a tenth of that power the
first grid would still have dropped about 9%. Denser straps were then compared on placements of one later netlist
(75,580 cells), the first row on the placement of run L7, with the analysis on placement estimates:

================================================================  =========  ========  ========
Grid (width and pitch in um)                                      Power (W)  VDD drop  VSS drop
================================================================  =========  ========  ========
M5 0.12/10.8, M6 0.288/21.6, M7 0.544/21.6, M8 and M9 1.6/21.6    0.205      61.9%     50.7%
M5 0.12/2.16, M6 0.288/10.8, M7 0.544/10.8, M8 and M9 1.6/21.6    0.227      9.0%      6.5%
M5 0.12/2.16, M6 0.288/10.8, M7 0.544/10.8, M8 and M9 1.6/10.8    0.244      6.5%      5.5%
================================================================  =========  ========  ========

The flow now uses the last grid. M5 at a 2.16 um pitch is the platform's own figure, and M6 keeps one strap pair
in 10.8 um over the macros, about 6% of its tracks. Setup slack after placement stayed at +47.7 ps and the global
route had no overflow.

Run L8 routed with this grid, with no router fault. On its extracted wires, at the same default activity::

    Net VDD  total power 0.404 W  drop 11.1 %
    Net VSS  total power 0.404 W  drop 9.4 %

The drop meets the 3% limit only if the workload's power is below about 0.11 W. The sign-off's drop with the
workload's activity and the macros at 2.5 mW each was not run, so it is not known whether the limit is met.
