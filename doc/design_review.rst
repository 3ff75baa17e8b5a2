Design review
=============

The plan was reviewed twice against the requirements alone. The reviewers
worked concrete cases through it and reported only faults that they could
show. The table keeps each finding with its severity, the change that
followed, and the test or run in this repository that covers it. Bench runs
are named by their plusargs in ``design.json`` (for example ``test=workload``).
No requirement was eased for any finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile n+1's weights arrive while tile n's last rows are still read, so
       those rows use the wrong weights, or the read side gaps 12 cycles a
       tile and the latency passes 512 near tile 10.
     - serious
     - Each synthesis lane holds a current and a next weight set, switched by
       a tile-start flag that travels with the tile's first row.
     - ``test=workload``: 24 back-to-back tiles whose weights change every
       tile, each residual checked and each tile's latency reported.
   * - R2
     - Converting raw 30-bit sums to binary32 loses up to 2^-5 DN^2, so a flat
       tile at 1000 DN gets a zero or negative first pivot.
     - serious
     - The offset step is done exactly in integers (``C_ij = 1024 S_ij - S_i
       S_j``), and the ridge goes on the centered diagonal.
     - ``test=numerics``: flat tiles at 0, 100, 512, 1000 and 1023 DN, the
       one-pixel tile at 1000 DN and a saturated reference, none singular at
       the default ridge, weights equal to the model's.
   * - R3
     - With 14 cycles between read and output, one low cycle of
       ``res_tready`` finds rows already read and nowhere to hold them.
     - serious
     - A 32-beat residual FIFO and a two-record FIFO, and a row is read only
       against a free entry.
     - ``test=backpressure``: random short and long drops on both streams, the
       hold assertion on ``tdata`` and ``tlast``, and the scoreboard.
   * - R4
     - A throughput figure of beats x lanes over cycles lets a half-rate
       design pass.
     - serious
     - The figure is residual beats over cycles in steady state.
     - ``test=halfrate`` reads 0.5, which fails the goal of 1.0;
       ``test=workload`` reads the goal figure.
   * - R5
     - Two writes for one recipe change straddle a tile start, and that tile
       runs with a set that was never programmed.
     - minor
     - Shadow registers and an apply bit; the active set is copied at a
       tile's first beat, and the interface document names the first tile
       that uses it.
     - ``test=config``: a first beat between the two writes, that tile
       checked against the old set, and reconfiguration at random times.
   * - R6
     - At one lane a tile is 1024 beats, and address ``k[8:1]`` wraps.
     - minor
     - The buffer stores 140-bit rows of one pixel pair, and at one lane the
       ingest packs two beats into a row.
     - An elaboration assertion on rows per tile in ``cre_ingest``, and a
       synthesis run at each lane count.
   * - R7
     - The offset was solved for the unrounded weights, which biases bright
       tiles by up to 0.09 DN and a saturated weight by hundreds of DN.
     - minor
     - The weights are rounded and saturated first, and the offset is
       computed from them in integers.
     - ``test=numerics``: bright patterned tiles and a tile with a saturating
       weight, checked against the model bit for bit.
   * - R8
     - Gated control flops see no edge during a synchronous reset, so a valid
       bit leaves reset at random.
     - serious
     - Each clock gate's enable includes its domain's reset, and the minimum
       reset length covers the gate's latch.
     - The four-state reset simulation, gate-level runs of every bench run
       from random start states, and 290 RTL runs of the testbench from
       random power-up states, which catch the solver gate without its reset
       term.
   * - R9
     - With only ``rst_n`` asserted the register port still accepted reads
       and write-one-to-clear writes.
     - serious
     - The ready outputs are low while either reset is asserted and until
       the core's internal reset has ended.
     - ``test=reset_core`` and ``test=reset_both``: an access in every
       ``clk_reg`` cycle around the reset and in the first cycle after it.
   * - R10
     - Under back-pressure with all slots busy, a mid-tile ``px_sot`` went to
       a slot that was still draining.
     - serious
     - A mid-tile ``px_sot`` restarts the current slot. The abandoned tile
       gives no output, counts a framing error and takes a tile number.
     - ``test=framing``: all slots held full, ``px_sot`` at beat 200, the
       draining tile and the restarted tile checked against the model.
   * - R11
     - The solver and registers did not fit the 31 um band above a centred
       macro field (94% of it).
     - serious
     - The field moves east of centre; the solver takes the band over the two
       eastern pairs and the north-east corner, and no region is planned
       above 70%.
     - The floorplan check's per-region density after placement.
   * - R12
     - The stage budget left out the scan flop's clock to output, the skew
       and the clock derate.
     - minor
     - 780 ps for local stages and 730 ps for far ones.
     - Slow-corner path reports after the clock tree (runs records).
   * - R13
     - Only M6 crosses the macro field east-west, and unmuxed read data would
       take 78% of it.
     - minor
     - Each channel muxes its banks to one 140-bit row, and M6 straps stay
       sparse over the field.
     - M6 usage over the field from global routing (runs records).
   * - R14
     - The 168,000-cell ceiling is above what sign-off fits on this machine.
     - minor
     - No change: the ceiling is twice the planned size. The synthesized
       count is printed on every CI run.
     - CI's synthesis step.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A slot freed at its last read is refilled while its last residuals
       and its record still need its thresholds and tile number.
     - serious
     - A DRAINING slot becomes FREE only when its record is in the record
       FIFO.
     - ``test=backpressure`` with long stalls that keep every slot busy, and
       ``test=framing`` with all slots full.
   * - S2
     - The register port's copy of ``rst_n`` lags the core, so a transfer
       can be accepted after the core has entered reset.
     - serious
     - ``rst_n`` closes the register port at the first ``clk_reg`` edge that
       sees it, and the core's internal reset follows three ``clk`` cycles
       after ``rst_n`` is first seen, so the port is closed first.
     - ``test=reset_core`` and ``test=reset_both`` with ``rst_n`` asserted
       in each phase of ``clk_reg``.

