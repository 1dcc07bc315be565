Sidney-MSER specification
=========================

Sidney-MSER finds maximally stable extremal regions in 32x32 luminance
tiles and sends a descriptor for each region to the classifier's DMA. It is
one flat block, ``mser``, in sky130hd with ten SRAM macros, clocked at
78 MHz (``clk``, 12.82 ns) with an APB slave on its own 25 MHz clock
(``pclk``). This page is the specification that the RTL, the reference
model (``model/mser_model.py``) and the testbench are written from. The
ports and registers are in the interface description (Sidney-MSER
interface).

Data flow
---------

A tile passes through three overlapped stages.

1. The loader takes 256 beats of four pixels from the pixel stream, writes
   the tile into a free image bank one pixel a cycle, and counts the
   gray-level histogram in ``u_hist``.
2. Bucket sort turns the counts into bucket start pointers, then reads the
   image in raster order and scatters each pixel index into the sorted-list
   bank of the same number. It clears the histogram when it is done.
3. Flood reads the sorted list forward (dark regions) and then backward
   (bright regions). For each pixel it finds the roots of its processed
   neighbours in the parent-pointer memory and merges their component
   records. Stability keeps the per-level touched sets and the record
   histories, tests each plateau when it ends and passes the records of
   stable regions to the ellipse fitter, which computes the descriptor.

The image and sorted-list banks work in pairs: a tile loaded into image
bank k is sorted into list bank k and flooded from both. While flood works
on tile n in bank k, the loader and bucket sort fill bank 1-k with tile
n+1. The histogram macro is used by the loader and bucket sort only, so
the loader starts a tile only when bucket sort is idle.

Bank control
~~~~~~~~~~~~

Each bank pair k has a state, kept in the top level:

========  ====================================  =====================
state     meaning                               left when
========  ====================================  =====================
FREE      no tile, or the loader writes it      ``load_done``
LOADED    waits for bucket sort                 bucket sort starts
SORTING   bucket sort writes list k             ``sort_done``
READY     waits for flood                       flood starts
FLOODING  flood reads image k and list k        ``flood_done``
========  ====================================  =====================

The loader fills banks 0, 1, 0, 1 and so on, and takes a bank only when
it is FREE, bucket sort is idle and no bank is LOADED. A bank that the
loader writes stays FREE in this table; the loader's own ``loading`` flag
marks the write. Bucket sort and flood take banks in
the same order. Every stage starts in the cycle after its start condition
is seen, so the order of these events is fixed.

Memory formats
--------------

Pixel index
  ``i = 32*y + x`` for the pixel in row y, column x. The pixel stream
  carries the tile in raster order with pixel ``4*b + j`` in bits
  ``8*j+7:8*j`` of beat b.

Image banks (``u_img0``, ``u_img1``)
  Word i holds the gray value of pixel i.

Histogram (``u_hist``)
  Word g holds the count of gray value g while the loader works, the
  running write pointer of bucket g during the scatter, and zero between
  tiles. After a core reset bucket sort clears it before the first tile
  (256 cycles).

