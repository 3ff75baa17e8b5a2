Computed-reference engine specification
=======================================

The computed-reference engine (``cre_top``) models each 32 x 32 pixel tile of a
test die as a weighted sum of six aligned reference dies plus an offset, and
streams out the residual, so that defects stand out from process variation.
The chip carries 16 engines, one for each sensor tap. This document is the
specification that the RTL, the reference model (``model/``) and the testbench
are written from. Ports and registers are listed in the interface document
(*Computed-reference engine interface*).

The engine is built as two products from the same RTL. The two-lane block
(``LANES = 2``) takes two pixels a cycle. From release 1.2 the one-lane
derivative (``cre_one_lane``, ``LANES = 1``) serves taps that deliver one pixel
a cycle. Its function is revision 1.1's at one lane, and it has its own outline
and layout.

Sizes
-----

``LANES`` is the only sizing parameter (1 or 2, 2 planned). A beat carries one
pixel of each die per lane, so a tile is ``1024 / LANES`` beats and a line is
``32 / LANES`` beats. All cycle counts below are at ``LANES = 2`` unless noted.

====================  ============  ==================================
Item                  Value         Note
====================  ============  ==================================
tile                  32 x 32       1024 pixels
dies in a beat        7             die 0 is the test die, 1 to 6 references
pixel                 10 bits       unsigned
beats in a tile       512           1024 at one lane
tile slots            3             six 256 x 64 SRAMs each
Gram words            34            21 + 6 + 7
====================  ============  ==================================

Pixel link and framing
----------------------

A beat is accepted on a rising edge of ``clk`` with ``px_valid`` and
``px_ready`` both high. ``px_valid`` may fall, and ``px_data`` and the markers
may change, before a beat is accepted. Lane ``l``, die ``d`` stands at
``px_data[(7*l+d)*10 +: 10]``. Lane 0 holds the even pixel of a pair, so pixel
``x`` of a line is in beat ``x / LANES``, lane ``x % LANES``.

``px_sot`` marks the first beat of a tile and ``px_eol`` the last beat of each
line. A tile is complete when its last line's last beat carries ``px_eol`` and
every other marker stood in place.

* A beat with ``px_sot`` always starts a tile. It takes the next tile number
  (32 bits, 0 after reset, wrapping).
* If a tile is in progress when ``px_sot`` arrives, that tile is abandoned and
  the new tile is written into the same slot from its first row.
* A ``px_eol`` on a beat that is not a line's last, or a line's last beat
  without ``px_eol``, abandons the tile. The ingest then discards beats until
  the next ``px_sot``.
* A beat that arrives while no tile is in progress and has no ``px_sot`` is
  discarded and counted in ``DROPPED_BEATS``. This includes the beats that
  follow an abandoned tile up to the next ``px_sot``, but not the beat that
  abandons the tile.
* An abandoned tile gives no residual and no record. It counts in
  ``FRAMING_ERRORS``, and its tile number is not reused, so the gap shows in
  the record stream.

* A ``px_sot`` beat that also carries a misplaced ``px_eol`` abandons the new
  tile at once, so in mid-tile it abandons two tiles, and both take a tile
  number.

``px_ready`` is a register output. It is low during reset. Between tiles it is
high only while the slot for the next tile is FREE, so it can fall only after a
tile's last beat. When it is low waiting for that slot, it rises at the second
edge after the one that writes the last beat of the slot's record into the
record FIFO. After an abandoned tile the next tile reuses the abandoned tile's
slot, and ``px_ready`` stays high. When the beat in a tile's last position
lacks ``px_eol``, ``px_ready`` can drop for one cycle, because it is predicted
from the beat's position before the marker is checked.

Tile buffer and slots
---------------------

The buffer stores rows of one pixel pair of each die (140 bits), 512 rows a
tile. At ``LANES = 2`` a row is one beat. At ``LANES = 1`` two beats (even and
odd pixel) are packed into one row. Row ``k`` of a tile has bit
``(7*l+d)*10 + b`` equal to bit ``b`` of lane ``l``, die ``d``, the same layout
as ``px_data`` at two lanes. At one lane the ingest holds the even beat and
writes the row with the odd one, so a row is written at most every second
cycle.

A slot is six macros, in two banks by row parity, three macros a bank. Row
``k`` is stored in bank ``k[0]`` at address ``k[8:1]``. The 140 bits are laid
over three 64-bit words, word ``w`` holding row bits ``[64*w +: 64]``, and the
52 spare bits of word 2 are written as zero. Each macro is accessed at most
every other cycle. A slot is never written and read in the same tile period.

A slot moves through these states:

============  ==============================================  =====================
State         Meaning                                         Leaves on
============  ==============================================  =====================
FREE          holds nothing                                   first beat of a tile
FILLING       ingest writes the tile                          last beat (to SOLVING)
SOLVING       Gram snapshot and solve                         weights written
READY         weights known, waits for the read side          first row read
DRAINING      synthesis reads rows and sends residuals        record in record FIFO
============  ==============================================  =====================

