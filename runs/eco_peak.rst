Functional ECO: peak residual (runs P1 to P3)
=============================================

Release 1.1 adds the tile's peak absolute residual to record beat 0. The
change is made on the routed databases of release 1.0 by ``make peak``: the
patched RTL is synthesized with release 1.0's script, ``scripts/eco_cones.py``
takes the new flops and the logic in front of every flop that reads them from
that netlist, and ``eco/peak.tcl`` adds them to each database, stitches the new
flops into a scan chain and repairs timing by sizes, threshold swaps and
buffers. Slack below is the flow's own timing at 952 ps on extracted wires.

P1: one cycle for the whole peak
--------------------------------

The first RTL took both lanes' magnitudes, their maximum and the running
compare in one cycle. The synthesis estimate met 952 ps, but after the ECO the
path from a lane's residual register to ``u_synth.tile_peak`` had 18 cells of
about 50 ps each, and the repair set its 11 ends apart as too far behind::

    Startpoint: u_synth.g_lane[0].u_lane.out_residual[0]$_DFF_P_
    Endpoint: u_synth.tile_peak[6]$_DFFE_PP_
                            1544.8   data arrival time
                            -358.1   slack (VIOLATED)

An earlier trial of the same RTL, whose new cells the legalizer alone had
placed, read -104.6 ps before the repair and met after it. Its legalizer left
some flops off the rows where no gap was near, so the script now puts every new
cell into the nearest free stretch of a row itself.

The fix is in the RTL patch: the lanes' peak is registered
(``beat_peak_held``), the running compare follows a cycle later, and the record
takes the running value with the last beat folded in (``tile_peak_next``), so
the last pixel still counts. That adds 13 flops, 35 in all.

P2 and P3: the change on both revisions
---------------------------------------

Both revisions take the same patch: 35 flops and 422 gates added, 99 flops of
the record FIFO rewired to the new logic, and 240 gates of the old logic in
front of them taken out. The new flops hang on the clock leaf of the nearest
flop under the read side's clock gate, and go into chain 5 after
``u_buffer.g_slot[0].access_data[19]`` (895 flops). The base is repaired with
no setup margin, since it is signed off at 1000 ps, and the timing ECO revision
with its round's 30 ps.

.. list-table::
   :header-rows: 1

   * - Figure at 952 ps
     - P2 before
     - P2 after
     - P3 before
     - P3 after
   * - setup SS (ps)
     - +26.9
     - +0.5
     - +32.3
     - +32.1
   * - setup SS, unrepaired
     - 
     - -117.4
     - 
     - -121.2
   * - hold SS / FF (ps)
     - +27.4 / +10.2
     - +27.4 / +10.2
     - +27.4 / +10.2
     - +27.4 / +10.2
   * - hold FF, unrepaired
     - 
     - -6.6
     - 
     - -5.1
   * - buffers / resized
     - 
     - 85 / 21
     - 
     - 45 / 19
   * - threshold swaps
     - 
     - 4
     - 
     - 11
   * - instances touched
     - 
     - 807 (0.94%)
     - 
     - 772 (0.90%)
   * - router faults
     - 
     - 0
     - 
     - 0

Instances touched counts the added flops and gates, the removed gates and the
repair's buffers, resizes and threshold swaps, as the timing round counts them.
No cell of the routed database moved, and no clock cell changed apart from the
new sinks. The netlist of each is proved equal to the patched RTL (``make
peak-equiv-base``, ``peak-equiv-eco``) and, with ``rec_tdata[50:40]`` cut off
both sides, to the release 1.0 netlist that it started from (``make
peak-kept-base``, ``peak-kept-eco``). ``make peak-kept-bad`` leaves bit 40 in
and does not prove: it ended undecided after about 10 minutes rather than with
a counterexample, which the target takes as the failure it wants.

What was not done
-----------------

The sign-off runs of both 1.1 configurations so far were made from the working
tree (trial runs, ``runs/release_1_1.rst``), not from a clean checkout of a
release commit.