Sorted lists (``u_sort0``, ``u_sort1``)
  Entry j (list position) is 16 bits, ``{6'b0, i}``, in word ``j>>1``,
  bits 15:0 for even j and 31:16 for odd j. The list is ordered by gray
  value and, within a gray value, by pixel index.

Parent pointers (``u_parent``)
  Entry i is 16 bits in word ``i>>1`` (bits 15:0 for even i, 31:16 for
  odd i). Bit 15 is the root flag. A root entry holds its record index in
  bits 7:0. Any other entry holds its parent's pixel index in bits 9:0.
  Entries are written with byte masks, so a write changes one entry only.

Component records (``u_rec0`` to ``u_rec3``)
  Record r is word r of all four macros, 128 bits, bits 31:0 in
  ``u_rec0`` up to bits 127:96 in ``u_rec3``.

  =========  =====  ===========================================
  bits       width  field
  =========  =====  ===========================================
  10:0       11     area (pixels)
  25:11      15     sum of x
  40:26      15     sum of y
  60:41      20     sum of x*x
  80:61      20     sum of y*y
  100:81     20     sum of x*y
  103:101    3      length of the previous plateau ``plen``, saturated at 7
  111:104    8      birth level
  119:112    8      plateau start level ``start``
  127:120    8      previous plateau area ``prev``, saturated at 255
  =========  =====  ===========================================

  The sums fit because a tile has at most 1,024 pixels with coordinates
  up to 31 (31 * 31 * 1,024 = 984,064 < 2^20). Flood writes bytes 0 to
  12 and byte 15, and writes byte 13 and byte 14 only when it allocates
  the record. Stability writes byte 14 only. The byte masks keep the two
  writers apart.

Levels and passes
-----------------

The forward pass takes the list from position 0 to 1,023 with pass level
``L = g``. The backward pass takes it from 1,023 down to 0 with
``L = 255 - g``. Birth and plateau levels in the records are pass levels.
Before each pass flood clears the processed bitmap, the record allocation
bitmap and both touched sets. Parent entries and records need no clearing,
because an entry is only read once its pixel is processed in the current
pass, and a record only once it is allocated.

A level closes when the next pixel's pass level differs from the current
one, and at the end of each pass.

Stability rule
--------------

A component's area is constant between the levels at which it is touched
(a pixel joins it, or it takes part in a union). Such a run of levels is a
plateau. The record keeps the level at which the current plateau started
(``start``), and the area and length of the plateau before it (``prev``,
saturated at 255, and ``plen``, saturated at 7). When a component is
touched for the first time in level L, its plateau ``[start, L-1]`` with
area ``a`` has ended, and stability tests it. Let ``n = L - start``. The
growth over ``delta`` levels at the plateau's last level is

- ``G = 0`` when ``n >= delta``, because the area did not change over the
  last ``delta`` levels;
- ``G = a - prev`` when ``n + plen > delta``, because the level ``delta``
  below the plateau's end then falls in the previous plateau;
- unknown otherwise, and the plateau is not stable.

The region is stable when G is known, ``min_area <= a <= max_area`` and
``256*G <= max_variation*a``.

While the area is constant, the growth over a window of ``delta`` levels
can only fall as the window moves up, so within a plateau it is smallest
at the plateau's last level. That is where the rule looks. The rule never
counts growth that it cannot see: where the window reaches back past the
previous plateau, or past a length that saturated at 7, the plateau is not
reported. On a ramp, where the area grows at every level, nothing is
reported.

Take a dark character of 40 pixels at gray 50 on a background of 200 with
``delta = 5``. The character is born and completed at level 50. The next
touch comes at level 200, when the background reaches it, so n = 150 and
G = 0, and the region is reported with area 40 and gray 199.

A component born in level L (a pixel with no processed neighbour) gets
``birth = start = L`` and ``prev = plen = 0``. It is not tested or marked
as touched in its own birth level. At the end of each pass, the component
that holds the last pixel is tested with ``L = 256``. All pixels of the
tile are 4-connected by then, so it is the only live component unless a
component overflow skipped pixels.

A stable plateau is reported once, with the record as it was at the
plateau's end (area and sums before the touch) and the gray value of the
plateau's last level (pass level ``L-1``).

The test is made at the first touch, and not at the level close, because
only then does flood still hold the record as it was during the plateau.
A component that no pixel touches for many levels is therefore tested
when it is next touched, whether it then grows or loses a union.

After the test, the new plateau starts at L. Flood writes
``prev = min(255, a)`` and ``plen = min(7, n)`` into the record it keeps,
and marks the record in the touched set of level L. When level L closes,
stability writes ``start = L`` into every record of that set.

Touched sets
~~~~~~~~~~~~

There are two touched sets of 256 flags, used by alternate levels. Flood
sets a flag when it touches a record for the first time in the open
level, and clears the flag in both sets when a record is freed by a
union. When a level closes, its set becomes the closed set, and stability
drains it: it finds the lowest flagged record, writes ``start`` for it on
``u_rec3`` port 0 (byte 14) and clears the flag, one record a cycle in
cycles where flood does not write ``u_rec3``. Flood stalls at a level
close until the older set is empty.

A flagged record in the closed set has not had its ``start`` written yet.
When flood tests such a record it takes ``start`` as the closed level.
When stability writes ``start`` for the record that flood holds in its
survivor register, the register's copy is updated in the same cycle.

The sets hold 256 flags, one for every record, so they cannot overflow
however many components a level touches.

Flood schedule
--------------

Flood has to keep up with one tile, two passes of 1,024 pixels, every
8,192 cycles on average, so it works on up to three pixels at once: two in
the find stage and one in the merge stage. The reference model describes
every cycle of this schedule, and the trailer of each tile carries flood's
cycle count, so the testbench holds the RTL to it exactly.

Prefetch
~~~~~~~~

The prefetch reads the sorted list (two entries a word, forward from word
0 or backward from word 511) and then the gray value of each pixel from
the image bank, into a FIFO of four pixels. It reads a list word when it
holds at most two entries with the words in flight counted twice, and an
image byte when the FIFO and the image reads in flight hold fewer than
four. The first pixel of a pass can be taken in the pass's seventh cycle.

Find stage
~~~~~~~~~~

A pixel enters the find stage when a slot is free. Its neighbours are
taken in the order up, left, right, down. A neighbour that is still in
flight (in the merge stage or in the other find slot) is marked as
forwarded and costs no read. Any other processed neighbour gets a lane
that reads its parent entry. Each cycle the oldest pending lane that is
not on a word that port 0 writes in this cycle takes port 1, and, when the
merge stage does not write, the next pending lane takes port 0. When the
data comes back two cycles later, a root entry ends the lane with its
record index, and so does a pointer to the survivor's root. Any other
pointer is read in the same cycle as the next hop. The non-root nodes on
a path, except the last, are kept for path compression.

Merge stage
~~~~~~~~~~~

The merge stage takes the oldest find slot once all its lanes have ended.
If the pixel's level differs from the open level, it first spends a cycle
closing the level, after waiting until the closed touched set is empty.

It then resolves the roots. A forwarded neighbour takes the root that its
pixel ended with, and a root that lost a union in either of the last two
merges is replaced by the winner of that union, in order, so that reads
made before those writes still give the right root. Duplicate roots are
dropped. The merge waits until the snapshot buffer has a free slot for
each root, since each may end a plateau.

=============================  =============================================
case                           cycles
=============================  =============================================
no roots (new component)       1: the survivor is written back, a record
                               is allocated and the pixel's entry is
                               written as a root
only the survivor's root       1 + path compressions: the pixel joins the
                               survivor in the first cycle and its entry is
                               written
k other roots                  k + 2 + writes: record reads in cycles 0 to
                               k-1, merges in cycles 2 to k+1, then one
                               parent write a cycle (the pixel's entry,
                               each loser's root, path compressions)
=============================  =============================================

When the survivor is not among the roots, it is written back in cycle 0
and the first record read replaces it.

The roots of one pixel are merged one at a time into the survivor register,
in a fixed order. When the survivor is among them, the pixel joins it in
cycle 0, and the other roots follow in the order of the neighbours that led
to them (up, left, right, down). Otherwise the first root in that order
takes the register and the pixel joins it there, and the rest follow in the
same order. Either way the pixel is counted before the first area compare.
A root whose first touch in the level this is gets its plateau test as it
is merged, before its area changes, so the snapshots of one pixel come in
the same order.

A pixel that needs a new record when all 256 are live sets the overflow
bit, joins nothing and stays unprocessed, so no later find reads its entry.

The winner of a union is the larger component. A tie goes to the lower
root pixel index. The loser's record is freed, its flags are cleared in
both touched sets, and its root entry is pointed at the winner.

Stability beside flood
~~~~~~~~~~~~~~~~~~~~~~

Stability drains the closed touched set, one record a cycle, lowest index
first. It skips a cycle when flood writes a record in it, and when the
record it would write is the one that flood reads in this or the previous
cycle, because that read must see either the old byte with the flag still
set or the new byte.

End of a pass and of a tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last pixel of a pass has left the merge stage, flood tests the
survivor with level 256 (waiting for a free snapshot slot if needed). The
backward pass starts in the next cycle with cleared bitmaps and touched
sets. After the backward pass, flood pushes the end-of-tile token, whose
cycle count runs from the tile's cycle 0 to the token's cycle inclusive.
The top level starts the next tile two cycles after the token.

Cycle figures
~~~~~~~~~~~~~

The model gives these flood cycle counts (both passes) with the default
configuration on the standard tiles. The flat tile has every pixel at 100,
the ramp has pixel (x, y) = x + y, and the checkerboard has 0 and 255 with
pixel (0, 0) at 0. A natural tile is a gradient with three to eight soft
blobs and Gaussian noise (sigma 4). A text tile has four dark glyphs of
5x10 pixels (I, L, O or T) at 38 to 62 on a background of 197 to 203.
``model/tiles.py`` makes them, drawing the natural and text tiles from
Python's random generator with the seed in the tile's name, and
``model/cycle_report.py`` prints the table (``make cycles``). Per pixel is
the count divided by 2,048, the pixels of both passes.

============  ======  =========  =======
tile          cycles  per pixel  regions
============  ======  =========  =======
flat          3,075   1.50       0
ramp          4,362   2.13       0
natural 0     6,313   3.08       5
natural 1     6,256   3.05       1
natural 2     5,815   2.84       0
natural 3     6,274   3.06       5
text 0        7,155   3.49       3
text 1        7,229   3.53       5
checkerboard  4,482   2.19       0
============  ======  =========  =======

Each of these tiles fits in 8,192 cycles. On the testbench workload of 26
tiles the interval between trailers is 5,697 cycles on average.

Uniform random gray values are the hardest case for flood, and there the
8,192 cycles hold as a sustained average only. We ran 1,200 such tiles
through the model (values 0 to 255 from Python's random generator with seed
1, in 50 runs of 24 tiles back to back), with MIN_AREA and MAX_AREA at 2,047
so that no region is reported. Flood took 7,827 to 8,350 cycles a tile
(3.82 to 4.08 a pixel), and 90 tiles took more than 8,192. The mean
interval between trailers was 8,070 cycles, and 8,023 to 8,111 within each
run of 24.

Regions cost time as well. The fitter needs 160 cycles for each region and
takes a tile's regions only after the trailer before them, so no tile with
more than 51 regions can follow its predecessor's trailer within 8,192
cycles (51 x 160 + 2 = 8,162). The snapshot buffer holds only eight
regions, and a tile whose regions end faster than the fitter takes them
makes flood wait for snapshot slots, so in practice the limit is lower.
We measured it in the model on tiles of 3x3 dots at random gray values of
20 to 150, placed at random on a grid of 8x8 cells with one-pixel gaps,
with MIN_AREA at 9 (Python's random generator with seed 7, 12 tiles for
each number of dots). On a flat background of 200 every tile with up to
43 regions fits.
When the background carries noise of up to 2 levels, flood alone takes
about 6,900 cycles, every tile with up to 20 regions fits, and some with 21
or more do not. Above that the fitter sets the pace, at 160 to 180 cycles a
region.

Descriptors
-----------

Each stable region gives two beats on the descriptor stream, and each tile
ends with a trailer beat that carries ``desc_tlast``, whether or not the
tile had regions. Regions of the forward pass come first, then those of
the backward pass. Within a pass, a region is sent in the order in which
flood tested its plateau: by the pixel whose merge ended it, in list order,
and for several regions ended by one pixel in that pixel's merge order (see
Merge stage). The last component of a pass, tested at level 256, comes
last.

Region beat 0:

========  =====================================================
bits      field
========  =====================================================
63:60     4'h1
59        polarity (0 dark region, forward pass; 1 bright region)
58:51     gray value of the plateau's last level
50:40     area
39:34     zero
33:17     centroid x, 5 integer and 12 fraction bits
16:0      centroid y, 5 integer and 12 fraction bits
========  =====================================================

Region beat 1:

========  =====================================================
bits      field
========  =====================================================
63:43     variance of x, 9 integer and 12 fraction bits
42:22     variance of y, 9 integer and 12 fraction bits
21:0      covariance of x and y, two's complement, 12 fraction bits
========  =====================================================

Trailer:

========  =====================================================
bits      field
========  =====================================================
63:60     4'hF
59:44     tile number (tiles since core reset, from 0)
43:32     regions in this tile
31        component overflow in this tile
30:16     zero
15:0      flood cycles of this tile, saturated at 65,535
========  =====================================================

The ellipse fitter computes, with integer division that rounds down,

- ``cx = (sum_x * 4096) / a`` and ``cy = (sum_y * 4096) / a``;
- ``exx = (sum_xx * 4096) / a``, ``eyy`` and ``exy`` alike;
- ``var_x = max(0, exx - (cx * cx) / 4096)``, ``var_y`` alike;
- ``cov = exy - (cx * cy) / 4096``, where the division rounds toward
  minus infinity and is exact for the products here, which are never
  negative.

Twelve fraction bits keep the centroid's rounding error in the squared
term under 0.02 pixel squared. With six, a one-pixel-wide stroke at the
tile's right edge read a variance of 0.96 instead of 0.045.

The fitter is busy for exactly 160 cycles a region, counted from the
cycle it takes a snapshot. It pushes beat 0 into the descriptor queue in
its cycle 158 and beat 1 in cycle 159, and takes the next snapshot in
cycle 160 at the earliest. A full queue holds it in place. An end-of-tile
token takes two cycles: the trailer is pushed in the cycle after the
token is taken.

The descriptor queue holds ``DESC_DEPTH`` descriptors, 16 beats at the
chosen depth of 8. A region takes two beats and a trailer one. The queue is
an output register that drives the stream and a ring of the other 15
beats. The specification
accepts a depth of 8 to 20 descriptors and planned 16. Within that range
we take the depth that brings the design nearest its cell estimate, and
since the design is far above the planned size (see Size), that is 8.

Units
-----

=====================  ===================================================
module                 job
=====================  ===================================================
``mser``               top level: units, macro wrappers, bank control
``mser_loader``        pixel stream, image write, histogram count
``mser_bucket_sort``   prefix pass, scatter into the sorted list, clear
``mser_flood``         both passes: finds, unions, survivor register
``mser_stability``     touched sets, plateau test, snapshot buffer
``mser_ellipse``       serial divider and moments, trailer
``mser_desc_queue``    descriptor queue and stream master
``mser_regs``          APB registers, configuration and status crossings
``mser_sram_image``    wrapper of sky130_sram_1kbyte_1rw1r_8x1024_8
``mser_sram_hist``     wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
``mser_sram_list``     wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
``mser_sram_parent``   wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
``mser_sram_record``   wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
``mser_clock_gate``    wrapper of sky130_fd_sc_hd__sdlclkp
``mser_sync``          two-flop synchronizer
``mser_reset_sync``    reset synchronizer with test bypass
=====================  ===================================================

Memory access
~~~~~~~~~~~~~

Every wrapper presents its ports as requests: in a cycle t a unit drives
an enable, an address and, for port 0, write data and a byte mask. The
macro captures them at the end of cycle t, and the read data is in the
wrapper's output register during cycle t+2, until the next read of that
port. Port 0 of each macro is read-write and port 1 is read-only.

Two entries share a parent word, and the macros leave a read of port 1
undefined when port 0 writes the same word in the same cycle. The units
never request that. Each dual-port wrapper compares the two word
addresses in every cycle, and its assertion fails the testbench when a
write on port 0 and a read on port 1 meet on one word.

=============  ============  =====================  ======================
instance       wrapper       port 0                 port 1
=============  ============  =====================  ======================
``u_img0/1``   image         loader writes; bucket  unused
                             sort and flood read
``u_hist``     hist          loader and bucket      loader and bucket
                             sort write             sort read
``u_sort0/1``  list          bucket sort writes,    unused
                             flood reads
``u_parent``   parent        flood reads and        flood reads
                             writes
``u_rec0..3``  record        flood writes, stabil-  flood reads
                             ity writes byte 14
=============  ============  =====================  ======================

Unit handshakes
~~~~~~~~~~~~~~~

The top level keeps the two bank states and connects each macro's port to
the unit that owns its bank. Handshakes are single-cycle pulses.

- ``load_grant`` (top to loader, level): the loader's next bank is FREE,
  bucket sort is idle and the histogram is clear. The loader answers with
  ``load_done`` after the 1,024th pixel write.
- ``sort_start`` (top to bucket sort): the oldest LOADED bank, given on
  ``sort_bank``. Bucket sort answers with ``sort_done`` after its last
  list write and holds ``sort_busy`` from ``sort_start`` until the
  histogram is clear again. After a core reset ``sort_busy`` is high
  while it clears the histogram.
- ``flood_start`` (top to flood): the oldest READY bank, on
  ``flood_bank``. Flood answers with ``flood_done`` when it has handed
  the end-of-tile token to stability.

Snapshot path
~~~~~~~~~~~~~

Stability's snapshot buffer is a FIFO of ``SNAP_DEPTH`` entries. An entry
pushed in cycle t can be taken from cycle t+1, and a slot freed in cycle
t can be filled from cycle t+1. Each entry is a region snapshot (kind 0)
or an end-of-tile token (kind 1).

=============  =====  =================================================
field          width  region snapshot / end-of-tile token
=============  =====  =================================================
kind           1      0 / 1
polarity       1      pass / unused
gray           8      gray value of the plateau's last level / unused
area           11     area / bit 0 is the tile's component overflow
sum_x          15     sum of x / unused
sum_y          15     sum of y / unused
sum_xx         20     sum of x*x / bits 15:0 are the flood cycles
sum_yy         20     sum of y*y / unused
sum_xy         20     sum of x*y / unused
=============  =====  =================================================

The buffer holds eight entries. On the standard flat, ramp, natural and
text tiles the model's largest backlog is three snapshots and flood never
waits for a slot. The worst case tried, 36 dots that all become stable at
one close, fills the buffer to seven and holds flood for 3,112 cycles, and
that tile still takes 7,121 cycles.

The fitter takes an entry in a cycle where it is idle and the buffer is
not empty. Taking a region at cycle t, it is busy until t+159 and pushes
its two beats in t+158 and t+159. Taking a token at cycle t, it pushes
the trailer in t+1. A full descriptor queue holds the push, and every
later step, until it has room.

Size
----

The first estimate gave the units a budget of about 30,500 synthesized
cells, or about 36,000 placed cells once scan, the clock tree and repair
were in. Trial synthesis showed that this was low. The flow synthesizes the
frozen RTL into 56,335 cells, and run full-3 placed 69,004 cells besides
taps and macros. The planned size is therefore about 56,000 synthesized and
69,000 placed cells. The design is neither padded nor cut to meet the old
figure. The figures of this section were measured on the RTL of release
1.0, whose descriptor queue held 8 beats (four descriptors). With the
queue at 16 beats, the flow synthesizes the current RTL into 57,810 cells,
and run full-17 placed 70,598 cells by signoff's count, at 48.7 %
utilization of the same core.

``scripts/unit_cells.sh`` counts the units one by one. It synthesizes the RTL
with the flow's settings (ABC area script, no adder map, SRAM macros as black
boxes) against the slow Liberty, but keeps the boundaries of the units, the
wrappers and the top level. The helpers of flood and stability (bitmap rows,
first-one searches, read issue) are flattened into their parents. The cell
counts include the flops.