A FILLING slot whose tile is abandoned stays FILLING and waits for the next
``px_sot``. A DRAINING slot becomes FREE only when its tile's record has been
written into the record FIFO, because the record and the last residuals still
use the slot's thresholds and tile number. In unstalled streaming this happens
about 260 cycles (770 at one lane) before the ingest needs the slot again, so
the rule costs no throughput.

Each slot holds its tile number, the configuration active at the tile's first
beat (ridge and thresholds), the six weights, the offset and the status bits.

Gram accumulator
----------------

For each pixel with test value ``t`` and references ``r1`` to ``r6``, the
accumulator adds over the tile:

* ``S_ij = sum r_i r_j`` for ``1 <= i <= j <= 6`` (21 words, 30 bits),
* ``S_it = sum r_i t`` (6 words, 30 bits),
* ``S_i = sum r_i`` and ``S_t = sum t`` (7 words, 20 bits).

All sums are exact: ``1024 x 1023^2 < 2^30`` and ``1024 x 1023 < 2^20``. The
first beat of a tile loads the accumulators instead of adding to them. When
the tile is complete the 34 words are copied into a snapshot bank, which
shifts one word a cycle into the solver in this order:
``S_1 .. S_6, S_t, S_11, S_12 .. S_16, S_22 .. S_66, S_1t .. S_6t``
(pairs ``i <= j`` in row order).

Solver
------

Centering
~~~~~~~~~

The unknowns are ordered offset first. The first elimination step, on the
offset pivot ``N = 1024``, is exact in integers::

    C_ij = 1024 * S_ij - S_i * S_j      (41-bit signed, exact)
    C_it = 1024 * S_it - S_i * S_t

Each ``C`` is converted to binary32 (round to nearest, ties to even) and
multiplied by ``2^-20`` (an exponent change, exact). The results are the
per-pixel covariances in DN^2. The ridge ``lambda`` is then added to the six
diagonal entries, rounded once::

    A_ij = f32(C_ij) * 2^-20            (i < j)
    A_ii = fma(f32(C_ii), 2^-20, lambda)
    b_i  = f32(C_it) * 2^-20

Converting the raw 30-bit sums instead would lose up to ``2^-5`` DN^2 in every
centered entry, so bright flat tiles would turn singular.

Arithmetic
~~~~~~~~~~

Every solver operation is a fused multiply-add ``fma(a, b, c) = round(a*b + c)``
in binary32 with one rounding, round to nearest, ties to even. A product is
``fma(a, b, +0)``. These rules make the result exact to the bit:

* A subnormal input is taken as zero of the same sign.
* The exact sum is rounded to 24 significant bits with an unbounded exponent.
  A rounded magnitude below ``2^-126`` gives ``+0``. A rounded magnitude of
  ``2^128`` or more gives infinity of the result's sign.
* Every zero result is ``+0``.
* A NaN input, ``inf * 0``, or ``inf - inf`` gives the NaN ``0x7FC00000``.

Factorization and substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 6 x 6 matrix ``A`` with the right-hand side ``b`` is factored by a
right-looking Cholesky, which performs the forward substitution on the way.
``floor = 2^-12`` is the pivot floor::

    for k in 0 .. 5:
        d = A[k][k]
        if not (d > floor): the tile is singular, stop
        r[k] = rsqrt(d)
        for i in k+1 .. 5:  L[i][k] = fma(A[i][k], r[k], +0)
        y[k] = fma(b[k], r[k], +0)
        for i in k+1 .. 5:
            for j in k+1 .. i:  A[i][j] = fma(-L[i][k], L[j][k], A[i][j])
            b[i] = fma(-L[i][k], y[k], b[i])

    for k in 5 down to 0:
        acc = y[k]
        for j in 5 down to k+1:  acc = fma(-L[j][k], w[j], acc)
        w[k] = fma(acc, r[k], +0)

Negation is exact. Each ``A[i][j]`` and ``b[i]`` is updated once for each
``k``, in increasing ``k``, so the schedule of the operations does not change
the result. The sequence is 21 scalings, 50 updates and 21 back-substitution
steps, 92 operations and 6 reciprocal square roots a tile.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(d)`` is defined for a positive normal ``d`` with biased exponent ``E``
and fraction ``F``. With ``e = E - 127``, all values below are unsigned
integers, and ``>>`` truncates::

    if e is even:  X = (2^23 + F) << 1,  q = e / 2
    if e is odd:   X = (2^23 + F) << 2,  q = (e - 1) / 2
    # x = X / 2^24 lies in [1, 4) and d = x * 2^(2q)

    Y0 = TABLE[{e odd, F[22:16]}]                 # 12 fraction bits
    P0 = Y0 * Y0                                  # 24 fraction bits
    Q0 = (X * P0) >> 24                           # 24
    H0 = 3 * 2^24 - Q0                            # 24
    Y1 = (Y0 * H0) >> 7                           # 30
    P1 = (Y1 * Y1) >> 30                          # 30
    Q1 = (X * P1) >> 24                           # 30
    H1 = 3 * 2^30 - Q1                            # 30
    Y2 = (Y1 * H1) >> 31                          # 30, about 2^30 / sqrt(x)

