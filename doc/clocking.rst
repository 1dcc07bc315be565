Configuration, status and resets
================================

The detector runs on two clocks that have no fixed phase relation. The core
(loader, bucket sort, flood, stability, ellipse fitter and descriptor queue)
runs on ``clk``, and the APB registers run on ``pclk``. Only ``mser_regs``
has flip-flops in both domains, and every signal that passes between them
goes through one of its four ``mser_sync`` instances. The one other
crossing is ``presetn`` into the ``clk`` domain, through the reset
synchronizer ``u_apb_reset_seen``. This page describes
how the configuration reaches the core, how status comes back, and what a
reset of one domain does to the other.

Clocks
------

=========  =================  =============================================
clock      timed at           registers
=========  =================  =============================================
``clk``    78 MHz (12.82 ns)  core, macro wrappers, core side of mser_regs
``pclk``   25 MHz (40 ns)     APB side of mser_regs
=========  =================  =============================================

The timing is closed at these frequencies, and either clock may run slower
within two limits:

- ``clk`` must run at least 1.5 times as fast as ``pclk``. After an APB
  reset, the core answers the request that the reset turned back at most
  three ``clk`` periods after ``presetn`` falls, and the APB side takes its
  first acknowledge sample at least two ``pclk`` periods after it. With a
  slower ``clk`` the APB side can send the defaults before the core has
  answered, the core sees the new request for one sample only and never
  copies it, and the staged configuration keeps the old values.
- ``pclk`` must run at 1 MHz or faster. Values written during a core reset
  then reach the core before the histogram clear after the release ends
  (3.3 us at 78 MHz), so the first tile uses them.

Every crossing is a toggle handshake through two-flop synchronizers in
which each side waits for the other's answer, so within these limits only
the time bounds change with the clocks. This page gives them in cycles of
each clock, with the time at 78 MHz and 25 MHz in parentheses. The minimum
length of a core reset is set in ``pclk`` periods (see Minimum reset
lengths).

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

Six SRAM clock pins are clocked late on purpose, each through a delay cell
that the trim stage adds: both ports of the parent RAM and port 0 of the
four record RAMs. The paths into their address, select and write pins are
the longest of the design. The parent RAM's read data has time to spare,
and port 0 of the record RAMs only writes, so the later clock costs nothing
on the read side. ``flow/clock_offsets.txt`` lists the six pins with the
window after the clock's mean arrival that the skew check holds them to,
and the skew leaves them out.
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

A third synchronizer, ``u_apb_reset_seen``, passes ``presetn`` into the
``clk`` domain. The core uses it for one thing only, to tell whether the
APB side is in reset while the core is (see "Both resets together").

Registers and transfers
-----------------------

APB transfers take no wait states, except while the APB side is in reset
and in the two ``pclk`` cycles after its release, when ``apb_pready`` is
low. Those cycles let the acknowledge synchronizer show the core's real
toggle before the APB side decides anything. The synchronized release comes
on the second ``pclk`` edge after ``presetn`` rises, so the fifth edge is
the first to see ``apb_pready`` high. ``apb_pready`` comes straight from a
register, and no other condition holds it low.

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

A configuration write that arrives while a word is in flight completes at
once. It updates the register and leaves ``config_dirty`` set, and since
the held word is loaded only when the handshake is idle, the next send
carries it, together with any other write made in the meantime. From the
end of a write to the staged value takes at most one ``pclk`` and five
``clk`` cycles when the handshake is idle (0.1 us), and at most four
``pclk`` and ten ``clk`` cycles when a word is in flight (0.3 us). Flood
takes the staged values when it starts its next tile, so a tile is always
processed with one configuration.

The core compares levels rather than looking for an edge, so a request that
a reset turns back is simply seen as another request. Waiting one cycle
before the copy also keeps a runt on the request toggle, which an
asynchronous reset can cause, from starting a copy.

``cfg_valid`` is low from a core reset until the first copy after it. The
loader starts no tile while it is low.

Status crossing
---------------

