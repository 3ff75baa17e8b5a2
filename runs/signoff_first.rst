First whole sign-off
====================

Run S1 was the first whole run of the sign-off command, on the routed layout of
run L9 (netlist of 75,562 synthesized cells), from a copy of the working tree
that had no lock folder beside it, so the lock check read N/A. It took 20
minutes on the machine's 15 cores. The base period of 1.000 ns was timed.

Result lines::

    FAIL  structure    4 of 6 items passed, 70 s
            fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": rec_tdata[63], res_tdata[13], res_tdata[14], res_tdata[15], res_tdata[29] and 6 more
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0], s_axi_arprot[1], s_axi_arprot[2] and 9 more
    PASS  slack        36 of 36 items passed, 474 s
    PASS  ir           2 of 2 items passed, 1064 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cre: run once with --record, and commit it
    SIGNOFF FAIL cre (not signed off): 26 passed; failed: structure, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: bench, gate-level runs from random starts, coverage
(98.3% of lines, 97.1% of branches), mutants (30 of 30, 19 of 20), equivalence
and the RTL comparison, crossings, timing in both modes at three corners, clock
tree, electrical rules, power, static drop, routing, DRC and LVS.

The constant outputs are the bits that the interface defines as zero (the top
three bits of each residual lane, bit 63 of a record beat) and the AXI
responses, which are always OKAY. The unread inputs are the byte strobes, the
protection bits and the two byte-address bits, which the register port ignores
because it takes whole words. Both lists went under ``[[allow]]`` with that
reason. The record check needs ``runs/signoff.csv``, written by a run with
``--record`` on the released layout.

==========================  ===========  ===========
Figure (1.000 ns)           S1           Limit
==========================  ===========  ===========
setup slack at SS (ns)      +0.055       0
hold slack at FF (ns)       +0.006       0
clock latency (ns)          0.284        0.380
clock skew (ns)             0.026        0.060
power (mW)                  133.0
static drop (%)             0.73         3
utilization (%)             68.3
synthesized cells           75,562       168,000
==========================  ===========  ===========

The project's own clock-tree check, run afterwards on the same tree, read a
spread of 63.8 ps at SS over all register and macro clock pins of both clocks
with the derates, and the sign-off's skew figure (26 ps) counts only related
pairs. The tree is therefore being reworked, see the record of the skew run.