``TABLE[i]`` for ``i = {p, k}`` (``p`` the parity bit, ``k`` seven bits) is
``round_half_up(2^12 / sqrt(xm))`` with ``xm = 2^p * (1 + (k + 0.5) / 128)``,
computed exactly. The result is packed as::

    if Y2 >= 2^30:  M = (Y2 + 2^6) >> 7,  exponent -q
    else:           M = (Y2 + 2^5) >> 6,  exponent -q - 1
    if M == 2^24:   M = 2^23, exponent + 1
    rsqrt(d) = M * 2^(exponent - 23)

The sign is positive and ``M[22:0]`` is the fraction. A pivot of ``+inf``,
which only an infinite or very large ridge can give, has ``rsqrt(+inf) = +0``,
so its column gets zero weights. The table is generated by
``model/gen_rsqrt_table.py`` into ``rtl/cre_rsqrt_table.sv``.

Weights and offset
~~~~~~~~~~~~~~~~~~

Weight ``w[k]`` belongs to reference ``k + 1``. It is converted to 18-bit
signed fixed point with 15 fraction bits (range -4 to 4 - 2^-15) as
``q_k = floor(w[k] * 2^15 + 1/2)``, saturated to ``[-2^17, 2^17 - 1]``. A NaN
or infinite weight makes the tile singular. A singular tile uses
``q_k = 0`` for every weight and reports no weight saturation, even if some
other weight was clipped.

The offset is computed last, from the rounded weights, so that rounding the
weights biases no tile. It is 18-bit signed with 4 fraction bits (range -8192
to 8192 - 2^-4)::

    num    = S_t * 2^15 - sum_k q_k * S_k          (signed, exact)
    offset = floor((num + 2^20) / 2^21)            saturated to [-2^17, 2^17 - 1]

Because the offset is rounded last, the tile mean of ``e / 2^15`` (see
*Synthesis and residual*) lies within ``2^-5`` DN of zero, half an offset
LSB, unless the offset saturates.

Status bits of a tile: ``singular`` (bit 0), ``weight_saturated`` (bit 1, any
weight clipped), ``offset_saturated`` (bit 2), ``residual_saturated`` (bit 3,
any pixel clipped). The other bits are zero.

Ridge
~~~~~

The ridge is a binary32 register with reset value ``2^-6`` (``0x3C800000``).
Any value is accepted. From ``2^0`` to ``2^10`` no tile is singular. Below
``2^0``, the reset value included, a tile whose references repeat one another
with high contrast can be singular, and below ``2^-12`` a flat tile is
singular by design. If your references can repeat one another, set the ridge
to ``2^0`` or more.

The lower limit is derived from the rounding of the entries and of the
factorization, with ``u = 2^-24``. A variance is at most ``511.5^2``, so every
centered entry is below ``2^18`` DN^2 and is rounded to within ``2^-7``. The
diagonal is rounded once more when the ridge is added, so it is within
``3 x 2^-7``. The rounded matrix thus differs from the exact centered matrix
plus the ridge by at most ``2^-4`` in the spectral norm, which its largest row
sum bounds.

The computed factors are the exact Cholesky factors of ``A + dA``. A scaling
``L[i][k] = fma(A[i][k], r[k], +0)`` carries the relative error of ``rsqrt``,
at most ``1.036 u`` over every input, and its own rounding, so each update
subtracts the product of two scalings within a relative ``4.071 u`` of the
exact Schur term. By the Cauchy-Schwarz inequality the Schur terms of one entry
add up to at most ``2^18`` DN^2 in magnitude, so their errors add up to at most
``0.064`` DN^2 an entry. Each update's
own rounding adds at most ``2^-7``, and entry ``(i, j)`` takes ``min(i, j)``
updates. The largest row sum of ``dA`` is thus at most ``6 x 0.064 + 15 x
2^-7 = 0.50`` DN^2. These figures hold for ridges up to ``2^8``. Above that
they at most double, which the ridge far exceeds.

Every pivot is at least the smallest eigenvalue of ``A + dA``, which is at
least ``lambda - 2^-4 - 0.50`` because the exact centered matrix is positive
semi-definite. A pivot
therefore stays above the floor for every ridge above ``0.562`` DN^2, and the
lowest power of two above that is ``2^0``. With every pivot above ``0.43``
DN^2, every value of the solve stays far inside the binary32 range, so no
weight is NaN or infinite. At the reset ridge, the bound on the rounding of
the entries alone is four times the ridge. The model's ridge test
(``model/test_cre_ridge.py``) measures the relative error of ``rsqrt`` over
all significands and computes the bound from it. It also holds an example
tile, whose references 1 and 2 are one pattern of 0 and 1023 and whose
second pivot is ``-0.0032`` at the reset ridge.

Synthesis and residual
----------------------

The read side reads the slot in row order, one row a cycle, alternating banks.
Each lane holds a current and a next weight set. The next set is loaded while
the previous tile drains, and takes over on a tile-start flag that travels with
the tile's first row, so back-to-back tiles need no gap. For each pixel, with
``t`` and ``r_k`` from the row::

    p        = sum_k q_k * r_k + offset * 2^11             (2^-15 DN units)
    e        = t * 2^15 - p
    residual = floor((e + 2^14) / 2^15)   saturated to [-1024, 1023]
    flag_pos = residual >  threshold_pos
    flag_neg = residual < -threshold_neg

