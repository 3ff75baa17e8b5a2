Scan enable tree
================

The floorplan check on the final DEF of run L10 failed on one item::

    PASS scan enable tree: 415 nets, widest fanout 40, limit 40       (2_place.def)
    FAIL scan enable tree: 195 nets, widest fanout 67, limit 40       (3_cts.def and final.def)

The placement stage builds the tree with a fanout limit of 40, with the case analysis on ``scan_en`` lifted for the
design repair. The setup repair of the clock tree stage then removed 3,046 buffers, 220 of them from this tree,
whose nets lie on no timed path while the functional constraints hold ``scan_en`` at 0. The check was
right and the flow was wrong. The placement stage now marks the tree's buffers and nets untouchable as soon as it
is built (414 buffers in L12), and the check passes on the placement and on the final DEF of L12::

    PASS scan enable tree: 415 nets, widest fanout 40, limit 40

An older failure of the same check, on a DEF routed before the 0.48 um gap between macro rows was set, came from
the layout and not from the check: that DEF has its macros 42.00 um apart where the settings now ask for 42.48 um.
Each layout stage now depends on the content of its scripts and settings, so such a layout is rebuilt before the
check reads it.
