Buffers on the ports
====================

The sign-off's slack, electrical and clock checks were run once on the routed database of run L8, from a private
copy of the project, at the base period of 1.000 ns::

    FAIL  electrical   12 of 13 items passed, 348 s
            fail port_buffers: 49 ports meet logic with no buffer or pad between: px_valid, rec_tlast,
            rec_tvalid, res_tlast, res_tvalid and 44 more
    PASS  slack        36 of 36 items passed, 349 s
    PASS  clocks       16 of 16 items passed, 894 s
    figures: period_ns=1 setup_slack_ns=0.055827 hold_slack_ns=0.00755

Ports that drive or are driven by a cell of the logic directly fail the electrical check, so the placement stage
now puts a buffer on every port (buffer_ports) and places the new cells by an incremental global placement. It
runs after the scan chains are stitched, because the scan ports drive and take nothing before that. The stage
added 220 input and 147 output buffers.

=====================================  ======  ======
Figure                                 L8      L9
=====================================  ======  ======
setup WNS at SS, extracted (ps)        +29.9   +27.8
hold WNS, extracted (ps)               +7.4    +7.8
clk insertion at SS (ps)               322.4   320.1
clk latency spread at SS (ps)          50.9    46.3
cells                                  89,867  89,249
SLVT share of cells                    8.1%    2.5%
hold buffers                           6,113   5,414
router faults, fresh check             0, 0    0, 0
=====================================  ======  ======

The same checks' slack and electrical part on run L9::

    PASS  electrical   13 of 13 items passed, 312 s
    PASS  slack        36 of 36 items passed, 314 s
    figures: period_ns=1 setup_slack_ns=0.055246 hold_slack_ns=0.005801

The layout folder's links were moved to run L9 while the clock check of L8 was still running, so the clock check
above may have read parts of both layouts.

The sign-off's placement, grid, macro, routing and clock checks were then run on run L9 alone::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  macros       7 of 7 items passed, 82 s
    PASS  routing      5 of 5 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 787 s
    figures: die_area_um2=39519 core_area_um2=37785 cell_area_um2=12975 wire_length_um=8.6742e+05
