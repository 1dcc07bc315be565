Configuration, status and resets
================================

The detector runs on two clocks that have no fixed phase relation. The core
(loader, bucket sort, flood, stability, ellipse fitter and descriptor queue)
runs on ``clk``, and the APB registers run on ``pclk``. Only ``mser_regs``
has flip-flops in both domains, and every signal that passes between them
goes through one of its four ``mser_sync`` instances. This page describes
how the configuration reaches the core, how status comes back, and what a
reset of one domain does to the other.

Clocks
------

=========  =========  ==========  =============================================
clock      frequency  period      registers
=========  =========  ==========  =============================================
``clk``    78 MHz     12.82 ns    core, macro wrappers, core side of mser_regs
``pclk``   25 MHz     40 ns       APB side of mser_regs
=========  =========  ==========  =============================================

In scan shift every clock runs at 20 MHz, and scan chain 7 holds the
``pclk`` registers.

Clock gates are instances of ``mser_clock_gate``, which holds one kit cell,
``sky130_fd_sc_hd__sdlclkp_4`` (instance ``u_cell``). The kit has no
unsized ``sdlclkp``, and we took the strongest drive because the gate feeds
the root of a subtree. The cell's latch is open while ``clk`` is low and
closed while it is high, so the gated clock cannot glitch. Its
``test_enable`` input forces the clock on. It must be high during scan
shift, so the units that gate a clock drive it from ``scan_en``.

Clock trees
-----------

Both clocks enter on the south edge. Each clock pin drives one
``clkbuf_16`` placed just inside the core, and the tree builder starts each
tree at that buffer's output. The buffer is marked as a netlist cell,
because the tree builder leaves a net alone when a cell of its own kind
drives it. Each clock gate roots a subtree of its own.

The SRAM clock pins are taken off the clock net before the tree is built,
so the tree builder does not give the macros a tree of their own. After the
tree is built, each SRAM clock pin joins a leaf net that clocks flip-flops.
Among the eight leaves nearest to the pin, it takes the one whose flops are
clocked closest to the mean arrival of the clock, so each macro is clocked
like its neighbouring flops. The plan allows 300 ps of skew at the slow
corner over every flip-flop and SRAM clock pin of one clock.
``scripts/clock_skew.tcl`` measures it, with insertion delay, one corner per
run (``make clock-skew``). Clock gates are reported on their own and are not
counted in the skew.

Reset synchronizers
-------------------

Both resets are asserted asynchronously and released synchronously. The top
level passes each raw reset through its own ``mser_reset_sync``, clocked by
the domain it resets (``u_core_reset`` for ``rst_n``, ``u_apb_reset`` for
``presetn``). Its two flip-flops, ``stage1`` and ``stage2``, clear as soon
as the raw reset falls and release the domain on the second clock edge after
the raw reset rises. In ``test_mode`` a multiplexer after the flip-flops
passes the raw reset straight through, so the tester controls every reset
pin directly. ``mser_regs`` receives both resets already synchronized.

Registers and transfers
-----------------------

APB transfers take no wait states, with two exceptions:

- ``apb_pready`` is low while the APB side is in reset and in the two
  ``pclk`` cycles after its release. Those cycles let the acknowledge
  synchronizer show the core's real toggle before the APB side decides
  anything.
- A write to CTRL, DELTA, MIN_AREA, MAX_AREA or MAX_VARIATION waits while
  an earlier change is still on its way to the core (see below). Reads and
  writes of other registers never wait, even then.

An address that is not in the register map gives ``apb_pslverr`` in the
access phase and reads 0. Writes to it and to the read-only registers have
no effect. The read data is a plain multiplexer on ``apb_paddr``.

Configuration crossing
----------------------

The APB side keeps two copies of the configuration. The registers are what
software reads and writes. The held word (``hold_*``) is what the core
copies, and it changes only when the handshake is idle. A change travels
like this:

1. A configuration write updates the register and sets ``config_dirty``.
2. When the handshake is idle, the APB side loads the held word from the
   registers, flips ``config_request`` and clears ``config_dirty``. The
   handshake is idle when ``config_request`` equals the synchronized
   acknowledge.
3. The core sees the request as a difference between the synchronized
   request and its own ``config_acknowledge``. In the second cycle of that
   difference it copies the held word into the staging registers (the
   ``cfg_*`` outputs) and sets ``config_acknowledge`` equal to the request.
4. Two or three ``pclk`` cycles later the APB side sees the acknowledge and
   the handshake is idle again.

A configuration write that arrives while ``config_dirty`` is set or the
handshake is busy is held with ``apb_pready`` low until step 4 has happened.
From the end of a write to the staged value takes one ``pclk`` cycle and
about five ``clk`` cycles, roughly 0.1 us. Flood takes the staged values
when it starts its next tile, so a tile is always processed with one
configuration.

The core compares levels rather than looking for an edge, so a request that
a reset turns back is simply seen as another request. Waiting one cycle
before the copy also keeps a runt on the request toggle, which an
asynchronous reset can cause, from starting a copy.

``cfg_valid`` is low from a core reset until the first copy after it. The
loader starts no tile while it is low.

Status crossing
---------------

Status goes the other way through the same kind of handshake, with the core
as the sender. The core sends a new status word every time the previous one
has been acknowledged, so TILE_COUNT and REGION_COUNT follow the core
within one round trip of about 0.2 us. The word holds:

=================  =====  ==================================================
field              width  meaning
=================  =====  ==================================================
overflow           1      a component overflow since the previous word
framing            1      a framing error since the previous word
fetch              1      the core has no configuration yet (``~cfg_valid``)
tile count         16     ``tile_count`` when the word was loaded
region count       16     ``region_count`` when the word was loaded
=================  =====  ==================================================

The core gathers event pulses in ``overflow_pending`` and
``framing_pending`` while a word is in flight, and moves them into the next
word, so no event is lost. The APB side copies a word into its
``received_*`` registers in the second cycle in which it sees the request,
acknowledges it, and in the next cycle sets the STATUS bits that the word
carries. A set and a clear by software in the same cycle leave the bit set.
A word with the fetch flag sets ``config_dirty``, so the registers are sent
to the core again.

Signals that cross
------------------

=============================  =======================  =======  ========================
synchronizer                   source register          to       qualifies
=============================  =======================  =======  ========================
``u_config_request_sync``      ``config_request``       clk      ``hold_*`` into ``cfg_*``
``u_config_acknowledge_sync``  ``config_acknowledge``   pclk
``u_status_request_sync``      ``status_request``       pclk     ``message_*`` into
                                                                 ``received_*``
``u_status_acknowledge_sync``  ``status_acknowledge``   clk
=============================  =======================  =======  ========================

The synchronizer flip-flops are ``stage1`` and ``stage2`` of each instance,
reset by the synchronized reset of the receiving domain. The held words are
never read except by the copy that their request synchronizer enables. The
core copies the held configuration at least three ``clk`` cycles after the
request toggle first reaches ``stage1``, and the APB side copies the status
word at least three ``pclk`` cycles after, so a held word only has to arrive
within the same maximum delay as its toggle. The constraints must bound every
path between the domains with ``set_max_delay``, below one ``clk`` period.

Reset of the core alone
-----------------------

Every ``clk`` register returns to its reset value, and the tile in flight
is abandoned wherever it is. Its remaining descriptors and its trailer are
never sent. ``desc_tvalid`` and ``pix_tready`` stay low during the reset,
and after it the histogram is cleared (256 cycles) before the loader takes a
tile. The loader counts beats from zero again, so the pixel source must
start a new tile.

The APB side keeps its registers and the STATUS bits. TILE_COUNT and
REGION_COUNT read 0 once the first status word after the reset has arrived,
because they count since the core reset.

The core gets its configuration back in one of two ways. If a request was
left pending by the reset, it copies the held word as soon as it comes out
of reset. In any case its status words carry the fetch flag until it has a
configuration, and the APB side answers the flag by sending the registers
again. ``cfg_valid`` rises with the first copy, typically 0.3 us after the
release. While the core stays in reset, at most one configuration write
completes. The next one waits with ``apb_pready`` low until the core is out
of reset and has taken the first.

Events that the core detected but had not yet sent are lost with the reset.
The APB side can take the core's last status word a second time, so a
STATUS bit that was set by an event in the last few cycles before the reset
can appear again after software cleared it.

Reset of the APB side alone
---------------------------

The registers return to their defaults, STATUS is cleared, and TILE_COUNT
and REGION_COUNT read 0 until the next status word arrives, within one
round trip. The core does not stop. The tile in flight and any tile that
flood starts before the reload keep the configuration that was staged.

The reset leaves ``config_dirty`` set, so once the APB side is out of reset
and idle it sends the defaults, and the core stages them about 0.3 us after
the release. Flood uses them from the next tile it starts. ``cfg_valid``
stays high throughout. The held word has no reset, so a copy that the core
makes while the APB side is in reset still reads a stable word. A
configuration write after the release waits until the defaults have been
acknowledged.

The core keeps gathering events while the APB side is in reset, and they
show in STATUS after the release. An event from the last status round trip
before the reset can also show, because its word may not have been taken
before the reset.

Minimum reset lengths
---------------------

A core reset clears ``status_request`` and ``config_acknowledge``. The
synchronized reset releases at least one ``clk`` cycle after ``rst_n`` rises,
and the core loads a new status word in the cycle after that. The APB
side must have finished with every word that the core sent before the reset
by then, or it could copy a status word while it changes. A request toggled
just before the reset reaches ``stage1`` at the latest one ``pclk`` period
later, one more if the first sample goes metastable, then needs a cycle for
``stage2``, one to settle and one to copy. That is at most five ``pclk``
periods (200 ns) after the reset, while the new word comes at least two
``clk`` cycles (25.6 ns) after the release. So ``rst_n`` must be asserted for
at least 175 ns. The configuration side needs less, because the APB side
sees the cleared acknowledge within three ``pclk`` periods
(120 ns) and the core copies no earlier than five ``clk`` cycles (64 ns)
after the release.

We require ``rst_n`` to be asserted for at least six ``pclk`` periods
(240 ns, about 19 ``clk`` cycles).

An APB reset needs no minimum length from the crossings. After it the APB
side waits until its acknowledge synchronizer is valid before it sends, the
held word keeps its value, and a status copy needs two cycles of a steady
request. Any pulse that meets the flip-flops' minimum reset width works,
and the reset synchronizer stretches it to at least two ``pclk`` cycles.

Reset races
~~~~~~~~~~~

A reset that is asserted within a setup time of a clock edge on which a held
word is loaded can leave that one word corrupt, because the word's sources
are cleared asynchronously. For the configuration, this can happen only when
``presetn`` falls as the APB side sends a change. The reload replaces the
staged word within about 0.3 us of the release, but a tile that flood starts
before then would use it. For the status word, a core
reset at the edge of a send can set a STATUS bit without an event.
