Spare-cell bases and metal-only fix (runs C1, C2 and W1 to W3)
===============================================================

Release 1.4 puts 60 clusters of spare cells into free sites of both routed 1.1
revisions (``make spare``, runs C1 and C2) and then wires metal revision 1 from
those spares on each spare base (``make metal``, runs W1 to W3). The runs were
made in the working tree from commit ``1cc8953`` on, with 4 threads.

Spare-cell bases
----------------

``eco/spare.tcl`` shares the 60 clusters over the four logic regions by their
logic cell count, lays each region's share on a grid, creates the 14 cells of
each cluster on its grid point, legalizes them with every other cell locked,
ties their inputs to the cluster's tie cell and routes the 60 tie nets. Run C1
(base revision, 1000 ps) took 18 s and C2 (ECO revision, 952 ps) 19 s. Neither
moved a cell of the 1.1 layout, and the flow's timing did not change::

    region west cells 32405 clusters 30
    region north_west cells 5619 clusters 5
    region north_east cells 10269 clusters 10
    region east cells 16535 clusters 15
    spare_cells 840
    spare_area_um2 98.0
    farthest_spare_um 5.8
    route_faults 0
    tie_wires_on_m1 0
    before_ss_setup_wns_ps 48.5       (C1; C2 32.1 at 952 ps)
    after_ss_setup_wns_ps 48.5        (C1; C2 32.1)

``make spare-check`` passed all 11 checks on both bases (60 clusters of the
planned mix, all LVT, region pitches 17.7, 17.0, 19.8 and 17.2 um, closest
centres 11.4 um apart, farthest cell 5.7 um from its cluster's centre, each
region within one cluster of its share, no spare in the macro field or a read
channel, every input on its tie net, every output open, no spare flop on a
chain). The standard cells' share of the core without macros rose from 52.36%
to 52.76%. ``make spare-check-bad`` moves one cluster into a read channel,
drops a cell, swaps a NAND2x1 for a NAND2x2 and connects an output, and the
check fails for exactly those four faults.

On C1 the timer's ``check_setup -unconstrained_endpoints`` lists no endpoint,
and ``-no_clock`` lists the 60 spare flops' clock pins as unclocked, which is
how they are built. No ``set_disable_timing`` was needed (design review finding
M2). The own clock tree, floorplan and scan checks at first failed both bases
on the 60 spare flops (``60 of 13182 scan flops on no chain, the first
spare_00_flop``, ``13200 register clock pins, 13140 on clk and clk_reg``). They
now take the spare flops' name pattern and report them apart.

Both spare bases were proved equal to the 1.1 netlists that they came from,
whole (``make spare-kept``, ``Verdict: EQUIVALENT``).

Metal-only fix
--------------

``eco/metal_paths.tcl`` reads the worst setup slack and arrival at SS and the
worst hold slack at FF at each net that the change joins, on the spare base.
``scripts/metal_patch.py`` then finds the patch by query:

* For each lane, the QN nets of the flag, clip and sign flops. The new flag is
  ``OAI21(clipped_n, sign, flag_pos_n)``, which reads the true sign from an
  inverter that the sign's QN drives. The inverter that the flag's QN drove
  gives up its output net to a spare BUFx4 on the new flag, and any other load
  of the flag's QN takes the new flag's complement from a spare INVx2. The
  scan chain keeps the QN.
