Computed-reference engine interface
===================================

This is what you see at the ports and registers of ``cre_top``. Numeric
formats, framing rules and the record layout are in the specification
(*Computed-reference engine specification*). Widths are those of the two-lane
block (``LANES = 2``), and section *One-lane derivative* gives what changes at
one lane. This page describes revision 1.1, whose record carries the tile's peak
absolute residual in beat 0, bits ``[50:40]``. Release 1.0 gives zero in those
bits, and every port, register and other bit is the same in both. Section
*Metal revision 1* gives what the release 1.4 parts of the two-lane block
change.

Ports
-----

=====================  ====  =========  ===========  ===========================================
Port                   Dir   Width      Clock        Description
=====================  ====  =========  ===========  ===========================================
``clk``                in    1                       core clock
``clk_reg``            in    1                       register clock, ``clk`` / 2, edges aligned
``rst_n``              in    1          ``clk``      core reset, synchronous, active low
``s_axi_aresetn``      in    1          ``clk_reg``  register reset, synchronous, active low
``px_valid``           in    1          ``clk``      pixel beat valid
``px_ready``           out   1          ``clk``      pixel beat ready, a register output
``px_data``            in    70 x L     ``clk``      lane ``l``, die ``d`` at ``[(7l+d)*10 +: 10]``
``px_sot``             in    1          ``clk``      first beat of a tile
``px_eol``             in    1          ``clk``      last beat of a line
``res_tvalid``         out   1          ``clk``      residual stream
``res_tready``         in    1          ``clk``
``res_tdata``          out   32         ``clk``      16 bits a lane, lane 0 in ``[15:0]``
``res_tlast``          out   1          ``clk``      the tile's last beat
``rec_tvalid``         out   1          ``clk``      record stream, four beats a tile
``rec_tready``         in    1          ``clk``
``rec_tdata``          out   64         ``clk``      record beat, peak residual in beat 0 ``[50:40]``
``rec_tlast``          out   1          ``clk``      beat 3 of a record
``s_axi_awvalid``      in    1          ``clk_reg``  AXI4-Lite write address
``s_axi_awready``      out   1          ``clk_reg``
``s_axi_awaddr``       in    12         ``clk_reg``
``s_axi_awprot``       in    3          ``clk_reg``  ignored
``s_axi_wvalid``       in    1          ``clk_reg``  write data
``s_axi_wready``       out   1          ``clk_reg``
``s_axi_wdata``        in    32         ``clk_reg``
``s_axi_wstrb``        in    4          ``clk_reg``
``s_axi_bvalid``       out   1          ``clk_reg``  write response
``s_axi_bready``       in    1          ``clk_reg``
``s_axi_bresp``        out   2          ``clk_reg``
``s_axi_arvalid``      in    1          ``clk_reg``  read address
``s_axi_arready``      out   1          ``clk_reg``
``s_axi_araddr``       in    12         ``clk_reg``
``s_axi_arprot``       in    3          ``clk_reg``  ignored
``s_axi_rvalid``       out   1          ``clk_reg``  read data
``s_axi_rready``       in    1          ``clk_reg``
``s_axi_rdata``        out   32         ``clk_reg``
``s_axi_rresp``        out   2          ``clk_reg``
``scan_en``            in    1                       scan shift enable
``scan_in``            in    16                      chain inputs
``scan_out``           out   16                      chain outputs, low until stitching
=====================  ====  =========  ===========  ===========================================

A residual lane is 16 bits: ``[10:0]`` the signed residual, ``[11]``
``flag_pos``, ``[12]`` ``flag_neg``, ``[15:13]`` zero. At ``LANES = 1`` the
upper lane (``res_tdata[31:16]``) is zero.

Both streams follow AXI4-Stream: once ``tvalid`` is high, ``tdata`` and
``tlast`` hold until ``tready`` is high at a rising edge of ``clk``.

Registers
---------

The register port is AXI4-Lite with 32-bit data and a 12-bit byte address.
Every access is a whole word: ``s_axi_wstrb`` is ignored and address bits
``[1:0]`` are ignored. An address not listed reads zero and ignores writes,
with an OKAY response. Bits that the table does not list read zero and ignore
writes. Every response is OKAY.

===========  ==================  ==============  ==============  ==================================================
Address      Name                Access          Reset           Description
===========  ==================  ==============  ==============  ==================================================
``0x000``    ``ID``              RO              ``0x43524531``  identifies the engine
``0x004``    ``PARAMS``          RO              ``LANES``       ``[3:0]`` lanes, ``[11:8]`` metal revision
``0x010``    ``APPLY``           WO, reads zero                  writing 1 to bit 0 copies the shadow set into the active set
``0x020``    ``RIDGE``           RW              ``0x3C800000``  shadow ridge, binary32
``0x024``    ``THRESH``          RW              ``0x00400040``  shadow thresholds, ``[9:0]`` positive, ``[25:16]`` negative
``0x030``    ``ACTIVE_RIDGE``    RO              ``0x3C800000``  active ridge
``0x034``    ``ACTIVE_THRESH``   RO              ``0x00400040``  active thresholds
``0x040``    ``TILES_IN``        RO              0               tiles started, the next tile number
``0x044``    ``TILES_OUT``       RO              0               records written into the record FIFO
``0x048``    ``FRAMING_ERRORS``  RO              0               abandoned tiles
``0x04C``    ``DROPPED_BEATS``   RO              0               beats discarded outside a tile
``0x050``    ``SINGULAR``        RO              0               singular tiles
``0x060``    ``STATUS``          RO/W1C          0               sticky events, see below
===========  ==================  ==============  ==============  ==================================================

