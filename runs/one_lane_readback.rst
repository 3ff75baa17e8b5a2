One-lane derivative: the read-back miss of its timing views (probe R1)
=====================================================================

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
