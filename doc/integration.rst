Integration notes
=================

The engine is delivered as one flat hard block, ``cre_top``, at ``LANES = 2``.
You instantiate it 16 times on the chip, one for each sensor tap. This page
lists what you need to place, clock, power and time it. From release 1.2 a
one-lane derivative serves taps that deliver one pixel a cycle, and section
*One-lane derivative* gives what differs for it. Port and register
behaviour is in the interface document (*Computed-reference engine
interface*).

Views
-----

The block ships in three speed grades, and release 1.1 adds one field to the
record stream: the tile's peak absolute residual in bits ``[50:40]`` of record
beat 0, where release 1.0 gives zero (*Computed-reference engine
specification*, section *Record*). Pins, outline, clock tree and abstract are
the same in both releases, so a chip that was built around release 1.0 takes
release 1.1 without a change at the top. Only the record's consumer sees the
new bits.

Release 1.4 gives the 1.00 and 1.05 GHz grades metal revision 1, a change
made in the metal layers alone. A residual clipped at +1023 then has
``flag_pos`` high at every positive threshold and counts in the record's
flagged pixel count (*Computed-reference engine interface*, section *Metal
revision 1*). Pins, pin order, outline and clock tree are the same as release
1.1's, so a chip built around release 1.1 takes release 1.4 unchanged at the
top. Only the consumers of the residual flags and of the record, and software
that reads ``PARAMS``, see the change. Both metal-fix revisions are
signed off in run S31, the release 1.4 sign-off. Their M1 mask is that of
the spare bases; only the masks of M2 to M7 and V1 to V6 change
(*Spare-cell bases and metal-only fix*, a run record).

Every later revision is made on the routed database of an earlier one. The base
revision (1.00 GHz) and the ECO revision (1.05 GHz) of release 1.0 differ only
by the sizing, threshold swaps and buffers of the timing ECO. Release 1.1 of
each is that revision's release 1.0 database with the functional ECO on it
(``eco/peak.tcl``). Release 1.3's fast revision (1.10 GHz) is release 1.1's ECO
revision after a second timing ECO round at 909 ps (``eco/round2.tcl``), with
the same function, pins, outline and clock tree. Release 1.4 adds 60 clusters
of spare cells to each 1.1 revision (``eco/spare.tcl``, the spare base, see
*Computed-reference engine specification*, section *Spare cells*) and wires
metal revision 1 from them (``eco/metal.tcl``). A chip built for the 1.00 GHz
grade takes metal revision 1 on the spare base, a chip built for the 1.05 GHz
grade takes metal revision 1 on the spare ECO base, and a chip built for the
1.10 GHz grade keeps release 1.3's fast revision, which is metal revision 0.
``make handoff handoff-peak handoff-fast handoff-metal`` builds the views of
all seven revisions from the committed files, each into a folder of its own:

=================================  ============  =======  ==========================================
Folder                             Revision      Clock    Built from
=================================  ============  =======  ==========================================
``build/cre/handoff/base/``        1.0 base      1000 ps  ``final.odb``, ``4_route.spef``,
                                                          ``final.gds``
``build/cre/handoff/eco/``         1.0 ECO       952 ps   ``eco/7_eco.odb``, ``eco/7_eco.spef``,
                                                          ``eco/7_eco.gds``
``build/cre/handoff/peak_base/``   1.1 base      1000 ps  ``build/peak/base/8_peak.odb``,
                                                          ``8_peak.spef``, ``8_peak.gds``
``build/cre/handoff/peak_eco/``    1.1 ECO       952 ps   ``build/peak/eco/8_peak.odb``,
                                                          ``8_peak.spef``, ``8_peak.gds``
``build/cre/handoff/fast/``        1.3 fast      909 ps   ``build/fast/9_round2.odb``,
                                                          ``9_round2.spef``, ``9_round2.gds``
``build/cre/handoff/metal_base/``  1.4 base      1000 ps  ``build/metal/base/11_metal.odb``,
                                                          ``11_metal.spef``, ``11_metal.gds``
``build/cre/handoff/metal_eco/``   1.4 ECO       952 ps   ``build/metal/eco/11_metal.odb``,
                                                          ``11_metal.spef``, ``11_metal.gds``
=================================  ============  =======  ==========================================

Software tells a metal revision 1 part by ``PARAMS[11:8]``, which reads 1
there and 0 in every other part. The grades of release 1.4 take these
databases:

=========  ================================================  ========================  ==============
Grade      Database                                          Sign-off configuration    ``PARAMS``
=========  ================================================  ========================  ==============
1.00 GHz   1.4 metal revision 1 on the spare base,           ``cre_metal``             ``0x00000102``
           ``metal/base/11_metal``
1.05 GHz   1.4 metal revision 1 on the spare ECO base,       ``cre_eco_metal``         ``0x00000102``
           ``metal/eco/11_metal``
1.10 GHz   1.3 fast, ``fast/9_round2``                       ``cre_fast``              ``0x00000002``
=========  ================================================  ========================  ==============