Residual energy is the sum of ``residual^2`` over the tile (31 bits) and the
flagged count is the number of pixels with either flag (11 bits).

From metal revision 1 (release 1.4, the 1.00 and 1.05 GHz products of the
two-lane block) a residual clipped at +1023 is flagged positive at every
threshold, because its true value exceeds the largest threshold. With
``clipped`` high when the rounded value lay outside [-1024, 1023] and
``sign`` the residual's sign bit::

    flag_pos = (residual > threshold_pos) OR (clipped AND NOT sign)

The new ``flag_pos`` goes into the residual word and into the flagged count.
A pixel whose rounded value is +1500, for example, is flagged positive at a
positive threshold of 1023, where metal revision 0 leaves it unflagged. A
residual of exactly +1023 that was not clipped is still not flagged there.
The negative side is unchanged, since -1024 is below every negative threshold
already, and so is the saturation status. The 1.10 GHz grade and the one-lane
derivative keep metal revision 0.

Verification accepts the bit-exact arithmetic of this section. Every weight,
offset, status bit, residual and record is compared with the reference model's
to the bit. A double-precision solve of the same centered system and ridge is
not a bound on this arithmetic. On nearly collinear references, which aligned
dies give, the two differ by several DN at the reset ridge (up to 7.3 DN on
references clipped at 0 and 1023, and up to 0.64 DN on unclipped aligned
references, in the model's ridge test). The model's self-test compares the
tiles of the generated test cases against a double-precision solve, with the
offset taken from the unrounded weights, and finds every tile with no status
bit within 0.6 DN of it. That figure is shown only for those tiles, whose
references, apart from the numerics case's flat and built tiles, each carry a
pattern of their own of up to 6 DN and 2 to 6 DN rms of noise. Rounding the
residual to an integer accounts for 0.5 DN of it.

Each output stream ends in a FIFO, 32 beats for residuals and two records (8
beats) for records. A row is read only against a free residual FIFO entry, so
no beat in flight is lost when ``res_tready`` falls. Longer back-pressure keeps
the slot DRAINING, and the ingest stops at the next tile boundary. A READY slot
starts DRAINING only when the record FIFO has room for its record, so a held
``rec_tready`` stops the residual stream at the next tile boundary too.

At one lane a row holds two beats, and the read side differs in three ways:

* A row is read at most every second cycle, and every second cycle while the
  residual FIFO has room. The row's even pixel enters the lane in the cycle
  that its data returns, and its odd pixel in the next cycle, so the lane
  takes one pixel a cycle.
* A row read takes two entries of residual FIFO credit, one for each beat, and
  waits until two entries are free. While ``res_tready`` is low at most 16
  rows are therefore read ahead of the port, and every beat in flight has an
  entry.
* The tile-start flag marks only the first beat of the tile's first row (pixel
  0). The lane's next weight set, and the tile's energy, flagged count and
  peak, start on that beat and not again on pixel 1. A tile whose only nonzero
  residual is +1023 at pixel 0, for example, records an energy of 1,046,529, a
  flagged count of 1 at the reset thresholds and a peak of 1023.

Record
------

One record of four 64-bit beats follows the tile's last residual into the
record FIFO. Unlisted bits are zero.

======  =========  ===========================================
Beat    Bits       Field
======  =========  ===========================================
0       [31:0]     tile number
0       [39:32]    status
0       [50:40]    peak absolute residual (revision 1.1)
1       [17:0]     weight 1 (reference 1)
1       [35:18]    weight 2
1       [53:36]    weight 3
2       [17:0]     weight 4
2       [35:18]    weight 5
2       [53:36]    weight 6
3       [17:0]     offset
3       [28:18]    flagged pixel count
3       [62:32]    residual energy
======  =========  ===========================================

``rec_tlast`` is high on beat 3.

The peak absolute residual is the largest ``|residual|`` over every pixel of
the tile and every lane, unsigned, taken after rounding and saturation, so a
pixel saturated at -1024 gives 1024. A tile whose residuals are all zero gives
0. It covers the tile's last pixel, and it starts again at the first pixel of
the next tile, also when that tile follows with no gap. An abandoned tile gives
no record, so it leaves no peak. Release 1.0 (revision 1.0) gives zero in bits
``[50:40]`` of beat 0, and every other field is the same in both revisions.

Latency and throughput
----------------------

Latency is counted from the clock edge that accepts a tile's last beat to the
first edge that samples ``res_tvalid`` high with its first residual, with
``res_tready`` held high. It is at most 512 cycles, one tile period at two
lanes, because slot ``n`` is written in period ``n``, solved in ``n + 1`` and
read from ``n + 1`` plus the latency, and its read must end before tile
``n + 3`` needs it. At one lane a tile period is 1,024 cycles, and the same
argument bounds the latency at 1,024 cycles. The bound doubles while the
solve, which takes most of the latency, does not depend on the lane count.

==================================================  ======  ===============
Step                                                Budget  Measured
==================================================  ======  ===============
Gram drain after the last beat                      4       4
snapshot transfer, centering and conversion         40      38, overlapped
solve                                               300     228 in all
weight conversion and broadcast to the lanes        12      3
read, synthesis pipeline and output register        14      11
total, last beat in to first residual out           370     246
bound (one tile period)                             512     512
==================================================  ======  ===============

