Spacing between the macros
==========================

Run L4 routed the clock tree of run L3. The router left 34 faults, all on M4 at the macro field, and a fresh check
of the routed database found 1,374 markers: 1,366 of metal spacing and 8 of corner spacing, all on M4.

They came from two places:

* Back-to-back pairs stood 20 nm apart, because each pair was rounded up to the site grid. Each macro's M4 supply
  bars end 48 nm inside its outline, and its blockage covers all of M4, so a bar of one macro stood 68 nm from
  the blockage of the next. M4 wider than 25 nm needs 72 nm.
* Rows were stacked edge to edge. The wires into the lowest pins of an upper macro and the supply bars of the two
  macros then met the blockage of the other macro at the joint.

The floorplan now leaves 0.128 um between the pairs (the pair pitch is rounded up to the site grid after a gap of
at least 0.1 um) and 0.48 um between the rows (ten M4 tracks, so the pins stay on track). The field grows from
126.00 to 126.96 um in height and from 142.54 to 142.75 um in width.

==========================================  ======  ======
Figure                                      L4      L5
==========================================  ======  ======
router faults left                          34      0
markers of a fresh check                    1,374   0
global-route overflow                       0       0
==========================================  ======  ======

Timing of L5 is in the record of the macro clocks, which changed in the same run.