Release 1.1: peak residual
--------------------------

The functional change of release 1.1 has the hazards below, each with a
failing case worked through the read side's pipeline, its fix and its test.
Row P6 came from the first trial of the ECO, after which the running peak was
moved one register later.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The record is built the cycle after the tile's last residual, so a
       peak register that takes the last beat one cycle late leaves the last
       pixel out of its own tile's peak.
     - serious
     - The record takes the running peak with the last beat already folded
       in (``tile_peak_next``), not the register.
     - ``test=peak`` (peaks on pixels 1022 and 1023), unit test of the read
       side (peak on the last pixel)
   * - P2
     - With back-to-back tiles and no gap, the next tile's first pixel
       arrives while the last record is built, so a peak cleared by the
       record, or not cleared at all, mixes two tiles.
     - serious
     - The first beat of a tile loads the peak instead of comparing, as the
       energy sum does, and the record copies the peak at the tile's end.
     - ``test=peak`` (a small-peak tile right after a large one, with every
       boundary checked to be gapless)
   * - P3
     - At ``LANES = 2`` a peak in lane 1 alone is lost if only lane 0's
       residual is compared.
     - minor
     - Both lanes' magnitudes are compared before the running compare.
     - ``test=peak`` (lane 1 only and lane 0 only), unit test of the read
       side
   * - P4
     - A residual of -1024 has no positive twin in 11 signed bits, so a
       magnitude taken in 11 signed bits gives -1024 or 0.
     - serious
     - The magnitude is unsigned 11 bits, so -1024 gives 1024.
     - ``test=peak`` (tiles saturated at -1024 and at +1023)
   * - P5
     - An abandoned tile never reaches the read side, but a peak kept
       across tiles would carry its neighbour's value into the next good
       tile.
     - minor
     - None needed beyond P2: the peak is per tile and loaded at each first
       beat.
     - ``test=peak`` (four abandoned tiles before good ones)
   * - P6
     - Magnitude, lane compare and running compare in one cycle left
       -358 ps at SS in the first trial of the ECO, since the logic was
       placed into free sites up to 20 um from its neighbours.
     - serious
     - The lanes' peak is registered, and the running compare follows in
       the next cycle, with P1's fold-in.
     - ECO runs E2 and E3 (``runs/eco_peak.rst``), sign-off slack
   * - P7
     - Back-pressure in a tile's last rows holds its last residuals in the
       FIFO, and a record built from a count of sent beats would close the
       peak early.
     - minor
     - The peak follows the lanes' output, before the FIFO, like the
       energy.
     - ``test=peak_stall`` (residual and record stream held in the last
       rows, long holds beyond the FIFO depth)

Release 1.2: one-lane derivative
--------------------------------

