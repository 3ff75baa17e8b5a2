Solver cells in the read channels
=================================

The macro field has three channels, 14.06 um wide, between the facing macro columns of each slot. The
specification (section "Floorplan") puts the slot's address, write-data and read-data registers and its bank mux
there, so that one 140-bit row leaves each channel. The README picture shows solver cells (orange) filling the
upper half of every channel. This record measures what stands there in the release 1.0 base layout, the routing
congestion in and around the channels and the slack of the read path, and concludes that the solver cells cost
nothing measurable, so the floorplan stays as it is.

Layout and commands
-------------------

Every figure comes from the base layout of run L13 in ``build/cre``, the layout that run S5 signed off for release
1.0, built by the flow of commit ``54ecd2e`` (the flow, constraints and settings are unchanged since). The cells
were counted on ``final.def``, timing was run on ``final.odb`` with the route stage's extraction
``4_route.spef``, and the global route was run on ``3_cts.odb``. The layout has 86,090 placed cells besides the
macros, as in the README, and the README picture drawn again from this ``final.def`` is identical to
``doc/images/layout.png``. The extraction in the sign-off's folder belongs to an earlier layout (its DEF lacks the
315 buffers of the post-route hold repair), so it was not used. No database was written.

Every figure below is printed by one command from the checkout::

    THREADS=2 OUT=build/floorplan_channels PICTURE=doc/images/layout_channel_congestion.png \
        scripts/floorplan_channels.sh

It runs these scripts, and takes about 20 seconds:

* ``scripts/channel_cells.py`` counts the cells of each channel half by unit. Synthesis keeps the unit's name on
  registers alone, so the other cells get the README picture's colouring (the net vote of
  ``scripts/region_picture.py``). It writes ``channel_cells.txt``.
* ``scripts/channel_congestion.tcl`` routes ``3_cts.odb`` globally in the router's session and reads each gcell's
  usage and capacity, writing ``congestion.txt`` and ``congestion_map.csv``. ``scripts/congestion_picture.py``
  draws the map.
* ``scripts/channel_timing.tcl`` times the read path at SS with ``constraints/cre_func.sdc`` at each period in
  ``PERIODS`` (1000 and 952 ps) and measures the routed read-data wires (``timing_1000.txt``,
  ``timing_952.txt``).

``scripts/channel_boxes.tcl`` finds the channels from the placed macros for both Tcl scripts.

What stands in the channels
---------------------------

Each channel box runs from the south core edge to the top of the field (2.16 to 129.12 um) and is split at
65.64 um. Density is the cell area over the rows between the macro halos (11.9 um wide).

=======  =====  =====  =================  ===================  =============  =======
Channel  Half   Cells  Solver registers   Solver cells         Solver share   Density
                       (by name)          (picture colour)     of cell area
=======  =====  =====  =================  ===================  =============  =======
0        upper  4,041  394                2,939                76.0%          70.6%
0        lower  3,607  126                520                  16.2%          68.1%
1        upper  3,610  290                3,369                95.7%          65.6%
1        lower  3,686  87                 1,556                38.7%          72.6%
2        upper  3,370  298                2,593                77.7%          65.0%
2        lower  3,066  4                  56                   1.5%           63.3%
=======  =====  =====  =================  ===================  =============  =======

The orange in the upper halves is solver logic: 982 solver registers by name and the logic between them. The
lower halves hold the tile buffer's own registers (446, 431 and 249 by name), synthesis logic in channel 2 (362
registers), and in channel 0 some ingest registers (91, among them ``u_ingest.px_ready``).

The read-data registers (``u_buffer.channel_row``) stand in the lower halves, 405 of the 420. Only word 2 has its
read pins in the upper halves (87 to 105 um), and its registers sit at a median height of 51 to 57 um, 30 to 50 um
below them, with 5 of the 12 a slot in the upper half. Of slot 2's registers, 65 stand in channel 1 (45 of word 1,
10 each of words 0 and 2), beside 108 of the 140 slot mux registers (``u_buffer.rd_data``). The read path in the
upper halves is therefore word 2's read wires on their way down and 15 of its registers.

The solver is there because the placer spread it, not by design. The flow has no fence, region constraint or
placement blockage for any unit. ``flow/place.tcl`` only starts each unit's cells inside its region and lets
global placement move them, and ``flow/floorplan.tcl`` places no keep-out but the taps' macro halo. The solver's
region (the north band over the two eastern pairs, 130.0 x 30.2 um, 3,924 um2) is smaller than the solver's
4,458 um2 of cells, and ``place_report.txt`` gives the solver's cells at placement as 100.9% of the band's area.
At the placement density of 68% the band holds about 2,670 um2, so at least 40% of the solver has to stand
elsewhere.

=========================================  ===========  =====
Where the solver's cells stand             Area (um2)   Share
=========================================  ===========  =====
north-east band (its region)               1,415        31.7%
channel upper halves                       1,261        28.3%
north-west band                            815          18.3%
west band                                  454          10.2%
channel lower halves                       303          6.8%
east band                                  211          4.7%
=========================================  ===========  =====

Congestion
----------

The global route of ``3_cts.odb`` ended with no overflow (14 tracks short after rip-up and reroute, 2 after the
first extra round, none after the second), as did the route stage's own global route in ``route.log`` (16, 1,
none). The tightest gcell it names is at (165.3, 4.6) um, over a macro of the south row and not in a channel. The
table gives usage over capacity per layer in percent, summed over the gcells of each box. Usage includes
blockages, as the congestion heat map of OpenROAD does. The channel boxes leave out the 1.08 um halo on each side,
where the macros block M2 to M4.

