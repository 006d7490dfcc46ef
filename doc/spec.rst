Specification
=============

allalin-itm turns four 1080p60 SDR feeds into HDR on one LFE5U-85F-8 in CABGA756.
Every channel captures 10-bit 4:2:2 BT.709 video in its own input clock, crosses
into the processing clock two pixels at a time, and leaves through an output clock
that is locked to the house reference. On the way the channel linearizes the
picture, finds its highlights from the previous frame's statistics, expands tone
around a bilateral base layer, and expands chroma into BT.2020 before a PQ or HLG
encode. The four channels share one raster, one 16-bit SDR SDRAM that holds their
base layers, and one USB FIFO bridge to the host.

The processing pipeline has no back-pressure. Each unit has a fixed latency and
carries the raster flags with its pixels, so all four channels have the same
latency by construction. Nothing a pixel needs comes from later in its own frame
than the lines around it. The base layer and the statistics of frame N are used in
frame N+1, which is what keeps the latency to a few lines.

This document derives the formats, sizes, bounds and rules that the RTL, the
testbench and the model are built against. What is seen at the pins, on the host
link and in the registers is in the interface document, and the arithmetic of
each unit is in the numerics document. A rule is given once, here or there, and
the other refers to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Runs
   * - vin0 to vin3
     - 148.5 MHz
     - 6.734 ns
     - each input's clock on a PCLK pin of its bank
     - capture, timing-code decode, FIFO write, VIN registers
   * - vout
     - 148.5 MHz
     - 6.734 ns
     - LRC PLL from the reference copy on LRC_GPLL0T_IN
     - output rasters, reference pulse, I/O launch, REF registers
   * - proc
     - 74.25 MHz
     - 13.468 ns
     - same LRC PLL, vout divided by two
     - all channel processing, channel registers
   * - sdram
     - 133.65 MHz
     - 7.482 ns
     - URC PLL from the reference copy on URC_GPLL1T_IN, with a phase-shifted capture clock
     - SDRAM controller, arbiter and I/O, SDRAM registers
   * - host
     - 100 MHz
     - 10.000 ns
     - ULC PLL from the bridge clock on ULC_GPLL1T_IN
     - bridge I/O, packet framing, register bus, I2C

A 1080p60 line is 2200 samples, which is 14.815 us, 2200 vin or vout clocks and
1100 proc clocks. Four lines, the period of one quarter-resolution row, take
59.26 us. The sdram clock is the reference times 9/10. It comes from another PLL than
the video clocks, so we treat it as unrelated to them.

.. include:: spec/formats.rst
.. include:: spec/base_layer.rst
.. include:: spec/raster.rst
.. include:: spec/resets.rst
.. include:: spec/host_link.rst
.. include:: spec/crossings.rst
.. include:: spec/sdram.rst
.. include:: spec/resources.rst
.. include:: spec/io_timing.rst
.. include:: spec/figures.rst
.. include:: spec/test_plan.rst