The measured column comes from the testbench's workload run (``FIGURE
tile_latency_cycles``) and the solver's unit test. The solve overlaps the
snapshot transfer, so the 228 cycles count from the snapshot's first word to
the weights.

Throughput is counted in pixels per lane and cycle, and must be at least 1.0
at either lane count. In steady state the residual stream carries one beat a
cycle, which meets it.

Clocks and resets
-----------------

``clk`` runs the core at 1.000 GHz (base), 1.050 GHz (ECO) or, from release
1.3, 1.100 GHz (909 ps, the fast revision, made from the ECO revision by a
second timing ECO round). The one-lane
derivative is closed at 1.050 GHz (952 ps) from its first layout, and its one
database serves both speed grades. ``clk_reg`` is
``clk`` divided by two at the chip level, with its rising edges aligned to
every second rising edge of ``clk``. The register port runs on ``clk_reg``.
Every path between the two clocks is a timed path of one ``clk`` period. Both
scan clocks run at 10 ns, in phase.

Every flop has a synchronous reset or none. No domain is asynchronous, so the
block has no synchronizer.

``rst_n`` resets the core. It is sampled into a three-stage pipeline on
``clk``, and the core's internal reset is the pipeline's output. Let ``E`` be
the first ``clk`` edge that sees ``rst_n`` low. Then:

* the register port samples ``rst_n`` directly on ``clk_reg`` and drops
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` at the first
  ``clk_reg`` edge at or after ``E`` (edge ``E`` or ``E + 1``),
* ``px_ready``, ``res_tvalid`` and ``rec_tvalid`` fall at edge ``E + 1``, so
  the last transfer on the pixel link or a stream can take place at edge
  ``E + 1`` itself,
* the core's flops take their reset values at edge ``E + 3``.

No port therefore accepts or offers a transfer once the core's internal reset
has begun, and the transfers accepted just before it are cleared by it. The
register port's ready outputs rise again only after both ``s_axi_aresetn`` and
the core's internal reset have ended, and ``px_ready`` after the core's
internal reset alone.

==================  ============================  ===============================
Reset               Clears                        Keeps
==================  ============================  ===============================
``rst_n``           slots, Gram, solver, read     shadow and active configuration
                    side, FIFOs, counters,
                    status, tile number
``s_axi_aresetn``   shadow and active             the core and its traffic
                    configuration, AXI state
==================  ============================  ===============================

Minimum lengths: ``rst_n`` low for 8 ``clk`` cycles, ``s_axi_aresetn`` low for
4 ``clk_reg`` cycles. These cover the reset pipeline, the clock gates' latches
and one ``clk_reg`` edge.

Clock gates (``cre_clock_gate``) stop the Gram, solver and synthesis registers
while they have no work. Each gate's enable includes the internal reset, so a
synchronous reset reaches every gated flop, and ``scan_en`` drives the test
enable.

Unit boundaries
---------------

The core's internal reset ``core_rst_n`` and ``scan_en`` go to every unit.
The units are:

====================  =====================================================
Module                Job
====================  =====================================================
``cre_ingest``        input register, framing, tile numbers, row packing
``cre_tile_buffer``   18 macros (``cre_sram_256x64``), channel muxes, slots
``cre_gram``          ``LANES`` x ``cre_gram_lane``, accumulators, snapshot
``cre_solver``        centering, conversion, ``cre_fp_fma``,
                      ``cre_fp_rsqrt``, sequencer, weights and offset
``cre_synth``         row reads, ``LANES`` x ``cre_synth_lane``, energy,
                      record, both stream FIFOs
``cre_regs``          AXI4-Lite, shadow and active configuration, reset
                      handshake
``cre_clock_gate``    wrapper around the kit's integrated clock gate
====================  =====================================================

Floorplan
---------

The two-lane block's outline is fixed at RTL freeze from the synthesized area
at 62% utilization of cells and macros over the core, at 3:2 with the long
side east-west. The RTL was frozen at commit ``1530091``. Its synthesis gives
71,418 cells (13,087 flops) with 10,503.9 um^2 of cell area, and the macros
take 12,640.3 um^2, so the core needs (10,503.9 + 12,640.3) / 0.62 =
37,329.4 um^2. With a 2.16 um margin on every side and the die at 3:2, the
core is 237.708 x 157.140 um (4,402 sites by 582 rows) and the die
242.028 x 161.460 um. The layout flow's settings hold these numbers. After the
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The 18 macros (16.72 x 42.00 um each) stand as six columns by three rows, flush
with the south core edge and east of the centre. Columns stand in facing pairs,
the bank-0 column mirrored (pins east) and the bank-1 column unmirrored (pins
west), around a channel of about 14 um. Pair ``s`` holds slot ``s``, and row
``w`` holds word ``w``. The channel holds the slot's address and write-data
registers, its read-data registers and the bank mux, so only one 140-bit row
leaves it. The regions of the units follow the data flow:

==================  =====================================  ================================
Region              Units                                  Reason
==================  =====================================  ================================
west band, 60 um    ``u_ingest``, ``u_gram``               under the pixel link pins
north band, west    ``u_regs``, ``u_status``               under the register port pins
north band, east    ``u_solver``                           end of the snapshot chain
east band           ``u_synth``                            beside the read channels, under
                                                           the stream pins
channels            slot ``s`` of ``u_buffer``             next to the macro pins
==================  =====================================  ================================

No region is planned above 70% density. M5 and M7 run north-south, so M6 is
the only horizontal signal layer over the field, and its power straps stay
sparse there. Signals use M1 to M7, and M8 and M9 carry only power. The grid is
fed from M9 pins, with M5 straps joining the macros' M4 supply pins.

Floorplan of the one-lane derivative
------------------------------------

The derivative's outline is fixed by the same rule from its own first
synthesis at one lane (run N1). That synthesis gives 59,511 cells, against
50,000 planned, with 8,649.3 um^2 of cell area, and the macros take
12,640.3 um^2, so the core needs (8,649.3 + 12,640.3) / 0.62 = 34,338.2 um^2.
With the 2.16 um margin on every side and the die at 3:2, the die height ``H``
solves (1.5 H - 4.32)(H - 4.32) = 34,338.2, which gives H = 154.903 um. The
core is rounded up to whole sites and rows, 228.042 x 150.660 um (4,223 sites
by 558 rows, 61.97% utilization), and the die is 232.362 x 154.980 um (4,303
sites by 574 rows, ratio 1.4993). Placement of the first layout on this
outline (run N2) gave 65,693 instances, against 64,000 planned. The derivative's
limits hold the outline as a die-area goal of 36,004 to 36,019 um^2, and the
floorplan check fails a layout whose die differs from these figures.

The plan's estimate for the derivative (50,000 synthesized and 64,000 placed
cells) scaled the block with its lanes. The derivative's first synthesis gives
59,493 cells without the macros (59,511 with them), and its layout at sign-off
70,692 logic cells (run S13), so these are its sizes. Only the per-lane
datapaths shrink with the lanes: the ingest, the Gram unit's products and the
residual and energy terms. The solver, the Gram and tile accumulators, the
record path, the register file and the control keep their two-lane size,
because they serve one tile at a time whatever the lane count.

The macro field keeps the two-lane arrangement of six columns in facing pairs
by three rows, flush with the south core edge. It spans x from 54.162 to
196.918 um and y up to 129.120 um, 84% of the core height, so the band north
of it is only 23.7 um tall and can't hold the whole solver. The field therefore
stands between a west band of 52 um and an east band of 33.3 um, and the
solver is split between the west band and the north band:

==========================  ============  ============================  ===============================
Region                      Size (um)     Units                         Reason
==========================  ============  ============================  ===============================
west band, southern part    52 x 90       ``u_ingest``, ``u_gram``      under the pixel link pins
west band, middle           52 x 46.7     ``u_solver.u_rsqrt``          the part of the solver that the
                                                                        north band can't hold
north-west corner           52 x 14       ``u_regs``, ``u_status``      under the register port pins
north band                  176.0 x 23.7  the rest of ``u_solver``      over the field, at the end of
                                                                        the snapshot chain
east band                   33.3 x 127.0  ``u_synth``                   beside the read channels, under
                                                                        the stream pins
channels                    14.1 x 127.0  slot ``s`` of ``u_buffer``    next to the macro pins
==========================  ============  ============================  ===============================

The register port's pins and the scan ports of the ``clk_reg`` chain stand
over the north-west corner, from the core's west edge to the field. The
regions are soft. Placement starts each unit's cells in its region and may move
them out of it, and it reports the cell density of every region. No region is
planned above 70% density. The channels, the power grid, the clock tree
structure, the 16 scan chains and the layer use are the two-lane block's, on
the derivative's outline.

Clock tree
----------

``clk`` has one tree for the flops, the three clock gates and the 18 macro
clock pins. The macros are taken off the clock before the tree is built and
are then hung, each through a buffer of its own, on the register tree, so
that they are not clocked ahead of the flops. ``clk_reg``'s tree is delayed at
its root to ``clk``'s mean insertion, because paths between the two clocks are
timed as ordinary one-cycle paths. Insertion is at most 380 ps and skew at
most 60 ps at every corner, and no stage relies on useful skew. The tree uses
LVT buffers.

Scan
----

Every flop is a scan flop (SDFH, with an inverting output). Sixteen chains
are stitched by location after global placement: fifteen on ``clk`` and one on
``clk_reg``, so that no chain mixes clocks. The clock gates take ``scan_en`` as
their test enable, and ``scan_en`` has its own buffer tree. In shift mode both
clocks run at 10 ns in phase.

The spare flops of release 1.4 (``spare_NN_flop``, section *Spare cells*) are
scan flops of the chains' type, but they are on no chain and no clock unless
a metal fix uses one. A fix that uses a spare flop must connect its clock pin
to a leaf of the ``clk`` or ``clk_reg`` tree and stitch it into a chain of
that clock, and the clock tree and scan shift checks must then be run again
on the fixed layout.

Spare cells
-----------

From release 1.4 the layouts of the two-lane block's 1.00 and 1.05 GHz grades
carry spare cells, so that a change of function can be made in the metal
layers alone and a respin reuses the base-layer masks. Each spare-cell base is
a routed revision of release 1.1 with the spare set added, and metal
revision 1 (section *Synthesis and residual*) is wired from it. The set was
planned from the floorplan and a generic mix before that change was written,
and a metal-only fix may use only the cells that the set holds.

The set is 60 clusters of 14 cells, 840 cells in all, which is 0.97% of the
86,392 instances of the 1.1 base revision. Every cluster holds the same mix,
all LVT like the logic around it:

===========  =====  ==============================================================
Cell         Count  Use
===========  =====  ==============================================================
``INVx2``    2      the complement of a signal or of a gate's output
``BUFx4``    2      a strong driver for a load that new logic takes over
``NAND2x1``  2      the cheapest complete gate, two so that one cluster can build a
                    small function with its inverters
``NOR2x1``   2      the same for the other polarity
``AOI21x1``  1      an AND-OR term in one stage
``OAI21x1``  1      an OR-AND term in one stage
``AOI22x1``  1      a two-way select or two product terms
``XOR2x1``   1      a compare or a parity bit
``SDFHx1``   1      a register, the chains' own scan flop, so that a fix that needs
                    one keeps full scan
``TIELOx1``  1      the low level on every input of the cluster
===========  =====  ==============================================================

A cell is named ``spare_NN_ROLE``, where ``NN`` is the cluster (00 to 59) and
``ROLE`` one of ``inv0``, ``inv1``, ``buf0``, ``buf1``, ``nand0``, ``nand1``,
``nor0``, ``nor1``, ``aoi21``, ``oai21``, ``aoi22``, ``xor``, ``flop`` and
``tie``. The tie net of cluster ``NN`` is ``spare_NN_low``.

The clusters are divided among the four logic regions outside the macro
field by their logic cell count, so that a change finds more spares where the
logic is dense. The read channels between the macro columns get none. The
spare stage (``eco/spare.tcl``) counts every logic cell of the routed 1.1
revision at its origin, gives each region its share of the 60 clusters
rounded down, and gives the clusters left over to the largest remainders. Each
region's clusters are then laid on a grid whose pitch is the square root of
the region's area over its cluster count, in rows about one pitch apart, with
the clusters of a row spread evenly along it. The counts below are those of
the base revision, and the ECO revision differs by at most three cells a
region:

==============  ===========  ===========  ========  ====  ===========  ==========
Region          Logic cells  Share of 60  Clusters  Rows  Area (um^2)  Pitch (um)
==============  ===========  ===========  ========  ====  ===========  ==========
``west``        32,405       29.99        30        9     9,436        17.7
``north_west``  5,619        5.20         5         2     1,437        17.0
``north_east``  10,269       9.50         10        2     3,924        19.8
``east``        16,535       15.30        15        7     4,431        17.2
total           64,828       60           60              19,229
==============  ===========  ===========  ========  ====  ===========  ==========

The cells of a cluster start side by side on the row of their grid point and
are then legalized into free sites with every other cell locked, so no cell of
the routed design moves. Every input of a cluster and the output of its tie
cell are on the cluster's tie net, and every output is left open. The flop's
clock, data, scan input and scan enable are tied low like any other input, and
the flop is on no chain. The tie nets are routed from M2 up, so that a later
fix can lift an input off its tie without touching M1. The stage stops if a
cell of the routed design moved, a net has no wires, the router leaves a
fault, a tie net has an M1 wire, or setup or hold slack is negative at SS or
FF.

On both revisions the set adds 98.0 um^2 of cell area, 1.63 um^2 a cluster.
The utilization of the core without the macros by standard cells (taps
included, fill and decap left out) rises from 52.36% to 52.76% on the base
revision and from 52.37% to 52.76% on the ECO revision. The die area is
unchanged. The worst setup and hold slack at SS and FF are the same before and
after the stage on both revisions.

``make spare-check`` holds both spare bases to this plan, and ``make
spare-check-bad`` shows it failing on a set with four faults. The check counts
each logic cell at its centre rather than its origin, so its shares differ a
little from the stage's:

================================  ==========================================  ==============================
Rule                              Limit                                       Both spare bases
================================  ==========================================  ==============================
clusters and cells                60 and 840, the mix above, LVT only         60 and 840
grid pitch of each region         15 to 21 um                                 17.0 to 19.8 um
distance between cluster centres  at least 10 um                              11.4 um or more
cell to its cluster centre        at most 6 um                                5.7 um or less
clusters of each region           within one of the region's share            30, 5, 10 and 15 against
                                                                              29.9, 5.2, 9.6 and 15.3
macro field and read channels     no cluster centre and no spare cell         none
inputs                            on the cluster's tie net, which reaches     every input
                                  no other cell
outputs                           open                                        every output
scan chains                       no spare flop on a chain                    none
================================  ==========================================  ==============================

Power revision
--------------

Release 1.5 is a power revision of the two-lane block at 1.050 GHz, laid out
afresh from RTL with metal revision 1's function. Every register holds the same
value in every cycle as in metal revision 1, ``PARAMS[11:8]`` still reads 1,
and the ports, outline, pins and pin order are those of release 1.4's
products. The same database is timed at 0.952 ns (``cre_power``) and at
1.000 ns (``cre_power_base``). The RTL change is a patch on metal revision 1's
copy (``eco/power/rtl.patch``) that adds clock gates and nothing else.

The SRAM model charges 1.345 pJ on each clock edge, whether or not the macro
is enabled, so the 18 macro clocks took 51 mW of release 1.4's 137.1 mW. Each
macro now has a clock gate of its own inside the SRAM wrapper, enabled by the
macro's chip enable, so a macro sees a clock edge only in a cycle in which it
reads or writes. Its chip enable stays connected. With its clock stopped, the
macro's read data holds its last value instead of going unknown after an idle
cycle. The tile buffer captures the read data only in the cycle after a read,
so nothing reads it then.

Fine-grain gates stop registers that hold their value for many cycles. Each
gate drives at most 32 flops, so a wide register is split over several gates
with the same enable. A gate's enable is exactly the RTL's load condition of
its flops, and the flops keep their load condition in front of them, so a gate
that is always on changes nothing. No flop behind a new gate has a reset, so no
new enable includes one. A gate whose flops all have a synchronous reset would
take the reset into its enable, as the unit gates do, and flops with and
without a reset never share a gate. Every gate takes ``scan_en`` as its test
enable, and every enable comes from registers or a short decode of them.

================================  =====  =========================================  =====
Registers                         Gates  Enable                                     Flops
================================  =====  =========================================  =====
SRAM clocks                       18     the macro's chip enable                    none
tile fields of each slot          9      tile start for that slot                   252
weights, offset and status of     15     solve done for that slot                   387
each slot
write data of each slot           15     a write to that slot                       420
read row of each slot             15     a read in the cycle before                 420
Gram result snapshot              34     the tile-end copy and every shift cycle    1,020
solver register file              27     the word's write, from the FMA or a load   864
solver roots, sums and weights    19     the word's write                           434
solver result and ridge           8      the solve's end, the snapshot's first      163
                                         word
synthesis selection and record    8      tile start, tile end                       200
synthesis lanes' weights and      28     the next tile's load, the first beat       584
thresholds
residual and record FIFO entries  48     a write to that entry                      1,376
================================  =====  =========================================  =====

The snapshot's gates are on in every cycle of its shift into the solver and at
the tile-end copy, and off from the end of the shift to the next copy. The
port registers (the stream outputs' data and valid registers and the register
port's read data) stay on the unit clocks, since their skew to the mean
arrival is judged at the ports. The gates of the Gram, solver and synthesis
units sit behind that unit's own gate. Of the 13,122 flops, 6,120 are behind a
new gate, 5,961 behind a unit gate alone, 854 on ``clk`` with no gate and 187
on ``clk_reg``.

The tree is built over the gates. Each new gate is a node of the tree in the
place of a leaf buffer, not a stage added below it, and the tree builder
balances the flops behind it. Before the tree is built, each fine-grain gate is
given the drive of a leaf buffer for its load: ICGx1 for up to 8 flops, ICGx2
up to 16, ICGx3 up to 24 and ICGx4 above. An SRAM stays behind its own gate,
which is an ICGx5 placed beside the macro's clock pin, and the buffer that the
tree builder puts behind that gate is then sized so that the macro stands
closest to the mean arrival of ``clk`` at SS. The other flops of the tile
buffer and the three unit gates are clocked as before. The pins are copied
from the two-lane block's own floorplan, which every earlier revision has
kept, instead of being placed afresh.

After routing, cells with setup slack to spare are swapped from SLVT back to
LVT (``flow/recover.tcl``). A swap stands only where the cell's paths keep
15 ps of setup slack at SS, the clock tree and the clock gates keep their
threshold, and the wires do not change. The sign-off's libraries hold RVT
cells too, but the revision does not use them, since the goal was met
without them. The spare set of section *Spare cells* is then added to the
recovered database by the same rules and checked by the same spare check.

Budgets
-------

A stage at 952 ps leaves about 780 ps for logic and wire when its two
registers are close, and about 730 ps when they are far apart:

==========================================  =========  =========
Item (ps)                                   Local      Far
==========================================  =========  =========
period                                      952        952
setup uncertainty                           30         30
scan flop clock to output and setup         105        105
skew and clock derate after CRPR            15         60
data derate, 5% of the logic                37         35
left for logic and wire                     765        722
==========================================  =========  =========

Far stages are the field crossings, the snapshot chain, the weight broadcast
and the paths between ``clk`` and ``clk_reg``. Every input is registered at
the block's edge and every output leaves from a register, so the port budgets
(40% of the period on the pixel link, 45% on the streams, 55% of ``clk_reg``
on the register port) hold a register, a wire and a buffer.

The static IR drop is held to 3% of the supply on each rail with each macro
taken as 2.5 mW. At the typical corner's 0.70 V that is 21 mV. The block's own
figure is what the chip's budget loses to it.

The tile period at two lanes is 512 cycles. The Gram drains 4 cycles after
the last beat, the solve takes 228 cycles from the snapshot's first word, and
the read side's pipeline 11 cycles, so the measured latency is 246 cycles,
half the bound. Each FMA stage added would cost about 24 cycles and each
square-root stage about 6.
