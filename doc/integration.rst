Integration notes
=================

These notes are for the chip team that places Klodzko-PDC. The block is delivered as a routed database with GDS, a LEF
abstract, Liberty timing models at the slow, typical and fast corners, the final netlist, SPEF and the SDC of each
mode, for both revisions. Both revisions come from the same netlist and have the same ports and timing budgets.

Placement and pins
------------------

* Pixel pins (``pix_``) are on the west edge, product pins (``prod_``) on the east edge, and the register port, clocks,
  resets, scan and status pins on the south edge. Signal pins are on Metal2 to Metal4 tracks of the kit.
* The image formation block abuts the west edge. The product formatter sits east of the block, and in the ``narrow``
  revision it takes a strip off the east edge. The east pins keep their order and their y positions in both revisions,
  and every south and west pin keeps its exact track and coordinate, so the chip's routing to them does not change.
* The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps, which are its supply pins (``VDD``
  and ``VSS``). TopMetal2 is free for the chip. The chip's grid joins the TopMetal1 straps from TopMetal2.

Clocks and resets
-----------------

* ``core_clk`` is 120 MHz and ``reg_clk`` 25 MHz, asynchronous to each other. In scan shift both run at 25 MHz. Both
  clocks must run during and after each reset.
* ``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and synchronized inside. Their minimum lengths are in
  the interface note. Either may be asserted alone.
* ``scan_mode`` is tied low in operation and held high throughout test. ``scan_en`` is low in operation.
* In test, ``core_rst_n`` and ``reg_rst_n`` reach the flops directly, without their synchronizers. They must stay
  high through a shift and change only while both clocks are stopped.

Timing at the boundary
----------------------

The budgets below are what the block leaves to the outside, at the slow corner with 250 ps of setup uncertainty.

======================  ===========================================================
Interface               Time the block uses
======================  ===========================================================
``pix_`` in, out        4.28 ns of 8.33 ns; the image formation block has 3.8 ns
``prod_`` in, out       3.58 ns of 8.33 ns; the formatter has 4.5 ns
``reg_`` in, out        23.75 ns of 40 ns; the host has 16 ns
``status_``             half the core period
======================  ===========================================================

Port timing is measured from the mean clock arrival at the block's registers, so the chip's clock tree should deliver
``core_clk`` to the block pin with the same insertion delay that it gives the neighbours' registers, less the block's
own latency from the timing model.

Power
-----

The block's standard cells and the 14 SRAMs are on one supply pair. Its static IR-drop budget is 3% of the supply per
rail at full-load activity, counted from the TopMetal1 pins, so the chip's grid drop comes on top of it. The block's
idle power (clock running, configuration loaded, no valid input) is held to at most 15% of its sustained-workload power
by root clock gates.