=====================  =======  ===========  =====  ======================================
unit                   planned  synthesized  flops  reason for the excess
=====================  =======  ===========  =====  ======================================
``mser_loader``        1,200    649          138    under the plan
``mser_bucket_sort``   1,500    847          183    under the plan
``mser_flood``         12,500   33,507       3,671  1,024-flag processed bitmap read four
                                                    times a cycle, eight find lanes with
                                                    nine-node paths, and the lane update
                                                    built for three survivor outcomes
``mser_stability``     4,500    17,838       1,467  two 256-flag touched sets, four
                                                    256-bit first-one searches of about
                                                    850 cells each, and a snapshot buffer
                                                    of 8 x 111 bits
``mser_ellipse``       4,000    1,942        225    under the plan
``mser_desc_queue``    5,000    1,631        533    under the plan, measured on the 8-beat
                                                    queue of releases 1.0 and 1.1
``mser_regs``          1,500    859          202    under the plan
wrappers               300      2,094        492    read-data registers with enable muxes
                                                    on the 16 SRAM read ports (480 flops),
                                                    and 40 clock gates
``mser`` top level     none     741          41     bank control and the steering of the
                                                    macro ports between units
sum                    30,500   60,108       6,952
=====================  =======  ===========  =====  ======================================

The same synthesis run flat (once, from a scratch copy of the script) gives
56,160 cells, within 0.3 % of the flow's 56,335. The hierarchical sum is
3,948 cells higher because a flat synthesis optimizes across the unit ports.
It drops the read-data bits that no unit reads (233 flops in the wrappers,
with their muxes) and merges stability's register of the drain record with
the identical one in flood (8 flops), so the flat netlist of run full-3 holds
6,711 flops against 6,952 here. The rest is combinational logic that the flat
synthesis simplifies across the ports, which was not traced further. The
flow's synthesis maps with the typical Liberty. With that Liberty the
hierarchical sum is 60,528, so the corner moves the count by less than 1 %.

