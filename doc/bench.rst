Testbench
=========

The top-level testbench (``klodzko_tb`` in ``tb/klodzko_tb.sv``) drives ``klodzko`` through its ports only and checks
every product word against the reference model. It was written from the interface note, the microarchitecture note and
the model, without reference to the RTL. Each run reads its case files with ``$readmemh``, offers the pixels, drives the
register port as a host would and compares every transfer on the product link, in order, with the expected word and
flags. A product that is not expected, or one that is missing when the pipeline goes quiet, fails the run.

Running
-------

``tb/run.sh`` builds the bench with Verilator (``--binary --timing``) and runs every case from the project root, four
at a time, with ``+period_ns=8.33`` added last. It reads the RTL list from ``design.json`` and adds the SRAM models of
the PDK and a model of the clock-gate cell taken from its Liberty function, because Verilator drops the delays that the
cell's own Verilog relies on. ``RTL_FILES`` overrides the RTL list. Logs go to ``build/tb/sim``.

``core_clk`` takes its period from ``+period_ns`` and ``reg_clk`` runs at 40 ns with a random phase. Inputs change 1 ns
(core) or 2 ns (register port) after their clock rises. A run ends with ``BENCH PASS`` or ``BENCH FAIL``. It also
fails on its own when 30 errors have been reported, when 200,000 core cycles pass with no pixel, product or register
acknowledge, or when a time limit derived from the case size is reached.

Case files
----------

``tests/cases/generate.py`` builds the scenes and calls ``scene_products`` of the model once per scene, with the
configuration that the scene will copy at its first pixel. It applies the framing rules of the interface note itself,
so orphans give no product and misplaced flags do not split scenes. Rerun it after any change to the model. Every run
reads four files named after its ``+test``:

=================  ==================================================================================
File               Contents, one hexadecimal word a line
=================  ==================================================================================
``_pixels.hex``    ``{pix_last, pix_first, pix_data[127:0]}`` in the order offered
``_products.hex``  ``{prod_last, prod_first, prod_data[63:0]}`` in the order expected
``_configs.hex``   configuration sets of 24 words each, registers 0x10 to 0x27 in order
``_plan.hex``      the segment count, then for each segment its pixel count, product count, the set
                   loaded and committed before it (``FFFFFFFF`` to keep the active set) and options
=================  ==================================================================================

The options are bit 0 (wait for the tail to drain after the segment), bit 1 (the set before this one is committed
during the previous segment's fill, then this one is written without a commit) and bit 2 (this set is written after a
second commit that was held off during the previous segment).

Runs
----

==============================  ======================================================================================
Run                             What it checks
==============================  ======================================================================================
``+test=workload``              Scenes of 7 and 1 lines back to back with no back-pressure, so that one line of
                                windows is clear of every edge. Prints ``FIGURE engines`` from ``IDENT`` and
                                ``FIGURE cycles_per_pixel``, the mean product interval in core cycles from the second
                                line of products to the last line, and fails when it exceeds 64 / ``ENGINES``. A
                                second commit written behind the first scene's pending copy must be held off until
                                that scene's first product has been offered, and the set written after it must reach
                                the second scene. Then a 10 us idle window (RUN set, configuration loaded, no valid
                                input) between ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``.
``+test=stalls +seed=1``        Random ``prod_ready`` with stalls of up to 540 cycles, gaps on ``pix_valid`` with
                                random data and flags while it is low, ``RUN`` cleared and set again in mid-scene, and
                                ``STATUS.BUSY`` read in mid-scene. The set has the largest coefficients, and the
                                second scene is extreme and random full-scale pixels with runs of zero pixels, so that
                                calibration and coherency saturate and the span nears its largest value.
``+test=framing``               Orphans before any scene and between scenes, ``pix_first`` inside a scene (also at
                                column 0 of its second line), ``pix_last`` away from column 511, a pixel with both
                                flags opening a scene, scenes of 1, 2 and 3 lines back to back, and a pause after the
                                last ``pix_last`` so that the tail drains alone. ``STATUS`` and ``status_error`` are
                                checked after each group and cleared by writing 1.
``+test=commit``                A commit during the first scene's fill (4 lines) is held off until that scene's first
                                product has been offered, the next scene uses the new set, and staging writes made
                                after the commit reach it. ``COMMIT`` is read at each step.
``+test=registers``             Reset value of every mapped address and 0 from every unmapped one, both patterns in
                                every stored bit with writes to neighbouring unmapped addresses between, write 1 to
                                clear, read-only ``IDENT`` and ``BUSY``, ``ADDRESS_ERROR``, and ``pix_ready`` rising
                                with ``RUN``.
``+test=reset_core``            Core reset at minimum length in every core cycle of a register transfer, from three
                                cycles before ``reg_req`` rises to after ``reg_ack`` falls, reads and writes in turn,
                                each followed by an access in the first ``reg_clk`` cycle after the reset ends. Then a
                                core reset in the second line of a scene that follows another, during a register
                                read, with the next scene's first pixel offered while the host reloads.