The derivative's plan was reviewed against the requirements alone, and
findings D1 to D4 came from that review. Rows L1 to L4 are further hazards of
packing two beats into a row, found while writing the one-lane testbench. The
RTL needed no change for any of them. Bench runs are those of the
derivative's own copy of the testbench, at ``LANES = 1``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At one lane a row holds two beats. If a row is read against one free
       residual FIFO entry, 16 row reads with ``res_tready`` low deliver 32
       residuals into 16 entries. Without back-pressure, a row each cycle
       gives two pixels a cycle to a lane that takes one.
     - serious
     - At one lane a row is read every second cycle, with a credit of two
       entries a row.
     - ``test=backpressure`` (``res_tready`` low for 64 cycles from a row's
       second beat in mid-tile, random drops on both streams, every residual
       once and equal to the model), ``test=workload`` (1.0 pixel per lane
       cycle)
   * - D2
     - If the per-tile sums restart on a tile-start flag carried by a row,
       they restart again on the row's second beat and lose pixel 0. A tile
       with residual +1023 at pixel 0 and zero elsewhere would record energy
       0, flagged count 0 and peak 0.
     - moderate
     - The flag marks the first beat of the tile only.
     - ``test=peak`` and ``test=peak_stall`` (a tile whose only nonzero
       residual is +1023 at pixel 0, recording energy 1,046,529, flagged
       count 1 and peak 1023)
   * - D3
     - The plan's 7,400 um2 of cells is a third below the two-lane block,
       while its own counts give a quarter, 7,850 to 8,400 um2, a core up to
       34,000 um2 and a north band of 22 to 24 um.
     - minor
     - The plan gives the range, and the outline and bands are sized from
       the derivative's first synthesis (8,649.3 um2, above the range).
     - Outline derivation in the specification (run N1), region densities
       at placement (runs N1 and N2) and the floorplan check
   * - D4
     - The 1.00 GHz grade takes the same database with 1.000 ns
       constraints, but the SDC handed off for it would never be timed.
     - minor
     - The derivative's database is timed flat with the 1.000 ns
       constraints, setup, hold and every port group at SS and FF, in
       ``make signoff``.
     - ``make one-lane-grade``, and ``make one-lane-grade-bad`` failing at
       600 ps
   * - L1
     - A ``px_sot`` on the second beat of a packed row leaves half a row in
       the ingest, which could pair with the new tile's first beat.
     - serious
     - The ingest packs by the beat's position in the tile, which a
       ``px_sot`` resets.
     - ``test=framing`` (``px_sot`` on beats 301 and 1, each followed by a
       good tile checked against the model)
   * - L2
     - A tile abandoned on an odd or an even beat could leave a half row, or
       an odd count, behind for the next tile.
     - moderate
     - The same position-based packing, and the next tile starts at row 0.
     - ``test=framing`` (a misplaced ``px_eol`` on beats 201 and 200, a
       missing one on beats 191 and 1023, each followed by a good tile)
   * - L3
     - Back-pressure while a row's second beat is on offer could drop or
       repeat the held odd pixel.
     - serious
     - Rows are read only against two free entries, and the odd pixel is
       held until it is sent.
     - ``test=backpressure`` (drops on a row's second beat required, and the
       64-cycle hold starts on one), ``test=peak_stall``
   * - L4
     - A core reset with half a row in the ingest could pair the leftover
       even pixel with the first beat after the reset.
     - moderate
     - The reset clears the packing position.
     - ``test=reset_core`` (reset phase chosen so that 317 beats are taken),
       and the random power-up starts of ``reset_core``

Release 1.4: metal-only ECO on spare cells
------------------------------------------

