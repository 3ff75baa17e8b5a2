Scan chains
===========

Every flop is swapped for the SDFH scan flop of the same drive after the floorplan, with SE on ``scan_en``. After
the first global placement the flops are stitched by location into 16 chains: the flops on ``clk`` are cut into
15 slices of equal count from west to east, and the flops on ``clk_reg`` form chain 15. Each slice runs south in
its western half and back north in its eastern half, so both ends lie near the north edge, where
``scan_in[i]`` and ``scan_out[i]`` stand over the slice. No chain takes flops of two clocks, and the clock gates'
test enables are on ``scan_en`` in the RTL.

SDFH has only the inverted output QN, and each flop takes the previous flop's QN on SI, so every flop in a chain
inverts. A value shifted into ``scan_in[i]`` leaves ``scan_out[i]`` inverted when the chain's length is odd and
unchanged when it is even. The shift test must read the lengths of the layout it runs on. The placement stage
writes them to ``scan_chains.txt`` in the layout folder (one line a chain: clock, length, first and last flop and
whether it inverts), and the floorplan check prints them again from the placed DEF, where it follows the chains
through any buffers or inverters that repair added.

Chains of run L6 (13,262 flops):

=====  ========  ======  ========
Chain  Clock     Flops   Inverts
=====  ========  ======  ========
0      clk       871     yes
1      clk       872     no
2      clk       872     no
3      clk       871     yes
4      clk       872     no
5      clk       872     no
6      clk       871     yes
7      clk       872     no
8      clk       872     no
9      clk       871     yes
10     clk       872     no
11     clk       872     no
12     clk       871     yes
13     clk       872     no
14     clk       872     no
15     clk_reg   187     yes
=====  ========  ======  ========

The clk chains differ by one flop at most. The clk_reg chain is shorter because that clock has only 187 flops, and
balancing it would mean mixing clocks. No shift simulation has been run on a stitched netlist yet.

Hold repair after the tree puts buffers on most scan connections, where one flop's QN drives the next flop's SI
over a few microns. Timing repair may also move an SI onto a functional net of the same value: in run L8 the
next SI of ``u_gram.input_data[130]`` hung behind two inverters of the flop's functional fanout. The check follows
such paths through buffers and inverters of every kind (the first version missed the CKINVDC cells and reported
chain 4 broken), and counts their inversions into the chain's polarity. In run L8 every clk chain has 860 flops and
keeps polarity, and the clk_reg chain (187 flops) inverts.