* For ``PARAMS[8]``, the pin in front of the read data flop where the decode of
  address 0 forces the bit high (ID's bit 8 is 1). It is moved to a decode of
  "address neither 0 nor 1", built from three spare gates on decode nets of the
  read multiplexer, which the script finds by their function of the address.
* For each group, the cluster with the cells free that gives the shortest
  wires, with each input's wire weighed by how late it arrives.

Run W1 was the first fix on C1. It took the sign from the inverter nearest to
the cluster, ``peak_eco_70`` in lane 1, and an INVx2 drove the old flag
inverter's input. The function was right, but ``peak_eco_70`` drives the
peak's critical path, whose setup slack at SS fell from +48.5 to +15.0 ps at
1000 ps (``beat_peak_held[1]``, the inverter's delay 75.6 ps with the added
wire), and lane 0's new path through its flag inverter kept only +49.3 ps.
The script now takes the sign only from an inverter with 100 ps of setup slack
or more, and puts the spare buffer in place of the flag's inverter. Run W2 on
C1 and W3 on C2 are that patch. Both found the same cells and nets:

=======  ==========================================  ===================================
Group    Spare cells (cluster)                       Connections
=======  ==========================================  ===================================
lane 0   OAI21x1, BUFx4 (52)                         sign from ``peak_eco_10``; the
                                                     buffer drives ``net5320`` in place
                                                     of ``rebuffer5320``
lane 1   OAI21x1, BUFx4, INVx2 (54)                  sign from ``_091300_``; the buffer
                                                     drives ``net5331`` in place of
                                                     ``rebuffer5331``, the inverter
                                                     feeds ``_103378_/A2``
PARAMS   NOR2x1, NAND2x1, NAND2x1 (29)               ``_105648_/B`` moved from
                                                     ``_024405_`` (address not 0) to
                                                     ``_024390_ OR _024393_ OR
                                                     (_024389_ AND _024397_)``
=======  ==========================================  ===================================

Eight spare cells of three clusters are used, and no spare flop, so the clock
tree stays as it is. ``rebuffer5320`` and ``rebuffer5331`` keep their inputs
and lose their outputs. 27 pins move and 22 nets are routed again (the six new
nets, the nets that lost or gained a pin, and the three tie nets). The fix took
24 s (W2) and 22 s (W3) and the router reported no fault. Both netlists were
proved equal to metal revision 1's RTL (``make metal-equiv``, ``Verdict:
EQUIVALENT``).

Rerouted wires by layer, in um, and vias by their lower layer:

=====  ======  ======  ======  ======  ======  ======  ====  ====  ====  ====  ====  ====
Run    M2      M3      M4      M5      M6      M7      V1    V2    V3    V4    V5    V6
=====  ======  ======  ======  ======  ======  ======  ====  ====  ====  ====  ====  ====
W2     51.9    98.3    65.1    163.8   106.2   113.0   209   214   102   73    52    37
W3     52.8    99.0    54.5    110.8   121.8   165.8   208   225   94    67    53    49
=====  ======  ======  ======  ======  ======  ======  ====  ====  ====  ====  ====  ====

No rerouted net has an M1 wire.

