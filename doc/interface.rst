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
after the pixel of line ``r + 3`` and column ``c + 3`` has been taken, or during the drain described below.
``prod_first`` is high on the product of line 0 column 0 and ``prod_last`` on the product of the last line's column
511.

Window sums cover rows ``r - 3`` to ``r + 3`` and columns ``c - 3`` to ``c + 3``. Rows outside the scene (before its
first line or after its last) and columns outside 0 to 511 count as zero, and the product's border flag is set.

The next scene can enter while the last three lines of the previous one drain. When no pixel is offered after
``pix_last``, the block drains the tail on its own, and ``pix_ready`` may stay low for up to three lines of internal
slots while it does.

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

``pix_ready`` is low while ``core_rst_n`` is asserted or synchronized reset is still active, and while the ``RUN`` bit is
0. The host may change ``pix_data`` and the flags freely while ``pix_valid`` is low, and must hold them while
``pix_valid`` is high and ``pix_ready`` is low. The same holds for ``prod_valid``: once raised it stays high with the
word unchanged until taken. ``prod_valid`` is low during a core reset. While ``prod_valid`` is low ``prod_data``,
``prod_first`` and ``prod_last`` hold their last values (0 after reset).

The sustained rate is one pixel per ``64 / ENGINES`` core cycles or better. Back-pressure on ``prod_ready`` stops the
product path, then the window path, then ``pix_ready``, with no loss.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req`` in the same or a later cycle, and holds all three stable while ``reg_req`` is high. The block performs
the access in the core domain and raises ``reg_ack``; for a read, ``reg_rdata`` is valid from the cycle ``reg_ack`` rises
until it falls. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host raises ``reg_req`` again
only after it has seen ``reg_ack`` low. ``reg_ack`` falls only after ``reg_req`` has fallen.

An access takes about three ``reg_clk`` cycles and eight ``core_clk`` cycles each way. A write to ``COMMIT`` while a copy
or a threshold promotion is pending is held off: ``reg_ack`` stays low until both are done, which needs the pipeline to
move (see Configuration).

An access to an address that is not in the map sets ``ADDRESS_ERROR``; a read of it returns 0, and a write changes
nothing. A write to a read-only register is ignored and is not an error.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.

=========  =====================  ====  ==============  ===================================================================
Address    Name                   Type  Reset           Contents
=========  =====================  ====  ==============  ===================================================================
0x00       ``IDENT``              RO    see text        [31:16] 0x4B50, [15:8] revision 0x01, [3:0] ``ENGINES``
0x01       ``CONTROL``            RW    0               [0] ``RUN``: 1 lets ``pix_ready`` rise
0x02       ``COMMIT``             RW    0               Write [0] = 1 to arm a copy of both staging banks; reads [0] copy
                                                        pending, [1] threshold promotion pending
0x03       ``STATUS``             mix   0x100           [0] ``BUSY`` (RO), [8] ``CONFIG_LOST``, [9] ``ORPHAN``,
                                                        [10] ``FIRST_MISPLACED``, [11] ``LAST_MISPLACED``,
                                                        [12] ``ADDRESS_ERROR``; bits 8 to 12 are sticky and cleared by
                                                        writing 1 (write 1 to clear)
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
HV = 1, VH = 2, VV = 3. ``status_error`` is the OR of ``STATUS`` bits 9 to 12. ``status_busy`` and ``BUSY`` are high
while any pixel taken into a scene has not yet left as a product.

Configuration
-------------

The host writes coefficients and thresholds into the staging bank, then writes ``COMMIT``. That arms a copy. When the
first pixel of the next scene (one whose ``pix_first`` starts a scene) enters calibration, staging coefficients are
copied into the active calibration bank, so that pixel and the rest of its scene use them. At the same moment the staging
thresholds are copied into a pending threshold bank. When that scene's first product reaches classification, the pending
thresholds become active, so that product and every later one use them, while the previous scene's remaining products
keep the old set. A commit is held off while a copy or a promotion is pending. Writes to staging registers are never held
off and take effect at the next copy.

Every bank, active, pending and staging, takes its reset value at a core reset.

Resets
------

Each reset port passes a two-flop synchronizer of its own clock, so assertion and release both take effect on a clock
edge. The clock of each domain must run during its reset.

=================  ==============================  ============================================================
Reset              Minimum length                  Reason
=================  ==============================  ============================================================
``core_rst_n``     16 ``core_clk`` cycles          two cycles to reach the flops through the synchronizer,
                                                   with margin for the request synchronizer and the gated
                                                   clocks, which run while the reset is active
``reg_rst_n``      4 ``reg_clk`` cycles            two cycles to reach the flops through the synchronizer
=================  ==============================  ============================================================

A core reset alone clears every pixel and product in flight, closes any open scene, returns every configuration bank
to its reset value, clears ``RUN`` and sets ``CONFIG_LOST``. ``pix_ready`` and ``prod_valid`` are low from at most two
``core_clk`` edges after ``core_rst_n`` falls until ``RUN`` is set again. A register access whose ``reg_req`` is high
while the core is in reset waits, with ``reg_ack`` low, and is performed after the core reset ends. An access already
performed before the core reset, whose ``reg_req`` is still high when it ends, is performed a second time.

A register port reset alone clears ``reg_ack`` within two ``reg_clk`` edges and abandons the access in flight. That
access is either performed once or not at all; which one is free, and the host must read back to find out. After the
reset ends no new request is taken until the core has finished the abandoned one, so the first access after the reset
may wait a few cycles longer than usual.

The first access after either reset ends, and the first pixel after a core reset (once ``RUN`` is set), behave as in
normal operation.
