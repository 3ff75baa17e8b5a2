Hand-off views and their read-back
==================================

Both revisions are handed over, so ``make handoff`` writes the views of each into a folder of its own under
``build/cre/handoff``. The base folder ``base/`` is written at 1000 ps from ``final.odb``, ``4_route.spef`` and
``final.gds``, and the ECO folder ``eco/`` at 952 ps from ``eco/7_eco.odb``, the round's own extraction
``eco/7_eco.spef`` and ``eco/7_eco.gds``. Each Liberty view is written in a session that loads its corner alone,
from the SDC without its ``set_driving_cell`` lines. Earlier only the base had views, in one folder.

Run H1 is ``make handoff`` followed by ``make handoff-check`` and ``make handoff-check-bad`` on the layouts in the
build folder, which ``make gds eco`` had built from the flow of commit ``33033fd``. Its route stage read setup
+26.9 ps and hold +10.2 ps at 952 ps with 85,768 logic cells, and its ECO round touched 61 cells, the figures of
runs L13 and E2. The views of both revisions took 1 min 53 s with 3 threads, the check about 8 minutes and the
bad input about 90 s. The check ran twice with the same figures, and the views written between the two runs had
the same SHA-256 sums as before.

Read-back
---------

The check (``scripts/handoff_check.py`` with ``scripts/port_timing.tcl``) runs OpenSTA twice at each corner, with
3 threads. The flat session reads the hand-off netlist ``cre_top.v`` with ``cre_top.spef``, the corner's LVT and
SLVT libraries and the SRAM's typical view. The view session reads a wrapper that holds ``cre_top`` as the one
cell of the view, with the same libraries for the driving cells. Both read ``constraints/cre_func.sdc`` with the
built tree, at the period of the revision's hand-off SDC. That SDC itself names the reference registers by
instance and so cannot be read around the view. Each session reports the worst setup and hold slack of every
port group, and the check fails when a group differs by more than the tolerance, or when a group, a corner or a
report is missing.

The SDC counts port delays from the clock arrival at the register nearest the tree's mean. Around the view the
sign-off's SDC helper takes the view's clock pin for that register, so every delay would count from about 4 ps
instead of about 300 ps at SS. The view session therefore drops that reference pin and adds the reference
register's flat arrival to each delay, the late one to ``-max`` and the early one to ``-min``, as OpenSTA takes a
reference pin's arrival on the path's own side. At SS the base's references were::

    reference clk early 262.744751 late 301.811798 u_buffer.g_slot[0].bank_enable[0]$_DFF_P_/CLK
    reference clk_reg early 260.648376 late 296.224976 u_regs.act_ridge[2]$_SDFFE_PP0P_/CLK

A first read-back with the SDC's derates taken off the view's cell read every output group 19 to 24 ps better
than flat timing at SS, while the inputs agreed within 5 ps::

    FAIL ss px_ready setup flat 165.96 view 189.67 difference +23.71
    FAIL ss stream_out setup flat 191.86 view 216.19 difference +24.33
    FAIL ss stream_out hold flat 97.11 view 116.10 difference +18.99
    FAIL ss s_axi_out setup flat 842.18 view 866.30 difference +24.12

The clock-to-output arcs of the views carry no on-chip variation, while their setup and hold constraints
include it. With the SDC's 5% cell derate left on the view's cell, as the check now reads it, the outputs agree
within 0.8 ps. The top must likewise keep its cell derate on the block's instance.

Tolerance
---------

Every group agrees within 1.2 ps at every corner but one, the setup of the register port's inputs. Its worst
path runs from ``s_axi_araddr[9]`` through the address decode to ``u_regs.s_axi_rdata[0]``, 373 ps from the port
to the register at SS. The layout tool's own flat timing, from which the views are written, reads that path at
630.84 ps of slack, against 631.17 ps from the view and 635.83 ps from OpenSTA. The view is thus true to its
writer, and the 4.7 ps (1.3%) come from the two engines' delay calculation, for example 29.01 ps against
24.47 ps for the ``AO32x1`` at the end of the path, with its input wire. The tolerance is set to 6 ps, 1.5% of the longest port path
at SS (about 400 ps). The views alone keep within 1 ps, from table interpolation and the port's driving net.

Results
-------

Worst slack in ps of each port group in run H1, flat and from the view, and the difference (view less flat).
Base revision at 1000 ps:

=============  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======
Group          Check  SS flat  SS view  SS diff  TT flat  TT view  TT diff  FF flat  FF view  FF diff
=============  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======
px_in          setup    61.43    61.35    -0.08   156.46   156.41    -0.05   207.64   207.65    +0.01
px_in          hold     55.66    55.75    +0.09    34.68    34.72    +0.04    22.41    22.40    -0.01
px_ready       setup   165.96   165.78    -0.18   227.34   226.91    -0.43   262.11   261.78    -0.33
px_ready       hold    165.65   165.61    -0.04   116.54   116.53    -0.01    85.72    85.79    +0.07
stream_out     setup   191.86   191.13    -0.73   261.70   261.35    -0.35   303.16   302.97    -0.19
stream_out     hold     97.11    96.92    -0.19    67.18    67.18    +0.00    49.62    49.67    +0.05
stream_tready  setup    84.18    84.12    -0.06   183.72   183.63    -0.09   237.35   237.40    +0.05
stream_tready  hold     54.89    54.92    +0.03    30.85    30.88    +0.03    18.42    18.34    -0.08
s_axi_in       setup   635.83   631.17    -4.66   755.06   751.77    -3.29   815.11   812.45    -2.66
s_axi_in       hold     35.68    34.53    -1.15    18.85    18.68    -0.17    10.34    10.26    -0.08
s_axi_out      setup   842.18   841.45    -0.73   912.56   912.11    -0.45   952.38   952.23    -0.15
s_axi_out      hold    107.29   107.25    -0.04    73.66    73.58    -0.08    54.11    54.04    -0.07
rst_n          setup   162.32   162.25    -0.07   222.69   222.65    -0.04   255.05   255.02    -0.03
rst_n          hold     77.91    77.99    +0.08    48.73    48.74    +0.01    31.56    31.50    -0.06
=============  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======

ECO revision at 952 ps:

=============  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======
Group          Check  SS flat  SS view  SS diff  TT flat  TT view  TT diff  FF flat  FF view  FF diff
=============  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======
px_in          setup    41.27    41.20    -0.07   137.18   137.12    -0.06   188.44   188.46    +0.02
px_in          hold     54.70    54.79    +0.09    34.59    34.63    +0.04    22.41    22.40    -0.01
px_ready       setup   147.72   147.54    -0.18   208.23   207.79    -0.44   242.91   242.58    -0.33
px_ready       hold    166.60   166.57    -0.03   116.63   116.61    -0.02    85.72    85.79    +0.07
stream_out     setup   171.22   170.49    -0.73   240.19   239.84    -0.35   281.56   281.37    -0.19
stream_out     hold     98.07    97.88    -0.19    67.27    67.27    +0.00    49.62    49.67    +0.05
stream_tready  setup    61.62    61.56    -0.06   162.03   161.94    -0.09   215.75   215.80    +0.05
stream_tready  hold     53.93    53.96    +0.03    30.76    30.79    +0.03    18.42    18.34    -0.08
s_axi_in       setup   583.03   578.37    -4.66   702.26   698.97    -3.29   762.31   759.65    -2.66
s_axi_in       hold     35.68    34.53    -1.15    18.85    18.68    -0.17    10.34    10.26    -0.08
s_axi_out      setup   789.38   788.65    -0.73   859.76   859.31    -0.45   899.58   899.43    -0.15
s_axi_out      hold    107.29   107.25    -0.04    73.66    73.58    -0.08    54.11    54.04    -0.07
rst_n          setup   142.16   142.09    -0.07   203.40   203.36    -0.04   235.85   235.82    -0.03
rst_n          hold     76.95    77.03    +0.08    48.64    48.65    +0.01    31.56    31.50    -0.06
=============  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======

The groups are the pixel link inputs ``px_*`` (``px_in``), ``px_ready``, the stream outputs ``res_*`` and
``rec_*`` (``stream_out``), ``res_tready`` and ``rec_tready`` (``stream_tready``), the register port's inputs and
outputs and ``rst_n``. The worst ``px_in`` setup path is ``px_valid`` into the next ``px_ready``, as the
integration notes describe. Both checks ended with::

    handoff check: base: PASS, every group within 6 ps at ss tt ff
    handoff check: eco: PASS, every group within 6 ps at ss tt ff
    handoff-check: PASS, both revisions at every corner

Bad input
---------

``make handoff-check-bad`` takes 10 ps off every hold constraint of a copy of the base's FF view
(``tests/cases/handoff/hold_shift.txt``), so that the copy hides 10 ps of hold at every input, as a view with the
slow corner loaded would hide it at the top. The check failed on exactly the four input groups, and the target
passed::

    liberty shift: moved 221 timing groups (hold_rising by -10 ps) into build/cre/handoff/check/bad/cre_top_ff.lib
    FAIL ff px_in hold flat 22.41 view 32.40 difference +9.99
    FAIL ff stream_tready hold flat 18.42 view 28.34 difference +9.92
    FAIL ff s_axi_in hold flat 10.34 view 20.26 difference +9.92
    FAIL ff rst_n hold flat 31.56 view 41.50 difference +9.94
    handoff-check-bad: the check failed as it should

Once, by hand, the base's FF view was also written in a session with both corners loaded, naming the FF corner to
the writer, which refuses to write a view in such a session without a corner (STA-0103). That view equalled the
one-corner view except for its ``minimum_period``, 925.11 ps (the SS figure) against 550.45 ps. Port timing does
not read that figure, so the check would pass such a view.

Not checked
-----------

The check compares port slack in the functional mode only. It leaves out the scan ports and the shift mode, the
views' minimum period, pulse widths, clock tree latencies, pin capacitances and transition limits, and the
abstract against the GDS. The flat figures are OpenSTA's on the hand-off netlist, not the sign-off's, and no chip
flow has read the views. The SRAM has a typical view only, so every figure that depends on it is an estimate,
although no port path in the tables passes through a macro.
