Macro clocks beside the register tree
=====================================

Run L5 placed again from a new floorplan (macro gaps, and the scan ports spread along the north edge over their
chains) and built the tree as in run L3. The tree then missed both clock limits at the slow corner::

    clock clk corner ss sinks 13093 insertion_ps 385.9 mean_ps 279.3 spread_ps 112.9
    clock clk corner ff sinks 13093 insertion_ps 260.0 mean_ps 167.0 spread_ps 102.1

The latest clock pins were the macros of slot 1, word 2, at 377 and 386 ps, followed by two registers that
shared their leaf. Near the top of channel 1 no leaf ran ungated, so each macro had been joined to a leaf whose
flops lay up to 40 um away, and the wire and the macro's pin load slowed that whole leaf. Going by the nearest
leaf buffer instead of the nearest flop left the buffer 42 to 56 um away and changed little (380.4 ps, spread
107.5 ps).

Each macro now gets a buffer (BUFx4) of its own beside its clock pin. It is driven from the net that feeds the
nearest ungated leaf buffer, so it stands at the level of a leaf, and the long wire is on a branch driven by a
BUFx12 rather than on a leaf. From ``cts_report.txt`` of run L6::

    clock clk corner ss sinks 13093 insertion_ps 323.7 mean_ps 279.4 spread_ps 50.7
    clock clk corner ff sinks 13093 insertion_ps 195.0 mean_ps 167.1 spread_ps 37.1

=====================================  ======  ======  ======
Figure                                 Limit   L5      L6
=====================================  ======  ======  ======
clk insertion at SS (ps)               380     385.9   323.7
clk insertion at FF (ps)               380     260.0   195.0
clk latency spread at SS (ps)          60      112.9   50.7
clk latency spread at FF (ps)          60      102.1   37.1
setup WNS at SS after the tree (ps)    -48     +25.9   +25.9
=====================================  ======  ======  ======

The macros now arrive last, 310 to 324 ps at the slow corner against 270 to 300 ps for the flops, because the
macro buffer adds one stage. This eases writes into the macros and costs their read paths about 35 ps.

Run L5 routed with no router fault, but its setup slack fell from +25.9 ps after the tree to -39.0 ps on the
global routes (TNS -41.5 ps), on a path from ``u_solver.root_count`` through five OR5 gates to
``u_solver.singular``, with about 920 ps of logic and 48 ps of clock skew against it.
