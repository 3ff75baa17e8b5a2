First clock tree
================

Run L3 placed the netlist of run L2 again, with both clock ports held to the middle of the north edge (in L2 the
pin placer had put ``clk`` in the north-west corner, having no sinks to place it by), and built the trees. Before the tree is built, the clock pins of the 18 macros are
taken off ``clk``, so that the tree builder does not give them a tree of their own ahead of the flops. After it,
each macro is hung on the nearest leaf of the register tree that no clock gate stops, which lies 1.4 to 39.8 um
from the macro's clock pin. ``clk_reg`` then gets delay buffers at its root until its mean insertion is within
10 ps of ``clk``'s at the slow corner. Eight buffers took the gap from 177 ps to 7 ps.

From ``cts_report.txt`` of run L3::

    clock clk corner ss sinks 13093 insertion_ps 363.3 mean_ps 286.7 spread_ps 82.9
    clock clk corner ff sinks 13093 insertion_ps 225.7 mean_ps 170.6 spread_ps 63.8
    clock clk_reg corner ss sinks 187 insertion_ps 280.1 mean_ps 279.4 spread_ps 1.2
    clock clk_reg corner ff sinks 187 insertion_ps 166.1 mean_ps 165.3 spread_ps 1.5
    setup_wns_ps 25.2
    hold_wns_ps 10.0

``spread_ps`` is the difference between the earliest and the latest register clock pin of the clock, with the
derates, over the whole die. It bounds the skew between any two registers from above.

=====================================  ======  ============
Figure                                 Limit   L3
=====================================  ======  ============
clk insertion at SS (ps)               380     363.3
clk insertion at FF (ps)               380     225.7
clk latency spread at SS (ps)          60      82.9
clk latency spread at FF (ps)          60      63.8
clk_reg mean against clk mean (ps)             -7.3
setup WNS at SS (ps)                   -48     +25.2
hold WNS, both corners (ps)            0       +10.0
=====================================  ======  ============

Hold repair added about 4,400 buffers, 1.4% of the area. Most of them lie on scan connections, where a flop's QN
drives the next flop's SI over a few microns, and on the inputs, whose hold budget is 0 against a tree of about
290 ps.

What is open:

* The latency spread exceeds 60 ps at both corners. The tree builder's own skew figure for the ungated tree was
  15.6 ps. The spread comes from the branches behind the three clock gates, which are balanced more coarsely, and
  from the register that feeds a clock gate. Skew was not measured pair by pair here, so it is not known whether
  the 60 ps limit on skew itself is missed.