The plan of release 1.4, the spare set and the metal-only change of metal
revision 1, was reviewed against the requirements and the plan alone, by
reading it and recomputing its figures. No finding was serious. The flag rule
gave the intended result at +1500 with thresholds 1023 and 500, at -1500, and
with both lanes clipping in one beat.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A fix that needs a register (the new flag term registered to meet
       0.952 ns, for example) must move a spare flop's clock pin from its tie
       to a leaf of the clock tree, which both frozen tables forbade, and a
       non-scan flop used in function breaks full scan.
     - moderate
     - The spare flop is the chains' scan flop with its scan input and enable
       tied. A fix may connect it to a leaf and stitch it into a chain, and
       the clock tree and scan checks are then run again.
     - The spare check's mix (``make spare-check``, an SDFHx1 in every
       cluster), and the clock tree and scan shift checks on both metal-fix
       layouts (``make release-1.4-checks``). The fix of release 1.4 uses no
       spare flop, so its clock tree stays frozen.
   * - M2
     - About 60 spare flops with a tied clock leave D pins without a
       capturing clock, which the flow's gate fails as unconstrained
       endpoints unless the timer takes the tie as a constant.
     - moderate
     - Read the unconstrained report on the first spare base, and if the
       spare flops are listed, disable timing on the ``spare_*`` flops by
       name in each mode's constraints.
     - On the first spare base the timer's ``check_setup`` lists no
       unconstrained endpoint and names the 60 spare flops' clock pins only
       as unclocked, and the sign-off command's constrained check passes on
       both spare bases, so no ``set_disable_timing`` was added. The
       project's clock tree, floorplan and scan checks name the spare flops
       (``SPARE_FLOPS = spare_*_flop``) instead of failing on them.
   * - M3
     - With M1 frozen, connecting an open spare output or lifting a spare
       input off its tie needs a new V1 via, and a tie or flag net joined on
       M1 could not be cut.
     - moderate
     - Wires may change on M2 to M7 and vias from V1 up, M1 wires stay, every
       spare net is routed from M2 up, and the record lists V1 among the
       changed masks.
     - The spare stage stops on any M1 wire of a tie net, and the metal stage
       on any M1 wire of a rerouted net. ``make metal-masks`` compares the
       merged shapes of every layer of the spare base's GDS and the fix's
       and finds only M2 to M7 and V1 to V6 changed, M1 unchanged. The
       sign-off command's frozen item for M1 counts the V1 vias of a net too,
       so each metal-fix configuration lists under ``except``, with the
       reason, the nets whose V1 vias differ, and only those: the check fails
       on a listed name that matches no change.
   * - M4
     - The nearest cluster can be 18 to 20 um away, so the flag goes out and
       back over up to 40 um, the second lane may need a farther cluster, the
       new gate drives the flag's whole load, and the sign bit also feeds the
       energy squarer. The budget counted one wire and the design's worst
       slack of +35.6 ps, not these paths'.
     - minor
     - Read those paths' slack at SS before the fix, choose clusters by
       distance, and add a spare buffer where the load needs it.
     - ``eco/metal_paths.tcl`` reads the slack of the flag, clip and sign
       nets and of every inverter on the sign on each spare base.
       ``scripts/metal_patch.py`` takes the sign from an inverter with at
       least 100 ps of setup slack, weighs each input's wire by how late it
       arrives, and puts a spare BUFx4 in place of the inverter that drove
       the flag to its loads. The metal stage's report and the run record
       give the slack before and after, and ``cre_eco_metal`` signs the fix
       off at 0.952 ns.
   * - M5
     - About 19,000 um2 of logic area outside the macro field holds 48 to 54
       points of a 20 um grid, which gives 670 to 760 cells at 14 a cluster,
       not the 860 planned, and leaves no room to weight by region.
     - minor
     - About 60 clusters of 14 on an 18 um grid, about 840 cells, and the
       check's targets to match.
     - ``make spare-check`` on both spare bases (60 clusters, 840 cells, a
       pitch of 17.0 to 19.8 um, every region within one of its share), and
       its failing case (``make spare-check-bad``).
   * - M6
     - The plan's sentence for the gate read as the clip ANDed with the sign,
       a negative clip, which leaves +1500 unflagged at threshold 1023 and
       flags -1500 positive.
     - minor
     - ``flag_pos OR (clipped AND NOT sign)``, on the positive flag and on
       the bit that feeds the flagged count.
     - ``test=metal +seed=6`` (+1500 and -1500 at thresholds 1023 and 500 in
       both lanes, both lanes clipping in one beat, +1023 unclipped beside
       +1024, the flagged count and ``PARAMS`` after reset, all checked
       against the model), shown failing on release 1.1's RTL by ``make
       test-metal``. The read-side unit test's clip vectors cover it too,
       with a bad case that ANDs the clip with the sign
       (``tests/cases/synth_flag_sign.patch`` in the copy).

Release 1.5: power revision of the 1.05 GHz product
---------------------------------------------------