Placement and routing add buffers, the clock tree, tie cells, hold cells and
antenna diodes. Scan replaces the 6,711 flops one for one after the
floorplan, so it adds area but no cells. In run full-3:

==================================================  =========  =========  ======
cells besides taps, fill and macros                 synthesis  global     final
                                                               placement
==================================================  =========  =========  ======
buffers (``buf``, ``clkbuf``)                       3,649      10,975     12,743
inverters (``clkinv``, ``clkinvlp``, ``bufinv``)    84         73         480
antenna diodes                                      0          0          2,871
hold delay cells (``dlygate4sd3``)                  0          0          136
tie cells                                           2          114        114
other                                               52,600     52,611     52,660
total                                               56,335     63,773     69,004
==================================================  =========  =========  ======

Floorplan
---------

The core is 2,762.30 x 2,124.32 um (5.868 mm2, 1.30:1), fixed at RTL freeze
as derived under RTL freeze and outline below. The ten macros take
2.214 mm2, and the routed cells of run full-3 took 0.604 mm2, so the routed
design sits at about 48 %.

The four single-port macros (image and list banks) sit along the south
edge, mirrored so that port 0 faces the logic, in data-flow order from
west to east with a gap near the centre for the south pins. Their row is
raised 13.8 um above the core edge, because mirroring puts the unused
port's ``addr1`` and ``clk1`` pins on that edge and they are tied from the
rows beneath. The histogram sits in the north-west corner, the parent
memory is an island west of the centre, and the four record macros form a
2x2 cluster in the north-east whose port-0 edges face each other across the
merge channel. Macros keep 60 um channels with soft placement blockages,
only R0 and MX orientations are used, and every macro top edge lies 0.8 um
above a multiple of 6.9 um. ``scripts/check_floorplan.tcl`` holds a
placed database to these rules.