Status goes the other way through the same kind of handshake, with the core
as the sender. The core sends a status word every time the previous one
has been acknowledged. A send flips ``status_request``,
and in normal operation it also loads a new word into the ``message_*``
registers. The one exception is the first send after a core reset, which
sends the held word again (see "Reset of the core alone"). The word holds:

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
word that it loads, so no event is lost. The APB side copies a word into its
``received_*`` registers in the second cycle in which it sees the request,
acknowledges it, and in the next cycle sets the STATUS bits that the word
carries. A set and a clear by software in the same cycle leave the bit set.
A word with the fetch flag sets ``config_dirty``, so the registers are sent
to the core again.

A round trip takes at most five ``pclk`` and four ``clk`` cycles (0.25 us).
The APB side copies a word on the fourth ``pclk`` edge after the request
toggles, and the core loads the next word on the third ``clk`` edge after
the acknowledge toggles, each one edge later when the first synchronizer
sample misses the toggle. From this follow the delays that software sees:

- An event reaches STATUS at most 11 ``pclk`` and 3 ``clk`` cycles after
  the ``clk`` edge at which ``mser_regs`` takes its pulse (0.48 us). The
  worst case is an event just after a load, which waits for the next one.
- A trailer or region beat 0 taken on the descriptor stream reaches
  TILE_COUNT or REGION_COUNT at most 10 ``pclk`` and 6 ``clk`` cycles later
  (0.48 us). The count itself changes two ``clk`` cycles after the beat.

The resets lengthen these for a while, as the next sections describe.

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
``u_apb_reset_seen``           port ``presetn``         clk      ``message_*`` loads
=============================  =======================  =======  ========================

The synchronizer flip-flops are ``stage1`` and ``stage2`` of each instance.
Those of the ``mser_sync`` instances are reset by the synchronized reset of
the receiving domain, and ``u_apb_reset_seen``'s by ``presetn`` itself, as
in every reset synchronizer. The held words are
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

The APB side keeps its registers and the STATUS bits. The status word
keeps its value from the assertion of the reset until the core loads the
next one. The reset also clears ``status_request``, so a word that was sent
just before the reset may have its request turned back before the APB side
has seen it. For that reason the first send after the release repeats the
held word, and only the second send loads a new one. ``status_repeat``, which
the reset sets and the first ``clk`` edge after the release clears, holds
off that first load. So every word that was sent before the reset reaches
the APB side, once, twice or three times:

- once if the APB side had not taken it when the reset turned its request
  back;
- twice if the word was sent with ``status_request`` falling, which the
  reset does not change, since the APB side takes it before the release and
  again after it;
- three times if the APB side had taken a word sent with
  ``status_request`` rising before the reset turned the request back. The
  APB side takes the held word again when it sees the request fall, and
  once more after the release.

Each extra copy only sets STATUS bits that the first copy already set, so
a bit that software clears between copies can appear again. TILE_COUNT and
REGION_COUNT keep the held word's values until the first word loaded after
the release arrives, at most 10 ``pclk`` and 8 ``clk`` cycles after
``rst_n`` rises (0.5 us), and then count from 0 because they count since
the core reset.

The core gets its configuration back in one of two ways. If a request was
left pending by the reset, it copies the held word as soon as it comes out
of reset. In any case its status words carry the fetch flag until it has a
configuration, and the APB side answers the flag by sending the registers
again. The repeated word carries the fetch flag of the word before the
reset, normally clear, so the flag reaches the APB side with the second
word after the release. ``cfg_valid`` rises with the first copy, about
0.5 us after the release when no request was pending. The registers, which
are the logic behind the APB port, stay out of reset, and every
configuration write completes while the core is in reset. The held word
keeps the change that was sent last, and the registers keep every later
write with ``config_dirty`` set. After the release the core copies the held
word if its request is pending, fetches the registers, and has the values
written last staged within about 0.3 us. When no request is pending at the
release, which happens when a write completes in the last ``pclk`` cycle
before the reset, they come with the fetch, within about 0.5 us. Either way
this is long before the histogram clear lets the loader take its first
tile, and ``cfg_valid`` stays low until the first copy.

Events that the core detected but had not yet sent are lost with the reset.

Reset of the APB side alone
---------------------------

The registers return to their defaults and STATUS is cleared. The core
does not stop. The tile in flight and any tile that flood starts before the
reload keep the configuration that was staged.