Slack of the joined nets
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS and hold slack at FF of the paths through each net's
driver, in ps, on the spare base and after the fix (``paths_before.txt`` and
``paths_after.txt`` in each fix's folder). The base revision is timed at
1000 ps and the ECO revision at 952 ps.

=============================  =================  =================  =================  =================
Net (driver)                   W2 before          W2 after           W3 before          W3 after
=============================  =================  =================  =================  =================
lane 0 flag QN                 +197.3 / +30.8     +195.0 / +38.6     +148.6 / +30.8     +156.7 / +34.8
lane 0 clip QN                 +774.1 / +23.2     +206.7 / +33.0     +726.0 / +23.2     +161.8 / +31.9
lane 0 sign QN                 +142.9 / +51.1     +103.8 / +51.1     +102.9 / +50.6     +57.8 / +50.6
lane 0 sign, ``peak_eco_10``   +171.7 / +128.7    +103.8 / +124.7    +131.6 / +126.7    +57.8 / +123.7
lane 1 flag QN                 +298.5 / +31.5     +240.5 / +32.2     +250.1 / +31.6     +188.7 / +34.5
lane 1 clip QN                 +813.1 / +17.6     +246.2 / +35.8     +765.1 / +17.6     +204.4 / +34.8
lane 1 sign QN                 +48.5 / +55.5      +48.4 / +55.6      +35.0 / +55.4      +34.9 / +55.4
lane 1 sign, ``_091300_``      +576.4 / +78.0     +138.2 / +79.9     +528.8 / +77.9     +92.7 / +79.6
read data bit 8 (D)            +651.9 / +26.4     +642.2 / +23.9     +599.1 / +26.4     +591.5 / +23.7
=============================  =================  =================  =================  =================

The lane 0 sign now reaches the flagged count through the new gate, which is
the narrowest of the new paths (+57.8 ps at 952 ps by the flow). The lane 1
sign's own worst path is the peak's, which the fix leaves as it was. Hold got
better on every lane net, since each changed path is longer. At the read data
bit it got 2.5 and 2.7 ps worse: the new decode reaches the flop through two
small NAND gates, faster than the OR3 decode that it replaces. The flow's
worst setup slack stayed +48.4 ps (W2, 1000 ps) and +32.1 ps (W3, 952 ps),
and its worst hold +10.2 ps at FF.

Mask layers
-----------

``make metal-masks`` merges each layer's shapes over the whole hierarchy of
the spare base's GDS and of the fix's, and compares them by XOR
(``scripts/mask_diff.py``). Of the 46 layers in the files, only these differ:

=====  =========  =========================  =========================
Layer  GDS        W2, polygons and area       W3, polygons and area
=====  =========  =========================  =========================
V1     21/0       104, 0.034 um2             110, 0.036 um2
M2     20/0       144, 0.757 um2             153, 0.790 um2
V2     25/0       201, 0.065 um2             216, 0.070 um2
M3     30/0       143, 1.690 um2             160, 1.544 um2
V3     35/0       122, 0.053 um2             133, 0.058 um2
M4     40/0       107, 2.347 um2             112, 2.226 um2
V4     45/0       95, 0.055 um2              97, 0.056 um2
M5     50/0       79, 4.622 um2              80, 3.457 um2
V5     55/0       66, 0.051 um2              71, 0.055 um2
M6     60/0       54, 3.417 um2              60, 4.362 um2
V6     65/0       51, 0.052 um2              63, 0.065 um2
M7     70/0       20, 5.151 um2              23, 4.948 um2
=====  =========  =========================  =========================

Every base layer and M1 are equal, and so are M8, M9 and their vias. ``make
metal-masks-bad`` compares the 1.1 base revision's GDS with its spare base,
whose new cells change the base layers, and the comparison fails naming them.

The sign-off command's frozen check, with no exception, fails its M1 item on
both fixes: ``layer/M1: 21 changes: _012945_ (VIA12 new at 231.903 65.961),
...`` (22 on the ECO revision). Its M1 item holds the V1 vias of each net as
well as its M1 wires. New V1 vias stand where the spare cells' pins are now
reached, the tie nets lose theirs there, and the router placed the vias of
every rerouted net again, some up to about 0.1 um along the same pin. Every
pad lies inside its cell pin, so the M1 mask is unchanged, as the comparison
above shows, and the metal stage stops on any M1 wire of a rerouted net.

Until run S28 the item stood in ``signoff/pending`` as a tool row. A
comparison of the two DEF files that S28's frozen check wrote, by net, found
V1 vias alone changed on 23 nets in each revision, and no M1 wire. Each
metal-fix configuration now lists under ``except`` the nets that the check
names (21 and 22 of those 23; at the other two pins a via stayed where it was
and only changed net), with the reason. The check fails on a listed name
that matches no change: the first trial, with all 23 names, failed so on
``_013066_`` and ``peak_eco_n45`` in ``cre_metal`` and on ``_012945_`` in
``cre_eco_metal``.

Sign-off
--------

Each configuration was signed off in the working tree with ``--record``, which
wrote its row of ``signoff.csv`` (runs S22, S23, S25 and S26)::

    SIGNOFF PASS cre_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_eco_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cre_eco_metal (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cre_metal (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

=========================  =================  =================  =================  =================
Figure                     C1                 C2                 W2                 W3
=========================  =================  =================  =================  =================
configuration              ``cre_spare``      ``cre_eco_spare``  ``cre_metal``      ``cre_eco_metal``
period                     1000 ps            952 ps             1000 ps            952 ps
setup slack at SS          +62.7 ps           +35.6 ps           +62.0 ps           +35.7 ps
hold slack at FF           +9.9 ps            +9.9 ps            +9.9 ps            +10.0 ps
power on the workload      132.8 mW           137.1 mW           132.8 mW           137.1 mW
placed cells               87,232             87,244             87,232             87,244
nets rerouted (frozen)     not read           not read           23                 23
=========================  =================  =================  =================  =================

The only open item of both metal-fix revisions is the frozen M1 item. Base
layers, pins, pin order, outline and clock tree passed with 0 changes, and the
sign-off command's equivalence, structure, slack, DRC, LVS, routing and
gate-level simulation passed. ``make release-1.4-checks`` then passed: the own
checks of all four layouts (scan shift through all 16 chains, clock insertion
320.2 / 186.0 ps and skew 36.4 / 22.8 ps at SS / FF, SLVT 6.43 and 6.44%,
floorplan and pins), the spare check of both bases, the mask comparison of
both fixes, and the read-back of both fixes' hand-off views at every corner
(worst difference 4.7 ps, on the register port's input setup at SS, against a
tolerance of 6 ps). An earlier run of ``cre_metal`` (S24), side by side with
``cre_eco_metal`` and the own checks, was ended by the kernel when the machine
ran out of memory.

What was not checked
--------------------

* Only the flow's and the sign-off command's timing were read. The fix was not
  simulated at gate level beyond the sign-off command's own gate simulation of
  the testbench.
* No fix used a spare flop, so the path of finding M1 (a flop joined to a
  clock leaf and a chain) is untested.