Pixel ports are on the west edge, descriptor ports on the east edge, and
APB, clocks, resets and scan on the south edge. The power grid has met1
rails, met4 vertical and met5 horizontal straps over the whole core, and a
macro grid from the macros' met4 supply pins to met5. The grid's pins lie
at the strap ends on all four edges.

The design is one flat level, so no flat-timing script across a hierarchy
is needed.


Checks
------

Sign-off is the ``signoff`` command with ``signoff/mser.toml``, which
includes the specification's limits. Its misses stand in
``signoff/pending``, one row each with its figure. The project's own
scripts cover what it does not measure:

=================================  ===============================================
script                             holds the design to
=================================  ===============================================
``scripts/check_floorplan.tcl``    utilization (standard cells with taps, plus
                                   macros, over the core: 40 to 49 %), macro
                                   keep-outs, grid and orientation, pin sides,
                                   supplies, chains and routing layers
``scripts/clock_skew.tcl``         insertion delay per clock and corner, and
                                   skew over flop and SRAM clock pins, at most
                                   300 ps at ss
``scripts/scan_chains.tcl``,       eight whole chains in order, chains 0 to 6 on
``scripts/scan_shift.py``          ``clk`` and 7 on ``pclk``, none ending on a
                                   synchronizer's first stage, and a shift of
                                   every chain in Icarus