``+test=reset_reg``             Register port reset at minimum length at every quarter of a ``reg_clk`` cycle across a
                                transfer, with an access in the first cycle after each, while a scene runs whose
                                sixteen coefficients are all non-zero. Products must not be disturbed.
``+test=reset_both``            Both resets together, from a random start state, in every core cycle of a transfer and
``+verilator+rand+reset+2``     then in mid-traffic, as for the core reset.
==============================  ======================================================================================

Every run powers up with both resets asserted from time 0 at their minimum lengths (16 ``core_clk`` and 4
``reg_clk`` cycles).

Checks in every run
-------------------

The monitors start once both resets have acted and apply these rules at every edge:

* ``pix_ready``, ``prod_valid`` and the product outputs are 0 from the third ``core_clk`` edge after ``core_rst_n``
  falls, and ``pix_ready`` stays low until the host has requested a write that sets ``RUN``, or after a write that
  clears it has been acknowledged.
* ``prod_valid`` and the product word stay unchanged until taken, and the product outputs hold while ``prod_valid``
  is low.
* No product is offered while no pixel taken into a scene is still in flight.
* ``reg_ack`` is 0 from the third ``reg_clk`` edge of a register port reset, rises only while ``reg_req`` is high and
  falls only after ``reg_req`` has fallen. ``reg_rdata`` holds while ``reg_ack`` is high after a read, unless a core
  reset came between.
* Core-domain outputs change only at ``core_clk`` edges and ``reg_ack`` only at ``reg_clk`` edges. Because the inputs
  change between edges, this catches a combinational path from an input and a reset that is not synchronized.
* ``status_busy`` is high after 64 cycles with a pixel in flight and low 8 cycles after the last product has left,
  once no pixel has been taken for 64 cycles. Orphans may raise it briefly.
* ``status_error`` is low 8 cycles after every recorded error has been cleared, and at each quiet point it matches the
  bench's own record of ``STATUS`` bits 9 to 12, which ``STATUS`` must equal exactly.

Outcomes accepted at a reset
----------------------------

The interface note leaves some outcomes free when a reset meets a register transfer. We accept exactly these:

=====================  ===================================================================================
Case                   Accepted
=====================  ===================================================================================
Core reset, write      The new value when ``reg_req`` was still high two core cycles after ``core_rst_n``
                       rose. The reset value when the access was acknowledged before the reset and
                       ``reg_req`` fell two core cycles before its end. Otherwise either.
Core reset, read       The old value when acknowledged before the reset, the reset value when requested
                       during it, otherwise either. The access must always be acknowledged, never while
                       the core is in reset when it was requested there.
Register port reset    The old or the new value, and the new value when the write was acknowledged
                       before the reset. A read never changes the register.
Both resets            The reset value or the new value, the reset value when acknowledged before the
                       reset.
=====================  ===================================================================================

Mid-traffic resets cut the interrupted scenes short. Their products that left before the reset are checked as a prefix
of the expected list, and the run continues with the next scene's products.

Results
-------

Measured with ``tb/run.sh`` on the RTL with one engine (the default), eight runs at a time. Times are Verilator's
processor seconds.

==============================  ======  ==================================================================
Run                             s       Result
==============================  ======  ==================================================================
``workload``                    8.8     pass, 1 engine, 63.0 cycles per pixel
``stalls``                      2.7     pass
``framing``                     7.0     pass
``commit``                      5.9     pass
``registers``                   0.4     pass
``reset_core``                  2.1     pass
``reset_reg``                   1.5     pass
``reset_both``                  1.9     pass, from a random start
==============================  ======  ==================================================================

The design's own assertions are switched off until both resets have reached its registers (three edges of each
clock), since from a random start they would judge a state that no reset has yet cleared.

Mutants (``signoff run --only mutants``) pass, with six survivors that no run yet catches: the core reset's term and
the front-end enable of the root clock gates, which only save power, a clock-gate input inverted, the boxcar's
line-border condition, and the missing reset of ``line_buffer.read_cycle`` and ``calibration.early_valid``. Each needs
a better test.

Not covered
-----------

* Scan: ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is not checked.
* Scenes are at most seven lines long, so only one line of windows, in the workload, is clear of the scene edges.
* ``prod_ready`` is never held low for longer than 540 cycles, so a freeze longer than a line is not seen.
* Only the default ``ENGINES`` is simulated, since the bench does not override parameters.
* The time at which a framing error reaches ``status_error`` is not checked, only its value at quiet points, because a
  pixel may wait in the skid buffer for as long as the pipeline is stopped.
* Outcomes that depend on which clock edge wins near a reset edge are accepted either way, as listed above.
