One-lane derivative: the read-back miss of its timing views (probe R1)
======================================================================

The read-back of the derivative's timing views (``make one-lane-handoff-check``)
fails three items at 952 ps, on the pessimistic side::

    FAIL ss stream_tready setup flat 45.28 view 36.21 difference -9.07
    FAIL ss s_axi_in setup flat 496.15 view 490.03 difference -6.12
    FAIL tt stream_tready setup flat 150.49 view 144.18 difference -6.31

Every other group and corner agrees within 3 ps, and every hold item within
3 ps. The figures are those of runs N2, S11 and S13, whose derivative layouts
are byte for byte the same (``final.def`` sha256 ``83b16d2530b8...``).

Probe R1 looked for the cause on the derivative's hand-off views of run S13.
Its scripts were written for the probe in a scratch folder and are not in the
repository; what they ran is given here.

What was run
------------

1. The read-back's own flat and view timing at SS and TT (``scripts/handoff_check.py``
   with ``scripts/port_timing.tcl``), in a copy whose timing script also set
   OpenSTA's ``sta_crpr_enabled`` to 0 and printed the full path of the worst
   setup path from ``rec_tready`` and from ``s_axi_araddr[9]``, in both modes.
2. Flat timing of the same netlist, extraction and constraints at SS in the
   static timing tool (``sta``) with each of its delay calculators
   (``set_delay_calculator``): ``dmp_ceff_elmore`` (its default, which the
   read-back uses), ``arnoldi``, ``prima`` and ``dmp_ceff_two_pole``.
3. Flat timing at SS in the layout tool's own timer, the one that writes the
   views: the routed database ``final.odb``, the SS cell views, the functional
   constraints with their driving cells, and the hand-off extraction, then
   ``report_checks`` from the same two ports.

What it showed
--------------

Turning the common-path credit off changed no flat slack in the read-back
(45.28 ps at SS either way): a port delay counted from a reference register's
clock pin gets no such credit here, so that is not the cause.

The view agrees with the timer that wrote it. At SS the worst setup slack from
each port, in ps:

=======================================  ===============  ==================
Timing                                   ``rec_tready``   ``s_axi_araddr[9]``
=======================================  ===============  ==================
view, read-back (static timing tool)     36.21            490.03
flat, layout tool's timer                38.71            489.91
flat, static timing tool, default        45.28            496.15
flat, static timing tool, ``arnoldi``    47.00            493.59
flat, static timing tool, ``prima``      48.59            499.19
flat, static timing tool, two-pole       58.76            518.50
=======================================  ===============  ==================

Both flat runs of the ``rec_tready`` path take the same cells to
``u_synth.u_record_fifo.out_data[21]``. Stage by stage they agree within 0.2 ps
but at one: the ``AO32x1`` gate ``_100965_``, driven by ``rebuffer7688``, a
``BUFx3`` with 19 loads whose output slew is 89 ps. The static timing tool gives
that stage 3.7 ps of wire and 48.5 ps of cell delay, the layout tool's timer
61.0 ps in all, 8.9 ps more. The launching reference register's clock arrives
2.5 ps earlier in the layout tool's timer, which leaves 6.6 ps between the two
flat results. The view reads 2.5 ps less than the layout tool's flat timing,
within the read-back's tolerance of 6 ps; that rest was not traced.

So the miss is a difference between two timers' delay calculation on a slow,
widely loaded net, carried into the view by the timer that writes it, and not
a fault of the view or of the layout: both timers give the path positive slack
at 952 ps, the sign-off's slack check passes, and the grade timing at 1,000 ps
passes with the static timing tool. The delay calculators of the static timing
tool alone spread over 13 ps on this path.

