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
peak-kept-base``, ``peak-kept-eco``). ``make peak-kept-bad`` at first left
bit 40 in and ended undecided after about 10 minutes rather than with a
counterexample, which the target took as the failure it wanted. P4 and P5
below replace that case.

P4 and P5: the list of removed gates, and a bad case that the proof refutes
---------------------------------------------------------------------------

Both 1.1 configurations let the 240 removed gates through the frozen check by
name, and those names had been typed into the files. Nothing tied them to what
the ECO took out, so a change to the ECO would have shown only in the
sign-off's frozen check, and the list would have been typed again. ``eco/peak.tcl`` now also
writes ``removed.txt`` beside its database, one instance name a line, after the
database, DEF and netlist are written. ``scripts/frozen_except.py`` writes the
names into the ``except`` list of a configuration (``make peak-except``) below
a comment that marks them as generated, and keeps the patterns of the new
flops (``u_synth.beat_held*`` and three more) as they are. ``make peak-base``
and ``peak-eco`` run it as a check (``peak-removed-base``,
``peak-removed-eco``) and fail when the names differ from the ECO's list. The
generator wrote the same 240 names, in the same lines, as the typed lists. Both
revisions removed the same gates.

Runs P4 and P5 are both ECOs again with the changed script, in a copy of the
build folder of a full build of release 1.1. The stamps name the build folder,
so the copy also redid the floorplan, placement, tree and route of release 1.0
and the synthesis of the patched RTL. The routed base (``final.def``) and every
output of both ECOs came out as before:

=====================  ====================  ====================
File                   before (P2, P3)       after (P4, P5)
=====================  ====================  ====================
base ``8_peak.def``    ``4ac6f670...0442``   ``4ac6f670...0442``
base ``8_peak.v``      ``e051accc...a6d3``   ``e051accc...a6d3``
base ``8_peak.odb``    ``923b5a42...6032``   ``923b5a42...6032``
ECO ``8_peak.def``     ``d446866a...b192``   ``d446866a...b192``
ECO ``8_peak.v``       ``1d5dd30d...0e0d``   ``1d5dd30d...0e0d``
ECO ``8_peak.odb``     ``72aea97a...b294``   ``72aea97a...b294``
=====================  ====================  ====================

The figures are SHA-256 sums. The GDS of both revisions differs only in the
dates of its library and cell records, which the merge sets to the time that
it runs, so no rebuild repeats the GDS byte for byte. With those dates set to
zero the files are equal.

``make peak-removed-bad`` runs the check on a copy of ``signoff/cre_peak.toml``
that names ``_083459_``, a gate that the ECO keeps, in place of ``_083460_``,
and lacks ``rebuffer6624``::

    frozen except: FAIL removed but not listed: _083460_ rebuffer6624
    frozen except: FAIL listed but not removed: _083459_
    peak-removed-bad: the check failed as it should

The old bad case of the kept-logic proof can't be refuted within the proof's
limits. Run again with bit 40 compared, it ended after 667 s with no answer
(exit 2), because the checker's search for a relation between the registers
had used up its share of the budget at 664 s::

    equivalence: FAIL (exit 2), log in .../peak/base/equiv_kept_bit40

Bit 40 first differs when a tile's record is written, which needs a whole
tile in (512 cycles at two lanes) and the solve after it. The 35 peak flops
have no partner in the 1.0 netlist, so the checker would have to search at
least that deep from reset. The target accepted that end as a failure,
although it shows nothing about the proof's power. The new case turns
``_103184_``, the NOR2 that drives the output buffer of ``rec_tvalid`` in the
base revision's ECO netlist, into an OR2, so that the port is inverted from
the first cycle after reset. The target now fails unless the checker reports a
difference (exit 1) that names ``rec_tvalid``. No answer, a time-out or a
refused input does not count. The proof refuted it in 98 to 110 s, against a
limit of 3,600 s::

    peak-kept-bad: the proof ended after 105 s
    peak-kept-bad: the proof finds rec_tvalid inverted, as it should

The checker's own lines of both runs are quoted in Tools, section Equivalence.

``make peak-kept-base`` still passes on the ECO netlist (about two minutes).

What was not done
-----------------

The sign-off runs of both 1.1 configurations so far were made from the working
tree (trial runs, ``runs/release_1_1.rst``), not from a clean checkout of a
release commit.

After P4 and P5 the sign-off was not run again, and ``make peak-kept-eco`` and
the equivalence proofs against the patched RTL were not repeated, since the
netlists are the same bytes.