The reset leaves ``config_dirty`` set, so once the APB side is out of reset
and idle it sends the defaults, and the core stages them about 0.3 us after
the release. Flood uses them from the next tile it starts. ``cfg_valid``
stays high throughout. The held word has no reset, so a copy that the core
makes while the APB side is in reset still reads a stable word. A
configuration write after the release completes at once, and if the
defaults are still on their way it goes with the next send.

The core keeps gathering events while the APB side is in reset, and they
show in STATUS after the release. An event from the last status round trip
before the reset can also show, because its word may not have been taken
before the reset. Events that the core detects in the first two ``clk``
cycles of the reset can be lost. This happens when the APB side's last
acknowledge is already in the core's synchronizer as ``presetn`` falls. The
core then loads one more word, and the cleared acknowledge makes it load the
next one before the APB side has taken the first, so the events of that
first word never reach STATUS.

TILE_COUNT and REGION_COUNT read 0 until the APB side takes its first word
after the release, on the sixth ``pclk`` edge after ``presetn`` rises
(seventh if the reset synchronizer's first sample misses). That word can be
one that the core loaded before or early in the reset, so its counts can be
older than the reset is long. The word after it is current, and the counts
follow the core again at most 12 ``pclk`` and 4 ``clk`` cycles after
``presetn`` rises (0.53 us).

Both resets together
--------------------

While both resets are asserted, the core loads the status word in every
``clk`` cycle, so no word from before the resets, and no value that the
flip-flops had at power-on, reaches the APB side. The APB reset clears
STATUS anyway. The first word after the release carries no events and
counts of 0, and the fetch flag, so the APB side sends its default
configuration.

For this the two resets must overlap while ``clk`` runs. The core takes the
APB reset from ``u_apb_reset_seen``, which asserts with ``presetn`` and
releases on the second ``clk`` edge after it, so the core loads at least
twice in any overlap. At power-on both resets must be asserted together
for at least two ``clk`` cycles, with ``clk`` running.

When the two resets come one after the other, the bound of the later
release holds. Take an APB reset that falls after a core reset's release
but before the APB side has taken the repeated word. That word, with the
counts from before the core reset, waits for the APB side, which takes it
on the sixth ``pclk`` edge after ``presetn`` rises. The old counts then show
for one more round trip, until at most 12 ``pclk`` and 4 ``clk`` cycles
after ``presetn`` rises, however late that is after the core's release.

Minimum reset lengths
---------------------

A core reset clears ``status_request`` and ``config_acknowledge``. When
the reset turns the status request back, the APB side takes the held word
again and toggles ``status_acknowledge``. The fall of the request reaches
``stage1`` at most one ``pclk`` period after ``rst_n`` falls, because only a
sample close to the fall can go metastable and the next one sees the new
level. A cycle for ``stage2``, one to settle and one to copy follow, so the
acknowledge changes for the last time at most four ``pclk`` periods
(160 ns) after the reset. The core must not sample it before then. A stale
acknowledge would look like the answer to the repeat, so the core would
load a new word and turn its request back before the APB side had taken
that word, and the word would be lost. The core's acknowledge synchronizer
first samples on the first ``clk`` edge after the synchronized release, at
least two ``clk`` cycles (25.6 ns) after ``rst_n`` rises. So ``rst_n`` must
be asserted for at least four ``pclk`` periods less two ``clk`` periods
(135 ns). The configuration side needs less, because the APB side sees the
cleared acknowledge within three ``pclk`` periods (120 ns) and the core
copies no earlier than five ``clk`` cycles (64 ns) after the release.

We require ``rst_n`` to be asserted for at least six ``pclk`` periods, with
``pclk`` running (240 ns at 25 MHz). That covers both sides at every ratio
of the clocks that Clocks allows.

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
before then would use it. For the status word, a core reset at the edge of
a load can leave the word partly loaded, and the repeat after the release
sends it as it is. It can set a STATUS bit without an event, or lose the
events gathered since the previous load. So can ``presetn`` falling at the
first ``clk`` edge after a core reset's release, where it decides between
the repeat and a load. The APB side then takes the word after its own
release, and TILE_COUNT and REGION_COUNT can show a mix of two counts for
one round trip.
