Unit regions reach the logic between registers
==============================================

Run L1 placed the first full netlist. Every unit region was seeded with its unit's cells before global placement,
but the seeding held only for registers: synthesis flattens the design and keeps the unit's name (``u_gram.``,
``u_solver.`` and so on) on registers alone, while 62,620 of the 75,902 cells carry generated names. With fewer
than half of the cells placed, the placer ignored the seeds and started from its own spread, so the regions guided
nothing.

The placement stage now gives each unnamed cell the region that most of its neighbours have, over nets of up to 16
pins, in eight passes. All but 385 cells got a region, and 75,301 cells started in their region in run L2. The
channel regions also take the channel read registers (``u_buffer.channel_row[s]``), which are named by channel and
not by slot.

From ``place_report.txt`` of run L2::

    region west density_pct 45.3 planned_pct 39.7 own_inside_pct 97.8
    region north_west density_pct 59.9 planned_pct 16.6 own_inside_pct 4.2
    region north_east density_pct 45.7 planned_pct 96.2 own_inside_pct 43.7
    region east density_pct 61.5 planned_pct 73.0 own_inside_pct 75.4

``density_pct`` is the cell area inside the region over its area, ``planned_pct`` the unit's own cell area over
the region's area, and ``own_inside_pct`` the share of the unit's cells that stayed in the region.

===========================  =======  =======
Figure                       L1       L2
===========================  =======  =======
cells started in a region    13,282   75,301
setup WNS at SS (ps)         +39.6    +46.3
SLVT share of cells          4.3%     9.6%
highest region density       64.5%    61.5%
floorplan check              fails    passes
===========================  =======  =======

The floorplan check of L1 failed on the scan enable tree (widest fanout 41 against 40), which was an error of the
check: it counted the driver of each net as a load. The check now counts loads alone.

What the figures show, and what is still open:

* The solver's cells fill 96% of the north-east band, which the area budget of the floorplan foresaw, so less than half
  of them stay in it and the rest spread south into the channels and the east band. The band holds no more than
  70%, because the placer's target density caps it, but the solver is not where the plan put it.
* The registers and status cells (north-west) end almost all outside their band, near the units they serve.
* The write registers of slot 2 sat in channel 1 in L1, about 25 um west of slot 2's macros, and came into their
  channel only partly in L2 (55% of slot 2's channel cells inside).
* Region guidance stays soft. Hard fences were not tried.
