Interface
=========

Klodzko-PDC takes calibrated quad-polarization pixels on a valid/ready link from the west and returns one 64-bit product
word per pixel on a valid/ready link to the east. A register port on its own clock loads coefficients and thresholds and
reads status. This note gives everything that is seen at the ports and in the registers, so that the block can be
verified from it.

Ports
-----

==================  ====  ====  ==========  ==========================================================
Port                Dir   Bits  Timed on    Function
==================  ====  ====  ==========  ==========================================================
``core_clk``        in    1                 Pixel and product clock, 120 MHz
``reg_clk``         in    1                 Register port clock, 25 MHz, asynchronous to ``core_clk``
``core_rst_n``      in    1     async       Core reset, active low
``reg_rst_n``       in    1     async       Register port reset, active low
``pix_valid``       in    1     core_clk    A pixel is offered
``pix_ready``       out   1     core_clk    The block takes the offered pixel; comes from a register
``pix_data``        in    128   core_clk    Pixel word, see below
``pix_first``       in    1     core_clk    First pixel of a scene
``pix_last``        in    1     core_clk    Last pixel of a scene
``prod_valid``      out   1     core_clk    A product word is offered
``prod_ready``      in    1     core_clk    The formatter takes it; goes straight into a register
``prod_data``       out   64    core_clk    Product word, see below
``prod_first``      out   1     core_clk    First product of a scene
``prod_last``       out   1     core_clk    Last product of a scene
``reg_req``         in    1     reg_clk     Register request, four-phase
``reg_ack``         out   1     reg_clk     Register acknowledge
``reg_write``       in    1     reg_clk     1 for a write, 0 for a read
``reg_addr``        in    8     reg_clk     Word address
``reg_wdata``       in    32    reg_clk     Write data
``reg_rdata``       out   32    reg_clk     Read data, valid while ``reg_ack`` is high after a read
``scan_mode``       in    1     static      0 in operation; 1 throughout test
``scan_en``         in    1     core_clk    Scan shift enable
``scan_in``         in    8     core_clk    Scan chain inputs (chain 7 on ``reg_clk``)
``scan_out``        out   8     core_clk    Scan chain outputs (chain 7 on ``reg_clk``)
``status_busy``     out   1     core_clk    A pixel is in flight
``status_error``    out   1     core_clk    A sticky protocol or configuration error is recorded
==================  ====  ====  ==========  ==========================================================

A transfer takes place on a rising edge of ``core_clk`` at which both valid and ready are high. No output depends
combinationally on an input. In operation ``scan_mode`` and ``scan_en`` are 0.

Pixel word
----------

Each channel is a complex sample, 16-bit two's complement I then Q.

============  ========  =========
Bits          Channel   Part
============  ========  =========
127:112       HH        I
111:96        HH        Q
95:80         HV        I
79:64         HV        Q
63:48         VH        I
47:32         VH        Q
31:16         VV        I
15:0          VV        Q
============  ========  =========

Scene framing
-------------

A scene is a whole number of lines of exactly 512 pixels, sent in raster order. ``pix_first`` marks its first pixel
(column 0 of its first line) and ``pix_last`` its last (column 511 of its last line). A scene has at least one line and
no upper bound. The block counts columns itself, so there is no line marker. Scenes may follow each other with no gap.

A framing flag in the wrong place is reported and otherwise ignored:

* A pixel offered while no scene is open and without ``pix_first`` is taken and discarded, and ``ORPHAN`` is set.
* ``pix_first`` on a pixel inside an open scene is ignored (the pixel counts as an ordinary pixel of the open scene),
  and ``FIRST_MISPLACED`` is set.
* ``pix_last`` on a pixel other than column 511 is ignored, and ``LAST_MISPLACED`` is set.
* A pixel that carries both ``pix_first`` and ``pix_last`` while no scene is open starts the scene, and the
  ``pix_last`` is judged as above.

After reset and after ``pix_last`` no scene is open.

Products
--------

Every pixel taken into a scene gives exactly one product, in raster order, so a scene of ``R`` lines gives ``512 R``
products. The product of the pixel in line ``r`` and column ``c`` describes the 7x7 window centred on it, and leaves
after the pixel of line ``r + 3`` and column ``min(c + 3, 511)`` has been taken, or during the drain described below.
``prod_first`` is high on the product of line 0 column 0 and ``prod_last`` on the product of the last line's column
511.

Window sums cover rows ``r - 3`` to ``r + 3`` and columns ``c - 3`` to ``c + 3``. Rows outside the scene (before its
first line or after its last) and columns outside 0 to 511 count as zero, and the product's border flag is set.