The plan of release 1.5, a power revision laid out afresh from RTL for at most
125 mW of workload power, was reviewed against the requirements and the plan
alone, by reading it and recomputing its figures from the kit's Liberty
tables. One finding was serious. The SRAMs' fixed share, the gate enable
budget, the 1.000 ns timing of the same layout, the SLVT share and the scan
test enables were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A solver register-file word has no reset. With the reset in its gate's
       enable, the netlist loads the FMA's output while ``rst_n`` is low and
       the word is not written, so the register-by-register proof fails on
       every word, and on the snapshot and the weight sets too.
     - serious
     - A new gate's enable is exactly the RTL's load condition of its flops.
       The reset joins it only where every flop behind the gate has a
       synchronous reset, and flops with and without a reset never share a
       gate. Operand isolation is used only ahead of logic whose results
       reach no register that loads in those cycles.
     - No flop behind a new gate has a reset, so no new enable holds one
       (section *Power revision* of the specification). The clock gate test
       of ``make test-power`` runs each changed unit beside metal revision
       1's and compares every gated register and every output in every cycle,
       resets in mid-run included, and ``make test-power-bad`` shows it
       failing on a gate that lost its reset term and on a narrowed enable.
       ``make power-rtl-equiv`` proves the power RTL equal to metal revision
       1's register by register. No operand isolation was added.
   * - P2
     - The revision is synthesized afresh, so the FMA's 24 x 24 mantissa
       product and the centering multiplier are rebuilt, and a netlist
       compared with RTL can leave such points undecided.
     - moderate
     - Two steps: the power RTL against metal revision 1's RTL, where the
       arithmetic is the same on both sides, then the final netlist against
       the power RTL's own synthesized netlist by the sign-off's equivalence
       check, with its RTL check on top.
     - ``make power-rtl-equiv`` (first step) and the sign-off's equiv and
       rtl items on ``cre_power`` and ``cre_power_base`` (second step). The
       synthesized and routed netlists are also proved equal to the power
       RTL by the project's own proof (``make equiv`` and ``make equiv-route``
       in the copy).
   * - P3
     - An ICGx4 driving 11.5 to 23 fF takes 56 to 85 ps at SS, so a gate
       added as a stage on 320 ps of insertion gives 376 to 405 ps on its
       branch, and a port register behind such a gate stands 56 to 85 ps from
       the mean arrival.
     - moderate
     - Each fine-grain gate takes the place of the leaf buffer of its flops,
       its load is limited, the tree's target leaves room under 380 ps, and
       port registers stay off the fine gates.
     - Each gate drives at most 32 flops and is a node of the tree that the
       tree builder balances. The first layout, with each SRAM's gate added
       as a stage below the tree, gave 96 ps of spread at SS after the tree
       (``runs/power.rst``). The own clock check reports the gated branches
       apart at SS and FF, and the sign-off's clocks item judges the port
       registers.
   * - P4
     - The kit's TT tables give SLVT cells 25 to 50% more internal energy per
       transition than LVT ones and RVT cells 8 to 20% less, and the listed
       registers give only 4 to 7 mW of the 12 mW by gating.
     - moderate
     - Threshold voltage and downsizing on paths with slack join the means,
       and the record splits the 12 mW between them from release 1.4's
       breakdown before any change.
     - The breakdown of run S31 in ``runs/power.rst``, which also found the
       SRAM clocks' 51 mW that the plan had counted as fixed, and the
       recovery stage (``flow/recover.tcl``), which takes SLVT cells back to
       LVT on paths with slack. RVT was not needed for the goal and is not
       used.
   * - P5
     - The snapshot shifts one word a cycle into the solver, which reads it
       as it shifts, so gating it while the solver reads it stops that
       34-cycle transfer.
     - minor
     - The snapshot is gated outside its shift, from the end of the shift to
       the next tile-end copy.
     - The snapshot's enable is on in every shift cycle. The locked
       testbench's back-to-back tiles pass on the power RTL, the clock gate
       test compares the snapshot with metal revision 1's every cycle, and
       ``make test-power-bad`` shows it failing on a snapshot gated during
       its shift.
   * - P6
     - 10,567, 2,333 and 187 flops sum to 13,087, not 13,122, and the 187
       ``clk_reg`` flops run at half the core clock.
     - minor
     - The plan counts the functional ECO's 35 flops and the half rate.
     - The breakdown in ``runs/power.rst`` counts 13,122 flops by gate and
       clock on release 1.4's layout and on the power revision's.

The breakdown found one more fault of the plan, which the review had not
seen. The plan took the 18 SRAMs as a fixed 45 mW and left 92 mW to the logic.
The sign-off adds 2.5 mW for each SRAM to the power that the SRAM's Liberty
view gives, and that view charges 1.345 pJ on every clock edge whether or not
the macro is enabled. Of release 1.4's 137.1 mW, the macros took 98.6 mW and
the logic 38.5 mW, so the goal asked for a third of the logic's power, and
the SRAM clocks held most of what could be saved. The revision gates each
SRAM's clock with its chip enable (specification, section *Power revision*).