Counters are 32 bits and wrap. ``STATUS`` bits are set by the core and cleared
by writing 1: ``[0]`` framing error, ``[1]`` singular tile, ``[2]`` any
saturation (weight, offset or residual). ``STATUS[8]`` (read only) is high
while any slot is not FREE. ``RIDGE``, ``THRESH``, the active set and the
sticky bits are the only writable state. Counters and status live in the core
domain and are read as levels.

Configuration apply
~~~~~~~~~~~~~~~~~~~

A write to ``RIDGE`` or ``THRESH`` changes only the shadow set. Writing 1 to
``APPLY`` bit 0 copies the whole shadow set into the active set on the
``clk_reg`` edge at which the write's ``s_axi_bvalid`` rises. A tile takes the
active set on the ``clk`` edge that accepts its first beat. A tile whose first
beat is accepted on that ``clk_reg`` edge or earlier runs with the old set, and
a tile whose first beat is accepted later runs with the new set. A tile never
sees a mix of the two.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  ==================================================
Case                                                Outcome
==================================================  ==================================================
write and read of one register accepted together    the read returns the value before the write
write address and write data in different cycles    the write takes effect when both have arrived
apply together with a ``px_sot`` beat               as the rule above, by the edges
a W1C write and a new event in the same cycle       the event wins and the bit stays set
a counter read while it counts                      the value of one cycle, never a torn value
``px_sot`` while every slot is busy                 ``px_ready`` is low, the beat waits
``px_sot`` in mid-tile                              the tile is abandoned, the new tile takes its slot
==================================================  ==================================================

The register port accepts one write and one read at a time. A new address is
accepted only after the previous response has been taken.

Resets
~~~~~~

The specification gives what each reset clears and the minimum lengths
(``rst_n`` 8 ``clk`` cycles, ``s_axi_aresetn`` 4 ``clk_reg`` cycles). The
register port's ready outputs are registered. They are low from the first
``clk_reg`` edge that sees either reset low until the core's internal reset
has ended. A master drives no valid while ``s_axi_aresetn`` is low, as AXI
requires, so the first cycle of that reset accepts nothing. While ``rst_n`` is asserted
``px_ready``, ``res_tvalid`` and ``rec_tvalid`` are low. ``s_axi_aresetn``
alone leaves the pixel link and both streams running. ``s_axi_aresetn`` acts on
the active set as an APPLY of the reset values at the first ``clk_reg`` edge
that samples it low.

One-lane derivative
-------------------

The one-lane derivative (``cre_one_lane``, release 1.2) is ``cre_top`` at
``LANES = 1``. Its function is revision 1.1's, so its record carries the peak
absolute residual in beat 0 too. It has the ports, registers, protocols and
reset behaviour described above, with these differences:

==============================  =====================  ==========================
Item                            Two lanes              One lane
==============================  =====================  ==========================
``px_data`` width               140                    70
die ``d`` of a pixel            ``[(7l+d)*10 +: 10]``  ``px_data[d*10 +: 10]``
pixels in a beat                2                      1
beats in a line                 16                     32
beats in a tile                 512                    1024
``res_tdata[15:0]``             lane 0, even pixel     the beat's pixel
``res_tdata[31:16]``            lane 1, odd pixel      zero
``PARAMS``                      ``0x00000002``         ``0x00000001``
==============================  =====================  ==========================

Pixel ``x`` of a line is beat ``x`` of that line, so ``px_eol`` is on every
32nd beat of a tile and ``res_tlast`` on the tile's 1024th residual beat.
Residual beats leave in the order in which the pixels came in. The
``res_tdata[31:16]`` pins stay in the block and are driven low on every beat.
``ID`` reads ``0x43524531`` at both lane counts, so software reads ``PARAMS``
to tell the products apart. The record, the registers' addresses and reset
values, the framing rules and the cases of *Where requests meet* are the same
as in the two-lane block.

Metal revision 1
----------------

Release 1.4 changes the 1.00 and 1.05 GHz parts of the two-lane block in the
metal layers alone. These parts are metal revision 1. Every other part,
including the 1.10 GHz grade and the one-lane derivative, is metal revision 0
and behaves as described above.

==========================================  ================  ================
Item                                        Metal revision 0  Metal revision 1
==========================================  ================  ================
``PARAMS``                                  ``0x00000002``    ``0x00000102``
``flag_pos``, residual clipped at +1023     ``r > thr_pos``   1
``flag_pos``, any other residual            ``r > thr_pos``   ``r > thr_pos``
``flag_neg``                                ``r < -thr_neg``  ``r < -thr_neg``
==========================================  ================  ================

A residual is clipped when its rounded value lies outside [-1024, 1023]. In
metal revision 1, a residual clipped at +1023 has ``flag_pos`` high in its
residual lane and counts once in the tile's flagged pixel count, whatever the
positive threshold. A residual of +1023 that was not clipped is flagged only
when it exceeds the threshold, as before. A residual clipped at -1024 has
``flag_neg`` high at every negative threshold in both revisions. The clipped
pixel still sets the record's residual-saturated status bit and ``STATUS[2]``
as before, so these are unchanged.

Software tells the revisions apart by ``PARAMS[11:8]``, which reads 1 in
metal revision 1 and 0 in every earlier part.
