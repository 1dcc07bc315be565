Sidney-MSER interface
=====================

This page gives what is seen at the ports and registers of ``mser``. The
data formats and the region rule are in the specification (Sidney-MSER
specification), and the clock crossings and resets in the clocking
description (Configuration, status and resets).

Ports
-----

=====================  ===  =====  ======  =====  ===========================================
port                   dir  width  clock   edge   use
=====================  ===  =====  ======  =====  ===========================================
``clk``                in   1              south  core clock, 78 MHz
``rst_n``              in   1              south  core reset, active low, asynchronous assert
``pclk``               in   1              south  APB clock, 25 MHz, asynchronous to clk
``presetn``            in   1              south  APB reset, active low, asynchronous assert
``pix_tdata``          in   32     clk     west   four pixels, pixel 4b+j in bits 8j+7:8j
``pix_tvalid``         in   1      clk     west   beat valid
``pix_tready``         out  1      clk     west   beat accepted when valid and ready
``pix_tlast``          in   1      clk     west   last beat of a tile (beat 255)
``desc_tdata``         out  64     clk     east   descriptor beat
``desc_tvalid``        out  1      clk     east   beat valid
``desc_tready``        in   1      clk     east   beat taken when valid and ready
``desc_tlast``         out  1      clk     east   trailer beat, last of a tile
``apb_psel``           in   1      pclk    south  APB select
``apb_penable``        in   1      pclk    south  APB enable
``apb_pwrite``         in   1      pclk    south  write
``apb_paddr``          in   12     pclk    south  byte address
``apb_pwdata``         in   32     pclk    south  write data
``apb_prdata``         out  32     pclk    south  read data
``apb_pready``         out  1      pclk    south  transfer done
``apb_pslverr``        out  1      pclk    south  address not mapped
``scan_en``            in   1              south  scan shift enable
``test_mode``          in   1              south  test mode, bypasses the reset synchronizers
``scan_in``            in   8              south  scan chain inputs, chain 7 on pclk
``scan_out``           out  8              south  scan chain outputs
=====================  ===  =====  ======  =====  ===========================================

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and
ready are both high, and a master holds valid and data until then. In
normal operation ``scan_en`` and ``test_mode`` are 0.

Pixel stream
~~~~~~~~~~~~

A tile is 256 beats in raster order. The loader counts beats itself, so a
tile always ends at beat 255. ``pix_tlast`` high on any other beat, or low
on beat 255, sets the framing bit of STATUS and changes nothing else.

At full rate the loader writes one pixel a cycle, so ``pix_tready`` is
high at most one cycle in four. ``pix_tready`` stays low while ``rst_n``
is asserted, while the histogram is cleared after a core reset, while
CTRL.enable holds the loader at a tile boundary (see Configuration), and
while no bank is free.

Descriptor stream
~~~~~~~~~~~~~~~~~

Every region is two beats (tag 4'h1 in beat 0) and every tile ends with a
trailer (tag 4'hF) that carries ``desc_tlast``. The beats wait in the
descriptor queue (see Descriptors in the specification). When the queue is
full, the ellipse fitter waits, and flood waits once the snapshot buffer in
front of the fitter is full.
``desc_tvalid`` is low while ``rst_n`` is asserted.

Registers
---------

Every transfer completes with no wait state, except while the APB side is
in reset and in the two ``pclk`` cycles after its release (see Registers
and transfers in the clocking description). Addresses
not in the table give ``apb_pslverr`` and read 0. Reserved bits read 0 and
ignore writes.

=======  =============  ====  ==========  ========================================================
address  name           kind  reset       fields
=======  =============  ====  ==========  ========================================================
0x000    CTRL           RW    0x1         bit 0 enable; bit 1 reserved
0x004    DELTA          RW    0x5         bits 7:0 delta, in levels
0x008    MIN_AREA       RW    0x10        bits 10:0 smallest region area, in pixels
0x00C    MAX_AREA       RW    0x200       bits 10:0 largest region area, in pixels
0x010    MAX_VARIATION  RW    0x40        bits 7:0 largest growth over delta, in 1/256 of the area
0x014    STATUS         W1C   0x0         bit 0 component overflow; bit 1 framing error
0x018    TILE_COUNT     RO    0x0         bits 15:0 trailers taken since core reset
0x01C    REGION_COUNT   RO    0x0         bits 15:0 region beats 0 taken since core reset
0x020    VERSION        RO    0x4D530001  identifies the design and its revision
=======  =============  ====  ==========  ========================================================

Configuration
~~~~~~~~~~~~~

CTRL, DELTA, MIN_AREA, MAX_AREA and MAX_VARIATION are the configuration.
The APB side holds them and passes a change to the core as a held bus with
a toggle. The core copies the bus into a staging register and returns an
acknowledge toggle. The staged values become the working configuration
when flood starts its next tile, so a tile is always processed with one
configuration. A configuration write never waits for the core. While a
change is on its way, a write only updates the register, and the next
change that is sent carries it.

CTRL.enable acts on the loader, which reads the staged copy rather than
waiting for flood's next tile. While it is 0, the loader takes no first
beat of a new tile. Every tile that has taken its first beat, or is
already loaded, is processed and sent as usual, so the descriptor stream
ends with the trailer of the last of them.

Status
~~~~~~

STATUS bits are set by the core and cleared by writing 1. TILE_COUNT
counts a tile when its trailer is taken on the descriptor stream
(``desc_tvalid`` and ``desc_tready`` high in one cycle), and REGION_COUNT
counts a region when its beat 0 is taken. Both reach the registers through
the status crossing, so they lag the stream by up to about 0.5 us, and for
a while after a reset of either side they can show older counts. The
clocking description gives the bounds in clock cycles (Status crossing and
the reset sections). A STATUS bit set by an event just before a core reset
can be set again after the reset, even when software has cleared it in
between.