The next scene can enter while the last three lines of the previous one drain. When no pixel is offered after
``pix_last``, the block drains the tail on its own, and ``pix_ready`` may stay low for up to three lines of internal
slots while it does. The block handles one column of a line in a slot. A slot lasts at least 16 ``core_clk`` cycles, and
one that gives a product lasts the longer of 16 and ``63 / ENGINES`` cycles on average while ``prod_ready`` is high, so
three lines of slots that give products take about 96,800 cycles with one engine.

Product word
------------

==========  ===============  ==================================================================================
Bits        Field            Meaning
==========  ===============  ==================================================================================
63:52       ``entropy``      H, unsigned fraction, value/4096, limited to 4095
51:40       ``anisotropy``   A, unsigned fraction, value/4096, limited to 4095
39:28       ``alpha``        Mean alpha as a fraction of 90 degrees, value/4096, limited to 4095
27:8        ``span``         Mean trace of the window, floor(4 x window trace sum / 49): 18 integer, 2 fraction bits
7:4         ``class``        {anisotropy at or above ``ANISOTROPY``, zone[2:0]}
3           ``scene_start``  The product of a scene's line 0 column 0 (equal to ``prod_first``)
2           ``saturation``   Some term of some pixel in the window is at its clamp value
1           ``zero_span``    The window trace sum is zero; entropy, anisotropy and alpha are then 0
0           ``border``       The window is clipped at a scene or strip edge
==========  ===============  ==================================================================================

The zone is taken from entropy and alpha with the thresholds in force for the scene (all compared as 12-bit codes,
"below" meaning strictly less):

====  ===================================  ==============================================
Zone  Entropy                              Alpha
====  ===================================  ==============================================
0     below ``ENTROPY_LOW``                below ``ALPHA_LOW_1``
1     below ``ENTROPY_LOW``                at or above ``ALPHA_LOW_1``, below ``ALPHA_LOW_2``
2     below ``ENTROPY_LOW``                at or above ``ALPHA_LOW_2``
3     at or above ``ENTROPY_LOW``,         below ``ALPHA_MID_1``
      below ``ENTROPY_HIGH``
4     as zone 3                            at or above ``ALPHA_MID_1``, below ``ALPHA_MID_2``
5     as zone 3                            at or above ``ALPHA_MID_2``
6     at or above ``ENTROPY_HIGH``         below ``ALPHA_HIGH``
7     at or above ``ENTROPY_HIGH``         at or above ``ALPHA_HIGH``
====  ===================================  ==============================================

The arithmetic that gives each field is in the datapath section of the specification and in the reference model.

Link protocol
-------------

``pix_ready`` is low while the ``RUN`` bit is 0. What both links do at a core reset is given under Resets. The host
may change ``pix_data`` and the flags freely while ``pix_valid`` is low, and must hold them while ``pix_valid`` is high
and ``pix_ready`` is low. The same holds for ``prod_valid``: once raised it stays high with the word unchanged until
taken. While ``prod_valid`` is low ``prod_data``, ``prod_first`` and ``prod_last`` hold their last values (0 after
reset).

In a sustained stream a pixel enters every ``63 / ENGINES`` core cycles on average, or 16 where that is longer. A
scene's first three lines, for which no product is yet due, enter at one pixel every 16 cycles, and the input buffer can
take two pixels in consecutive cycles. Back-pressure on ``prod_ready`` stops the product path, then the window path,
then ``pix_ready``, with no loss. How many pixels the block takes after ``prod_ready`` falls and before ``pix_ready``
falls depends on what is in flight and is not specified.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req`` in the same or a later cycle, and holds all three stable while ``reg_req`` is high. The block takes
the access at the first ``reg_clk`` edge at which ``reg_req`` is high, performs it in the core domain and raises
``reg_ack``. After a port reset it may take the access later (see Resets). For a read, ``reg_rdata`` is valid from the
cycle ``reg_ack`` rises until it falls. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host
raises ``reg_req`` again only after it has seen ``reg_ack`` low. ``reg_ack`` falls only after ``reg_req`` has fallen.

At the rated clocks ``reg_ack`` rises within five ``reg_clk`` cycles of the ``reg_clk`` edge that takes the access, and
falls within five cycles of the first ``reg_clk`` edge at which ``reg_req`` is low. The core performs the access three
``core_clk`` edges after the one at which its synchronizer's first stage takes the request. Every access, writes to
``COMMIT`` included, is performed and acknowledged in that time whatever the pixel and product traffic. No access waits
for the pipeline.

An access to an address that is not in the map sets ``ADDRESS_ERROR``. A read of it returns 0, and a write changes
nothing. A write to a read-only register is ignored and is not an error. A write to a staging register while staging is
locked is acknowledged, changes nothing and sets ``STAGING_LOCKED`` (see Configuration).

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.