==================  =====  =====  =====  =====  =====  =====
Box                 M2     M3     M4     M5     M6     M7
==================  =====  =====  =====  =====  =====  =====
channel 0 upper     47.4   60.5   38.0   57.9   33.5   60.1
channel 0 lower     45.9   49.7   36.3   45.6   32.0   45.9
channel 1 upper     47.6   49.2   45.0   44.8   42.2   41.4
channel 1 lower     52.2   56.2   43.6   51.8   40.0   50.0
channel 2 upper     47.0   51.0   37.9   47.4   33.0   43.7
channel 2 lower     45.7   49.3   38.0   45.7   33.3   41.8
north band          50.9   36.9   52.1   36.0   45.5   24.6
east band           45.1   42.7   30.5   42.1   21.7   37.4
west band           44.5   49.2   38.3   48.5   31.0   43.9
whole core          65.0   63.4   61.4   37.3   39.8   31.5
==================  =====  =====  =====  =====  =====  =====

No channel gcell is full on M4, M5 or M6. On M2 and M3 at most 10 gcells a half are full, and on M7 the full
gcells of channels 0 and 1 are one gcell column under an M7 power strap. Channel 0's upper half is the busiest,
at about 60% on the vertical layers M3, M5 and M7.

.. image:: ../doc/images/layout_channel_congestion.png
   :width: 640

``doc/images/layout_channel_congestion.png`` is drawn by the command above. The left panel sums M2 to M4, the
right panel M5 to M7, each square 2 x 2 gcells (1.14 um). The colours go in steps of 10%, white below 10%, blue
from 10 to 50%, orange to dark brown from 50 to 100%, and purple for full squares, which on the left are the macros'
blockage. The scale under the left panel runs from 0% to full. Macros are outlined in black and the channel
regions in red.

Read path timing
----------------

The table gives setup slack in ps at SS with the SDC's derates, on the route stage's extraction. Every path but
the design's worst at 1000 ps is a clk-to-clk path, so its slack at 1000 ps is 48 ps more than at 952 ps. The
design's worst at 1000 ps is the pixel input path to ``u_ingest.px_ready``, a register that stands in channel 0's
lower half.

==============================================================  ==========  =========
Stage (worst path)                                              1000 ps     952 ps
==============================================================  ==========  =========
macro read data to read-data register, slot 0                   +598.1      +550.1
macro read data to read-data register, slot 1                   +609.1      +561.1
macro read data to read-data register, slot 2                   +576.8      +528.8
read-data register to slot mux register, worst slot (0)         +480.1      +432.1
slot mux register to synthesis lanes                            +651.0      +603.0
channel registers to solver data pins                           no path     no path
write registers to macro inputs, worst slot (2)                 +538.0      +490.0
paths through logic in channel upper halves, worst (channel 2)  +85.3       +37.3
solver, worst                                                   +74.9       +26.9
whole design                                                    +60.1       +26.9
==============================================================  ==========  =========

The worst macro read is in the south row (slot 2, word 0), not under the upper halves::

    239.80  547.11 ^ u_buffer.g_slot[2].g_bank[0].g_word[0].u_sram.u_macro/rd_out[14] (fakeram_256x64)
     91.38  638.49 ^ _102295_/Y (AO331x1_ASAP7_75t_L)
      4.40  642.89 ^ u_buffer.channel_row[2][14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                    528.79   slack (MET)

The channel registers meet solver registers only at scan inputs, where the scan chains join them, and the table
leaves those out. The worst path through the upper halves' logic is a solver path of the square-root unit
(``u_solver.u_rsqrt.y0_3[2]`` to ``y0q0_4[32]``) at +37.3 ps at 952 ps, 10.4 ps better than the solver's worst
path, whose registers stand in the north-west band.

Routed length of the read-data nets, in um (two macro outputs per row bit for words 0 and 1, and the 12 used bits
of word 2 on both banks):

==========================  ===========  ===========  ===========
Nets, mean / max            Slot 0       Slot 1       Slot 2
==========================  ===========  ===========  ===========
macro word 0 outputs        9.7 / 23.5   8.3 / 17.7   14.9 / 72.8
macro word 1 outputs        16.6 / 59.2  31.4 / 48.3  50.8 / 94.6
macro word 2 outputs        33.1 / 85.5  40.5 / 66.7  67.4 / 119.7
read-data register outputs  50.8 / 91.2  13.0 / 67.0  37.0 / 89.1
==========================  ===========  ===========  ===========

The read data takes 34.3 mm of wire in all, 3.9% of the 875.8 mm routed.

Conclusion
----------

The solver cells in the channels' upper halves are placer spread and not part of the plan. They are there because
the solver's region is smaller than the solver and nothing fences them out. They cost nothing that these reports
show. Every read stage has at least +432 ps of setup slack at 952 ps, no channel register feeds the solver, the
channels route with no overflow and at most about 60% usage on any layer, and the solver paths through the
channels keep 10 ps more than the solver's worst. The one visible effect is wire. The read-data registers of words
1 and 2 stand below their macros, so their macro outputs run 17 to 67 um on average against 8 to 15 um for word 0,
with no effect on timing. This layout cannot tell whether the solver cells pushed those registers down or the
slot mux register at the south end of channel 1 pulled them.

The floorplan therefore stays as it is, and release 1.0's databases are not touched. If a later revision needs
the upper halves for the channels' own logic, the solver's region has to grow first, because a fence on the
present band could not hold the solver at the placement density.

Not measured
------------

* Hold at FF, and timing at the sign-off's own extraction of this layout. The sign-off passed hold and setup on
  it in run S5.
* The power of the longer read wires.
* A placement with the channels kept clear of the solver, which would have needed a new layout run. The cost
  above is therefore the margin left on this layout, not a comparison with another floorplan.
