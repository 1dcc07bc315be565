diff --git a/doc/interface.rst b/doc/interface.rst
index 336a0e7..9203720 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -77,7 +77,7 @@ ignore writes.
 =======  =============  ====  ==========  ========================================================
 address  name           kind  reset       fields
 =======  =============  ====  ==========  ========================================================
-0x000    CTRL           RW    0x1         bit 0 enable; bit 1 reserved
+0x000    CTRL           RW    0x1         bit 0 enable; bit 1 tie_birth
 0x004    DELTA          RW    0x5         bits 7:0 delta, in levels
 0x008    MIN_AREA       RW    0x10        bits 10:0 smallest region area, in pixels
 0x00C    MAX_AREA       RW    0x200       bits 10:0 largest region area, in pixels
@@ -85,20 +85,21 @@ address  name           kind  reset       fields
 0x014    STATUS         W1C   0x0         bit 0 component overflow; bit 1 framing error
 0x018    TILE_COUNT     RO    0x0         bits 15:0 trailers taken since core reset
 0x01C    REGION_COUNT   RO    0x0         bits 15:0 region beats 0 taken since core reset
-0x020    VERSION        RO    0x4D530001  identifies the design and its revision
+0x020    VERSION        RO    0x4D530002  identifies the design and its revision
 =======  =============  ====  ==========  ========================================================
 
 Configuration
 ~~~~~~~~~~~~~
 
 CTRL, DELTA, MIN_AREA, MAX_AREA and MAX_VARIATION are the configuration.
-The APB side holds them and passes a change to the core as a held bus with
-a toggle. The core copies the bus into a staging register and returns an
-acknowledge toggle. The staged values become the working configuration
-when flood starts its next tile, so a tile is always processed with one
-configuration. A configuration write never waits for the core. While a
-change is on its way, a write only updates the register, and the next
-change that is sent carries it.
+The APB side holds them and passes a change to the core as a held word with
+a toggle. The word carries every field, CTRL.tie_birth included. The core
+copies the word into a staging register and returns an acknowledge toggle.
+The staged values become the working configuration when flood starts its
+next tile, so a tile is always processed with one configuration. A
+configuration write never waits for the core. While a change is on its
+way, a write only updates the register, and the next change that is sent
+carries it.
 
 CTRL.enable acts on the loader, which reads the staged copy rather than
 waiting for flood's next tile. While it is 0, the loader takes no first
@@ -106,6 +107,11 @@ beat of a new tile. Every tile that has taken its first beat, or is
 already loaded, is processed and sent as usual, so the descriptor stream
 ends with the trailer of the last of them.
 
+CTRL.tie_birth selects the tie rule of a union in ``doc/plan.rst``. At its
+reset value of 0 the design behaves as the base revision. That revision
+reads VERSION as 0x4D530001 and has CTRL bit 1 reserved, so software can
+tell from VERSION whether the bit exists.
+
 Status
 ~~~~~~
 
diff --git a/doc/plan.rst b/doc/plan.rst
index 58ad88e..ce56999 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -278,8 +278,17 @@ A pixel that needs a new record when all 256 are live sets the overflow
 bit, joins nothing and stays unprocessed, so no later find reads its entry.
 
 The winner of a union is the larger component. A tie goes to the lower
-root pixel index. The loser's record is freed, its flags are cleared in
-both touched sets, and its root entry is pointed at the winner.
+root pixel index, unless CTRL.tie_birth is set. Then it goes to the older
+component, which is the one with the lower birth level because birth levels
+are pass levels, and equal birth levels fall back to the lower root index.
+For example, a component born at level 40 beats one of the same area born
+at level 52, whatever their roots. The loser's record is freed, its flags
+are cleared in both touched sets, and its root entry is pointed at the
+winner.
+
+The base revision keeps the tie rule as the flood parameter ``TIE_BIRTH``
+at 0. Revision B turns it into CTRL bit 1, which resets to 0 and, like the
+rest of the configuration, takes effect at the start of the next tile.
 
 Stability beside flood
 ~~~~~~~~~~~~~~~~~~~~~~