=========  =====================  ====  ==============  ===================================================================
Address    Name                   Type  Reset           Contents
=========  =====================  ====  ==============  ===================================================================
0x00       ``IDENT``              RO    see text        [31:16] 0x4B50, [15:8] revision 0x01, [3:0] ``ENGINES``
0x01       ``CONTROL``            RW    0               [0] ``RUN``: 1 lets ``pix_ready`` rise
0x02       ``COMMIT``             mix   0               Copy control, bits in the table below
0x03       ``STATUS``             mix   0x100           Activity and sticky errors, bits in the table below
0x10-0x1F  ``COEF_r_c``           RW    identity        Staging calibration coefficient, row r = (address - 0x10) / 4,
                                                        column c = (address - 0x10) mod 4; [31:16] real, [15:0] imaginary,
                                                        two's complement with 13 fraction bits; reset 0x2000_0000 when
                                                        r = c, else 0
0x20       ``ENTROPY_LOW``        RW    2048            [11:0] staging threshold (0.5)
0x21       ``ENTROPY_HIGH``       RW    3686            [11:0] (0.9)
0x22       ``ALPHA_LOW_1``        RW    1934            [11:0] (42.5 degrees)
0x23       ``ALPHA_LOW_2``        RW    2162            [11:0] (47.5 degrees)
0x24       ``ALPHA_MID_1``        RW    1820            [11:0] (40 degrees)
0x25       ``ALPHA_MID_2``        RW    2276            [11:0] (50 degrees)
0x26       ``ALPHA_HIGH``         RW    2503            [11:0] (55 degrees)
0x27       ``ANISOTROPY``         RW    2048            [11:0] (0.5)
=========  =====================  ====  ==============  ===================================================================

``IDENT`` reads 0x4B50_0100 plus the engine count, for example 0x4B50_0102 with two engines.
Coefficient row r gives output channel r and column c multiplies input channel c, with channels numbered HH = 0,
HV = 1, VH = 2, VV = 3.

``COMMIT`` has separate meanings for writes and reads. Writing 0 to a bit does nothing.

===  =============================================  ================================================================
Bit  Write 1                                        Read
===  =============================================  ================================================================
0    ``ARM``: arm a copy of both staging banks      A copy is armed
1    ``DISARM``: end an armed copy; wins over       A threshold promotion is pending
     bit 0 when both are written
2    ignored                                        A scene has selected the copy and its first pixel has not yet
                                                    started calibration
===  =============================================  ================================================================

Bits 8 to 14 of ``STATUS`` are sticky. Each is set by its event and cleared by writing 1 to it, and writing 0 leaves
it unchanged.

===  ===================  ====  ===================================================================  ================
Bit  Name                 Type  Set when                                                             Drives
                                                                                                     status_error
===  ===================  ====  ===================================================================  ================
0    ``BUSY``             RO    a pixel taken into a scene has not yet left as a product (level)     no
8    ``CONFIG_LOST``      W1C   a core reset acts (1 after every core reset)                         no
9    ``ORPHAN``           W1C   a pixel is discarded as an orphan                                    yes
10   ``FIRST_MISPLACED``  W1C   ``pix_first`` is ignored inside an open scene                        yes
11   ``LAST_MISPLACED``   W1C   ``pix_last`` is ignored away from column 511                         yes
12   ``ADDRESS_ERROR``    W1C   an access is made to an address outside the map                      yes
13   ``STAGING_LOCKED``   W1C   a staging write is refused because staging is locked                 yes
14   ``ACCESS_DROPPED``   W1C   an access is acknowledged without being performed after a core       no
                                reset (see Resets)
===  ===================  ====  ===================================================================  ================

``status_error`` is the OR of ``STATUS`` bits 9 to 13. ``status_busy`` and ``BUSY`` are high while any pixel taken into
a scene has not yet left as a product. They change at the ``core_clk`` edge after the transfer that changes them, and a
sticky bit is set at the edge after the transfer of the pixel that sets it.

An event and a write of 1 to its bit can meet. The event is cleared by the write when its pixel is taken before
``reg_req`` of the write rises, and stays set when its pixel is taken after ``reg_ack`` rises. In between either can be
seen, and an event that sets the bit at the same ``core_clk`` edge as the clear leaves it set.

Configuration
-------------

The host writes coefficients and thresholds into the staging bank and then writes 1 to ``ARM``. The write is
acknowledged at once and arms a copy. The next scene whose first pixel is taken while the copy is armed selects it. The
armed state then ends, and the staged set applies to that whole scene, its coefficients to every pixel and its
thresholds to every product. Every earlier scene keeps its own set to its last product. A scene whose first pixel is
taken while no copy is armed uses the same set as the scene before it, and after a core reset that is the reset set.
Only a pixel that opens a scene selects a copy, so an orphan or a ``pix_first`` inside an open scene does not.

Inside the block the coefficients reach the active calibration bank when the selected scene's first pixel starts its
first complex product. Every pixel of the previous scene, whether still in calibration or waiting in the input buffer,
therefore finishes with the old coefficients. The thresholds go to a pending bank and become active when the scene's
first product is classified.