A fourth step swapped ``rebuffer7688`` for a ``BUFx6f`` in both timers'
sessions (``replace_cell``), with the same extraction and no placement or
routing change, and timed again from ``rec_tready``. The worst path then moves
to the sibling net of ``rebuffer9980`` (a ``BUFx5``), and the two timers give it
56.02 ps (static timing tool) and 55.73 ps (layout tool's timer), 0.3 ps apart.
So the gap on this port group lies in that one net's stage. The swap is an
estimate on unchanged wires and was not made in the layout.

What was not done
-----------------

The tolerance of the read-back was not changed, and the read-back still
compares against the static timing tool's default calculator, so the item
stays open in ``signoff/pending`` under ``one_lane_handoff_check``. No repair
of the ``rebuffer7688`` net (a stronger driver or a split of its 19 loads) was
made in the layout, since release 1.2's layout is signed off as it stands; the
fourth step suggests that such a repair would bring ``stream_tready`` within
the tolerance. The ``s_axi_in`` item (6.12 ps at SS, 6.24 ps between the two
flat timers) was not traced to a stage. Which of the delay calculators is closest to a circuit simulation of
the stage was not measured.

Probe R2
--------

Probe R2 continued probe R1 on the same hand-off views of run S13. It traced
the register port's item to one stage, found what the two timers do differently
at that stage and at R1's, and estimated a repair by two resizes. Its scripts
were written for the probe in a scratch folder and are not in the repository.

What was run
~~~~~~~~~~~~

1. Flat timing at SS in both timers, set up as in probe R1: the worst setup
   slack from every input of the register port (the read-back's ``s_axi_in``
   group), the worst path in full with the load, fanout and slew of every
   stage, and ``report_dcalc`` on the stage where the two timers part.
2. The read-back's port groups at SS, TT and FF in the layout tool's timer,
   once as it writes the views and once with its extra delay for tied inputs
   (two inputs of one gate on one net) turned off.
3. Candidate resizes by ``replace_cell`` in both timers' sessions on the
   hand-off extraction, at SS, TT and FF: each port group's worst setup and
   hold slack, the worst slack of the whole block, and the worst hold slack
   through each resized cell at FF.
4. For the chosen pair, timing views written by the view script's own steps
   with the two cells swapped after the extraction is read, a copy of the
   hand-off netlist with the same two masters, and the read-back itself
   (``scripts/handoff_check.py``, tolerance 6 ps) on that folder at 952 ps and
   1,000 ps. Without swaps the same steps gave SS views equal byte for byte to
   the released ones at both periods.

What it showed
~~~~~~~~~~~~~~

Every address input of the read decode, ``s_axi_araddr[2]`` to ``[11]``, reads
6.24 ps less in the layout tool's timer, and their worst paths share the
endpoint ``u_regs.s_axi_rdata[8]``. On the worst one, from ``s_axi_araddr[9]``,
the stages up to and including the ``NAND2x1`` gate ``_066352_`` agree within
0.1 ps and the clock reference within 0.2 ps. The last stage differs by 5.98 ps
(derated delays, SS):

================  ============  =====  =========  =========  ======  ======
Stage output      Cell          Loads  Load (fF)  Slew (ps)  Static  Layout
================  ============  =====  =========  =========  ======  ======
``rebuffer7308``  ``BUFx4``     32     25.90      71.0       56.71   56.77
``_066351_``      ``OA211x2``   1      2.24       24.6       48.72   48.72
``_066352_``      ``NAND2x1``   2      3.60       53.0       34.44   34.45
``_066353_``      ``AO32x1``    1      0.58       18.3       32.22   38.21
================  ============  =====  =========  =========  ======  ======

The two loads of ``_066352_`` are the inputs A2 and A3 of ``_066353_``, which
synthesis tied to one net. Both timers read the same table value for the rising
arc (30.69 and 30.71 ps before derate, at 53 ps input slew). The layout tool's
timer then adds 5.68 ps because it takes the two inputs as changing at the same
time, while the static timing tool times each input alone. Probe R1's stage is
the same case: ``_100965_`` has B1 and B2 tied to the 19-load net of
``rebuffer7688``, and the added delay there is 8.45 ps, 8.87 ps derated, which
is the 8.9 ps that R1 found. The slow slew sets the size of the term but is not
its cause: it was 8.45 ps at 89 ps of input slew, 5.68 ps at 53 ps and 4.20 ps
at 34 ps, so a stronger driver shrinks it and does not remove it.

With that extra delay turned off, the layout tool's flat slack at SS reads
495.87 ps for the register port against 496.15 ps in the static timing tool.
The stream ready inputs read 47.73 ps against 45.28 ps. That rest lies in the
reference arrival from which the port delays count, which the static timing
tool puts 2.5 ps later on ``clk`` at SS than the layout tool's timer does. The
read-back moves the view's port delays by the static timing tool's arrival, so
this also accounts for the 2.5 ps between the view and the layout tool's flat
result that probe R1 left untraced.

The two groups' paths share no cell, so each needs its own resize. The pair
below brings every item within the tolerance:

================  ===========  ============  ====================  ============  =============
Instance          From         To            Location (um)         Loads         Width (um)
================  ===========  ============  ====================  ============  =============
``rebuffer7688``  ``BUFx3``    ``BUFx6f``    225.828, 52.920, N    19            0.324 to 0.540
``_066352_``      ``NAND2x1``  ``NAND2x2``   70.902, 147.690, FS   2, one gate   0.324 to 0.540
================  ===========  ============  ====================  ============  =============

Both stay LVT. The worst setup slack of each cell's group in flat timing, in
ps, static timing tool / layout tool's timer:

=====================  ======  =====================  =====================
Group                  Corner  Before                 After both swaps
=====================  ======  =====================  =====================
``stream_tready``      SS      45.28 / 38.71          56.02 / 55.73
``stream_tready``      TT      150.49 / 141.33        156.41 / 150.45
``stream_tready``      FF      204.13 / 199.59        208.77 / 204.53
``s_axi_in``           SS      496.15 / 489.91        504.05 / 499.36
``s_axi_in``           TT      650.13 / 645.80        654.66 / 651.35
``s_axi_in``           FF      733.66 / 730.47        736.50 / 734.05
=====================  ======  =====================  =====================

Each swap changes only its own group. The read-back on the estimated views,
view minus flat in ps at 952 ps:

======  =================  =============  ===============
Corner  Item               Released       With both swaps
======  =================  =============  ===============
SS      ``stream_tready``  -9.07 (FAIL)   -2.79
SS      ``s_axi_in``       -6.12 (FAIL)   -4.56
TT      ``stream_tready``  -6.31 (FAIL)   -3.11
TT      ``s_axi_in``       -4.25          -3.22
FF      ``stream_tready``  -2.71          -2.41
FF      ``s_axi_in``       -3.09          -2.36
======  =================  =============  ===============

Every other item, hold included, reads as released, and the views at 1,000 ps
give the same differences within 0.01 ps and pass. In the static timing tool
the worst setup and hold slack of the block does not change at any corner (hold
at FF stays 9.79 ps). The worst hold slack through the resized cells at FF
falls from 69.26 to 62.23 ps (``rebuffer7688``) and from 46.64 to 43.84 ps
(``_066352_``).

Other candidates did less. An ``AO32x2`` for ``_066353_`` widened the register
port's gap to 6.64 ps in flat timing. An SLVT ``NAND2x1`` for ``_066352_``,
which would need no space, left 5.78 ps. ``BUFx5`` and ``BUFx4f`` for
``rebuffer7688`` left 2.20 and 4.16 ps between the flat results at SS, against
0.29 ps for ``BUFx6f``.

Each swap adds 0.216 um, four sites. ``rebuffer7688`` sits between 0.324 um of
decap to its west and 0.270 um of decap and filler to its east, so it grows in
place. ``_066352_`` has 0.162 um of filler to its west and the flop
``u_regs.shadow_thresh_neg[3]`` against its east edge. It needs one more site,
so the inverter ``_065461_`` to its west, which has a one-site filler on its
own west side, moves by one site, or the placer moves one of the two cells.

What was not done
~~~~~~~~~~~~~~~~~

No cell was changed in the layout. The figures are estimates on unchanged wires
and extraction, and the moved pins, the moved neighbour and the rerouted nets
will shift them. The repair round itself (placement, routing, equivalence,
sign-off and the read-back on its own views) was not run. After the swaps the
register port keeps 4.56 ps of difference at SS, 1.44 ps inside the tolerance,
from the same tied pair. The netlist holds 10,307 gates with two inputs on one
net (4,680 of them ``AO32x1``), and the differences of 2 to 3 ps left in other
groups were not traced to stages. The new worst paths of ``stream_tready`` at
TT and FF were not traced stage by stage. Which treatment of tied inputs is
closer to a circuit simulation was not measured.

Read-back round (run R3)
------------------------

Release 1.3 makes probe R2's two resizes on the derivative's routed layout as
a timing ECO round, ``eco/readback.tcl`` (``make one-lane-readback``). The
round runs the project's round script on ``final.odb`` at 952 ps: both clock
trees are held, the two cells take their new masters, the touched cells alone
are legalized with every other cell locked, their nets are routed again, and
the rows are filled again. Hold repair runs with a margin just under zero,
since at a margin of 5 ps it padded 32 ends that already met hold (9.8 ps at
FF) with buffers. ``rebuffer7688`` grew in place. The ``NAND2x2`` of
``_066352_`` did not fit its place and moved 0.108 um east and one row
south, which the frozen table of ``signoff/cre_one_lane.toml`` lists. Lines of
the round's report::

   cells_resized 2
   buffers_added 0
   cells_displaced 1
   nets_rerouted 5
   route_faults 0
   after_ss_setup_wns_ps 33.6
   after_ff_hold_wns_ps 9.8

The read-back on the round's own views (``make one-lane-handoff-check``) then
passes at both periods and every corner. The items that missed, view minus
flat in ps:

======  =================  ==================  ============================
Corner  Item               Release 1.2 (S13)   Read-back round, 952 / 1000
======  =================  ==================  ============================
SS      ``stream_tready``  -9.07 (FAIL)        -3.09 / -3.09
SS      ``s_axi_in``       -6.12 (FAIL)        -4.52 / -4.52
TT      ``stream_tready``  -6.31 (FAIL)        -3.11 / -3.11
TT      ``s_axi_in``       -4.25               -3.18 / -3.18
======  =================  ==================  ============================

The routed result is within 0.4 ps of probe R2's estimate. The register port
keeps 4.5 ps of difference at SS, 1.5 ps inside the tolerance, from the same
tied pair, which a stronger driver shrinks but does not remove. The round's
netlist is proved equal to the derivative's RTL (``make one-lane-equiv``), and
the derivative's own checks pass on its layout (``make one-lane-checks``). The
other tied inputs of the netlist were not changed.