Every part before release 1.4 reads ``0x00000002`` too, and the one-lane
derivative reads ``0x00000001`` at both of its grades. The 1.1 databases of the
1.00 and 1.05 GHz grades (``peak/base/8_peak`` and ``peak/eco/8_peak``, signed
off by ``cre_peak`` and ``cre_eco_peak``) stay as they are for chips that keep
metal revision 0.

Each folder holds the same files, written from that revision's routed database
and its own extraction:

============================  ==========================================================
View                          Use
============================  ==========================================================
``cre_top.gds``               layout, merged with the kit's cells and the SRAM abstracts
``cre_top.lef``               abstract for placement and routing at the top
``cre_top_{ss,tt,ff}.lib``    timing views, one for each corner (libraries
                              ``cre_top_base_ss`` to ``cre_top_metal_eco_ff``,
                              named by folder and corner)
``cre_top.v``                 routed netlist with scan stitched, without fill, decap
                              and tap cells
``cre_top_physical.v``        the same with every cell and the power pins
``cre_top.spef``              parasitics of the routed block, for every corner, since
                              the kit has one set of extraction rules
``cre_top.sdc``               the block's functional constraints at the revision's
                              period
``views.sha256``              SHA-256 sums of the files above
============================  ==========================================================

Each timing view is written in a session that loads its corner alone, because
with several corners loaded the fast view would get the slow clock-to-output
and hide hold misses at the top. The views are written from the SDC without
its ``set_driving_cell`` lines, so no arc counts the clock port's driving cell.
Their setup and hold constraints include the block's 5% on-chip variation, but
their clock-to-output arcs do not. Keep your cell derate of 5% on the block's
instance (``set_timing_derate -cell_delay``), which then applies to those arcs
alone.

The port delays in ``cre_top.sdc`` count from the clock arrival at one register
of the block near the mean of its tree (``-reference_pin``), as the budgets
below do. Each timing view also gives the earliest and latest clock tree path
of ``clk`` and ``clk_reg`` at its corner.

``make handoff-check`` reads each timing view back into OpenSTA in a wrapper
that holds the block as the view's cell, with the revision's SDC, and compares
the worst setup and hold slack of every port group with flat timing of the
netlist and SPEF at the same corner. It fails when a group differs by more
than 6 ps or when a group or corner is missing. On the current views every
group agrees within 1.2 ps, except the setup of the register port's inputs,
which the views read up to 4.7 ps below flat timing. The run record
*Hand-off views and their read-back* gives the figures.
``make handoff-check-metal`` reads back the views of the two metal-fix
folders in the same way. On the views of runs W2 and W3 every group agreed
within 4.7 ps, the largest difference again on the setup of the register
port's inputs at SS.

Release 1.5 adds a power revision of the 1.05 GHz grade (``cre_power``),
laid out afresh from metal revision 1's RTL with clock gates added, so its
function and ``PARAMS`` (``0x00000102``) are those of metal revision 1. Its
outline and every pin's shape, layer and order are release 1.4's, copied from
the two-lane block's floorplan, so it drops into the place of either release
1.4 grade without a change at the top. Cells, placement, wires and the clock
tree are new, so its views and timing differ from release 1.4's, and its
masks are all new. The same database is timed at 1.000 ns as
``cre_power_base``. ``make handoff-power`` writes its views at both periods and
reads them back like ``make handoff-check``:

==========================================  =======  ========================================
Folder                                      Clock    Built from
==========================================  =======  ========================================
``build/power/cre/handoff/power_952/``      952 ps   ``build/power/spare/power/10_spare.odb``,
                                                     ``10_spare.spef``, ``10_spare.gds``
``build/power/cre/handoff/power_1000/``     1000 ps  the same database
==========================================  =======  ========================================

On the views of run G10 every port group agreed with flat timing within
4.8 ps at both periods, the largest difference again on the setup of the
register port's inputs at SS.

The power revision's clock tree has 244 more clock gates than release 1.4's,
18 of them on the SRAM clocks, so its insertion and skew are its own (section
*Timing budgets* gives the limits, and the README the measured figures). Its
workload power is given under *Power*.

Placement and pins
------------------

The outline is 3:2 with its long side east-west. The pixel link enters on the
west edge, both streams leave on the east edge, and the register port, clocks,
resets and scan ports are on the north edge. Place the block so that the
aligner is to its west and the classifier to its east. Signal pins use M4 to
M7. Nothing of the block's routing is above M7, and M8 and M9 hold only its
power grid.

Clocks and resets
-----------------

``clk`` and ``clk_reg`` must come from one clock controller, with ``clk_reg``
at half the frequency and its rising edges aligned to every second rising edge
of ``clk``. Paths between them are timed as ordinary single-cycle paths of
``clk``, so the skew between the two roots counts in full against them. The
block's insertion delay is at most 380 ps at every corner, so balance every
block of the chip to that figure. The block does not borrow skew.

In scan shift both clock ports take the 10 ns test clock in phase. Sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]``: fifteen on ``clk`` and one
on ``clk_reg``. The scan flops have an inverting output, so a chain may invert
its data; the chain table in the build folder gives each chain's length and
whether it inverts.