Staging is locked from the commit until the selected scene's first pixel starts calibration, that is while ``COMMIT``
reads 1 in bit 0 or bit 2. While it is locked:

* A write to a staging register (0x10 to 0x27) is acknowledged, changes nothing and sets ``STAGING_LOCKED``. Reads of
  staging are served as usual.
* A further commit leaves the copy armed and is not an error.
* A commit made after a scene has selected the copy arms a new copy for a later scene. Because staging is still locked,
  that copy carries the same set again unless the host disarms it.
* Writing 1 to ``DISARM`` ends the armed copy, and staging unlocks unless a scene has selected a copy that has not yet
  reached calibration. It has no effect on a selected copy, and none when nothing is armed.

To replace a set that is armed, the host disarms, writes the new values and commits again. A copy stays armed for as
long as no scene starts, for example while ``RUN`` is 0.

A commit, a disarm or a staging write that has been acknowledged before a scene's first pixel is taken acts before that
scene's selection. One whose ``reg_req`` rises after that pixel has been taken acts after it. In between either order
may be seen, but a scene always receives one whole set.

A scene that selects a copy starts calibration only once the first product of every earlier scene has been
classified. The pending bank holds one set and is promoted by the next first product to be classified, so this keeps
the new thresholds away from earlier scenes. After a scene of four or more lines the condition is met long before the
next scene's first pixel is due, and nothing waits. After scenes of one to three lines, the first pixel of a scene with
a new set waits at the head of the input buffer, for up to three lines of internal slots, while the earlier tails drain
on their own. ``pix_ready`` falls once the buffer is full. The register port never waits for this.

Every bank, active, pending and staging, takes its reset value at a core reset, and an armed or selected copy is
ended.

Resets
------

Each reset port passes a two-flop synchronizer of its own clock, so assertion and release both take effect on a clock
edge. Inside the core domain every unit then takes the synchronized reset through a retiming flop of its own, one
``core_clk`` cycle later, and every unit enters and leaves reset at the same edge. The clock of each domain must run
during its reset.

=================  ==============================  ============================================================
Reset              Minimum length                  Reason
=================  ==============================  ============================================================
``core_rst_n``     18 ``core_clk`` cycles          three cycles to reach the units through the synchronizer
                                                   and the unit's retiming flop, then 15 so that an access
                                                   performed as the units enter reset is acknowledged, three
                                                   ``reg_clk`` cycles (120 ns) later, before the reset ends
``reg_rst_n``      4 ``reg_clk`` cycles            two cycles to reach the flops through the synchronizer
=================  ==============================  ============================================================

A core reset alone clears every pixel and product in flight, closes any open scene, returns every configuration bank
to its reset value, clears ``RUN`` and sets ``CONFIG_LOST``. ``pix_ready`` and ``prod_valid`` are low from at most three
``core_clk`` edges after ``core_rst_n`` falls until ``RUN`` is set again. A pixel taken in those edges is cleared with
everything in flight.

A register access whose ``reg_req`` is still high when the core reset ends is not performed after it. It is
acknowledged as usual, a read returning 0, and ``ACCESS_DROPPED`` is set, so the host repeats the access. This holds
for an access that arrived during the reset and for one that was performed before the reset but not yet acknowledged,
whose effect the reset has undone. An access that arrives during the reset is acknowledged only after the reset
ends. At the edges of the reset the time that counts is the ``reg_clk`` edge at which the block takes the access, which
after a port reset can be later than the first edge with ``reg_req`` high:

* An access taken at a ``reg_clk`` edge more than one ``core_clk`` cycle before ``core_rst_n`` rises, and not
  acknowledged by then, is always dropped.
* An access taken more than three ``core_clk`` cycles after ``core_rst_n`` rises is always performed.
* An access in between is either performed or dropped.
* An access that was acknowledged before the reset ended, and whose ``reg_req`` falls less than one ``reg_clk`` cycle
  before the third ``core_clk`` edge after ``core_rst_n`` rises or later, may set ``ACCESS_DROPPED`` as well. Nothing
  else changes.

A register port reset alone clears ``reg_ack`` within two ``reg_clk`` edges and abandons the access in flight. That
access is either performed once or not at all, and the host must read back to find out which. When a core reset ends
while the core still sees the abandoned request, it can also set ``ACCESS_DROPPED``. ``reg_req`` must be low when
``reg_rst_n`` rises, because a request still high then is taken again and the abandoned access would be performed
twice. After the reset ends no new request is taken until the core has finished the abandoned one, so the first access
after the reset may wait a few cycles longer than usual.

The first access after either reset ends, and the first pixel after a core reset (once ``RUN`` is set), behave as in
normal operation.