``scripts/four_state.sh``          no unknown value on a control output after
                                   each reset, in Icarus on the RTL
=================================  ===============================================

``make signoff`` runs them after signoff on the final database, and CI
runs the floorplan check on the placed database and the four-state
simulation. ``runs/own-checks.rst`` records each of them failing on a bad
input.

RTL freeze and outline
----------------------

The RTL of release 1.0 was frozen at commit 56a7a3e. Its last changes came
from reports, each recorded in ``runs/``: the reset of ``desc_tlast`` from
the four-state run, the flood retiming from run full-2's placement, and the
status-count pulses from run full-3's placement. A later RTL change needs a
reason from a report, a review or a failing test, and revision B comes as a
patch and an ECO on the routed base.

Run full-3 routed this RTL with 0.604 mm2 of standard cells, taps, clock
tree, repair buffers and antenna diodes included, beside 2.214 mm2 of
macros. At 48 % that needs a core of 5.869 mm2. At 1.3:1, rounded to
whole sites (0.46 um) and rows (2.72 um), the outline is:

===========  ==========  ==========  ===========
             width um    height um   area mm2
===========  ==========  ==========  ===========
core         2,762.30    2,124.32    5.868
die          2,784.38    2,146.08    5.976
===========  ==========  ==========  ===========

The die adds 11.04 um on each side and 10.88 um at top and bottom for the
pins and the ends of the power straps. The outline is now part of the
specification's limits (die area 5,975,000 to 5,976,000 um2), and the flow
uses it from run full-5 on. Runs full-1 to full-4 used a trial core of
2,790.36 x 2,146.08 um, on which run full-3 read 47.0 %.