``rst_n`` and ``s_axi_aresetn`` are synchronous to their own clocks and active
low. Hold them for their minimum lengths (8 ``clk`` cycles and 4 ``clk_reg``
cycles). Apply ``s_axi_aresetn`` at power-up together with ``rst_n``, because
the register domain's state is undefined until it is reset. A core reset can
end a residual tile or a record without ``tlast``, so reset the classifier's
stream inputs with ``rst_n``.

Timing budgets
--------------

The block meets the budgets below at the slow corner with 5% on-chip variation
and the specification's uncertainties. They count from the mean clock arrival
at the block's registers.

============================  ====================  ==========================  ==========================
Interface                     Share of period       Left to the top (1.05 GHz)  Left to the top (1.10 GHz)
============================  ====================  ==========================  ==========================
pixel link inputs             40% inside            60% (571 ps)                60% (545 ps)
residual and record streams   45% inside            55% (524 ps)                55% (500 ps)
register port                 55% of ``clk_reg``    45% (857 ps)                45% (818 ps)
============================  ====================  ==========================  ==========================

Every output comes from a register. Every input is registered at the edge of
the block, except that ``px_valid`` and ``px_sot`` also reach the next value
of ``px_ready`` through a few gates.

Power
-----

The grid is fed from M9 pins over the whole block. Each SRAM counts as 2.5 mW
in the static drop, which the block holds to 3% of the supply on each rail.
The chip's own drop adds to the block's, so the top's share of the budget is
3% less the block's measured figure.

On the sustained workload at TT, with each SRAM taken as 2.5 mW, the 1.05 GHz
grade of release 1.4 takes 137.1 mW and the power revision 94.3 mW (runs S31
and S35). Most of the difference is the SRAMs' clock, which the power
revision stops in every cycle in which an SRAM is not accessed, about two
thirds of the cycles on that workload. The power revision's static drop is
0.54%.

One-lane derivative
-------------------

The one-lane derivative (``cre_one_lane``) is ``cre_top`` at ``LANES = 1``,
with revision 1.1's function at one lane. It has its own outline, floorplan and
layout, and the two-lane block's databases do not change for it. Its port
widths and zero bits are in the interface document (*Computed-reference engine
interface*, section *One-lane derivative*).

The derivative is laid out and closed at 952 ps (``clk_reg`` at 1,904 ps)
from its first layout, so one routed database serves both speed grades. Release
1.3 gives two of its gates stronger drivers in a timing ECO round
(``eco/readback.tcl``), so that its timing views agree with flat timing within
the read-back's tolerance, and that round's database is the derivative's
release 1.3 layout. Its views are written twice from that database, once at
each grade's period, and ``make one-lane-handoff`` builds them:

==============================================  ==============  =======
Folder                                          Speed grade     Clock
==============================================  ==============  =======
``build/one_lane/cre/handoff/one_lane/``        1.05 GHz        952 ps
``build/one_lane/cre/handoff/one_lane_1000/``   1.00 GHz        1000 ps
==============================================  ==============  =======

A chip built for the 1.05 GHz grade takes the views written at 952 ps, and a
chip built for the 1.00 GHz grade those written at 1000 ps. Both folders hold
the files listed in section *Views*, written from ``eco/9_readback.odb``,
``eco/9_readback.spef`` and ``eco/9_readback.gds`` of ``build/one_lane/cre``
(release 1.2's views, ``make one-lane-handoff RELEASE=1.2``, come from
``final.odb``, ``4_route.spef`` and ``final.gds``). The layout,
abstract, netlists and parasitics are the same in both, and only the SDC and
the timing views differ (libraries ``cre_top_one_lane_ss`` to
``cre_top_one_lane_ff`` at 952 ps, ``cre_top_one_lane_1000_ss`` to
``cre_top_one_lane_1000_ff`` at 1000 ps).
Every port budget is a share of the period and no minimum delay depends on it,
so the sign-off at 952 ps covers the 1.00 GHz grade too.
``make one-lane-grade`` shows it on the database. It times the netlist and
extraction flat with the 1000 ps constraints, setup and hold at SS and FF for
every port group, and fails on any negative slack. ``make one-lane-handoff-check`` reads
the timing views of both folders back against flat timing, as section *Views*
describes for the two-lane block.

Both products carry the cell name ``cre_top``, though their libraries have
names of their own. A chip that places both products must give one of them
another cell name before it reads the views of both.

The derivative's die is 232.362 x 154.980 um and its core 228.042 x 150.660 um,
3:2 with the long side east-west. Its pins are on the same sides and layers as
the two-lane block's: the pixel link (70 data pins) on the west edge, both
streams on the east edge, and the register port, clocks, resets and scan ports
on the north edge. The register port and the scan ports of the ``clk_reg``
chain stand over the north-west corner, from the core's west edge to the macro
field at x = 54.162 um. The clock pins are within 5 um of the middle of the
north edge, and the ports of the 15 ``clk`` chains spread along the north edge
from west to east in chain order. Clocks, resets, scan, timing budgets and
power follow the sections above.
