ECO 1 documents: the status word across a core reset, both resets together, the minimum reset length, the new crossing and the review of the change.

--- a/doc/clocking.rst
+++ b/doc/clocking.rst
@@ -5,7 +5,9 @@
 (loader, bucket sort, flood, stability, ellipse fitter and descriptor queue)
 runs on ``clk``, and the APB registers run on ``pclk``. Only ``mser_regs``
 has flip-flops in both domains, and every signal that passes between them
-goes through one of its four ``mser_sync`` instances. This page describes
+goes through one of its four ``mser_sync`` instances. The one other
+crossing is ``presetn`` into the ``clk`` domain, through the reset
+synchronizer ``u_apb_reset_seen``. This page describes
 how the configuration reaches the core, how status comes back, and what a
 reset of one domain does to the other.
 
@@ -62,6 +64,10 @@
 passes the raw reset straight through, so the tester controls every reset
 pin directly. ``mser_regs`` receives both resets already synchronized.
 
+A third synchronizer, ``u_apb_reset_seen``, passes ``presetn`` into the
+``clk`` domain. The core uses it for one thing only, to tell whether the
+APB side is in reset while the core is (see "Both resets together").
+
 Registers and transfers
 -----------------------
 
@@ -70,7 +76,9 @@
 - ``apb_pready`` is low while the APB side is in reset and in the two
   ``pclk`` cycles after its release. Those cycles let the acknowledge
   synchronizer show the core's real toggle before the APB side decides
-  anything.
+  anything. The synchronized release comes on the second ``pclk`` edge
+  after ``presetn`` rises, so the fifth edge is the first to see
+  ``apb_pready`` high.
 - A write to CTRL, DELTA, MIN_AREA, MAX_AREA or MAX_VARIATION waits while
   an earlier change is still on its way to the core (see below). Reads and
   writes of other registers never wait, even then.
@@ -118,9 +126,12 @@
 ---------------
 
 Status goes the other way through the same kind of handshake, with the core
-as the sender. The core sends a new status word every time the previous one
+as the sender. The core sends a status word every time the previous one
 has been acknowledged, so TILE_COUNT and REGION_COUNT follow the core
-within one round trip of about 0.2 us. The word holds:
+within one round trip of about 0.2 us. A send flips ``status_request``,
+and in normal operation it also loads a new word into the ``message_*``
+registers. The one exception is the first send after a core reset, which
+sends the held word again (see "Reset of the core alone"). The word holds:
 
 =================  =====  ==================================================
 field              width  meaning
@@ -134,7 +145,7 @@
 
 The core gathers event pulses in ``overflow_pending`` and
 ``framing_pending`` while a word is in flight, and moves them into the next
-word, so no event is lost. The APB side copies a word into its
+word that it loads, so no event is lost. The APB side copies a word into its
 ``received_*`` registers in the second cycle in which it sees the request,
 acknowledges it, and in the next cycle sets the STATUS bits that the word
 carries. A set and a clear by software in the same cycle leave the bit set.
@@ -152,10 +163,13 @@
 ``u_status_request_sync``      ``status_request``       pclk     ``message_*`` into
                                                                  ``received_*``
 ``u_status_acknowledge_sync``  ``status_acknowledge``   clk
+``u_apb_reset_seen``           port ``presetn``         clk      ``message_*`` loads
 =============================  =======================  =======  ========================
 
-The synchronizer flip-flops are ``stage1`` and ``stage2`` of each instance,
-reset by the synchronized reset of the receiving domain. The held words are
+The synchronizer flip-flops are ``stage1`` and ``stage2`` of each instance.
+Those of the ``mser_sync`` instances are reset by the synchronized reset of
+the receiving domain, and ``u_apb_reset_seen``'s by ``presetn`` itself, as
+in every reset synchronizer. The held words are
 never read except by the copy that their request synchronizer enables. The
 core copies the held configuration at least three ``clk`` cycles after the
 request toggle first reaches ``stage1``, and the APB side copies the status
@@ -173,23 +187,48 @@
 tile. The loader counts beats from zero again, so the pixel source must
 start a new tile.
 
-The APB side keeps its registers and the STATUS bits. TILE_COUNT and
-REGION_COUNT read 0 once the first status word after the reset has arrived,
-because they count since the core reset.
+The APB side keeps its registers and the STATUS bits. The status word
+keeps its value from the assertion of the reset until the core loads the
+next one. The reset also clears ``status_request``, so a word that was sent
+just before the reset may have its request turned back before the APB side
+has seen it. For that reason the first send after the release repeats the
+held word, and only the second send loads a new one. ``status_repeat``, which
+the reset sets and the first ``clk`` edge after the release clears, holds
+off that first load. So every word that was sent before the reset reaches
+the APB side, once, twice or three times:
+
+- once if the APB side had not taken it when the reset turned its request
+  back;
+- twice if the word was sent with ``status_request`` falling, which the
+  reset does not change, since the APB side takes it before the release and
+  again after it;
+- three times if the APB side had taken a word sent with
+  ``status_request`` rising before the reset turned the request back. The
+  APB side takes the held word again when it sees the request fall, and
+  once more after the release.
+
+Each extra copy only sets STATUS bits that the first copy already set, so
+a bit that software clears between copies can appear again. TILE_COUNT and
+REGION_COUNT keep the held word's values until the first word loaded after
+the release arrives, within two round trips (about 0.5 us), and then count
+from 0 because they count since the core reset.
 
 The core gets its configuration back in one of two ways. If a request was
 left pending by the reset, it copies the held word as soon as it comes out
 of reset. In any case its status words carry the fetch flag until it has a
 configuration, and the APB side answers the flag by sending the registers
-again. ``cfg_valid`` rises with the first copy, typically 0.3 us after the
-release. While the core stays in reset, at most one configuration write
-completes. The next one waits with ``apb_pready`` low until the core is out
-of reset and has taken the first.
+again. The repeated word carries the fetch flag of the word before the
+reset, normally clear, so the flag reaches the APB side with the second
+word after the release. ``cfg_valid`` rises with the first copy, about
+0.5 us after the release when no request was pending. The registers, which
+are the logic behind the APB port, stay out of reset, so configuration
+writes still complete while the core is in reset, at most two of them. A
+write can complete as the reset asserts, and the stale acknowledge then
+lets the APB side send it and take one more. The next one waits with
+``apb_pready`` low until the core is out of reset and has taken the
+change.
 
 Events that the core detected but had not yet sent are lost with the reset.
-The APB side can take the core's last status word a second time, so a
-STATUS bit that was set by an event in the last few cycles before the reset
-can appear again after software cleared it.
 
 Reset of the APB side alone
 ---------------------------
@@ -210,25 +249,48 @@
 The core keeps gathering events while the APB side is in reset, and they
 show in STATUS after the release. An event from the last status round trip
 before the reset can also show, because its word may not have been taken
-before the reset.
+before the reset. Events that the core detects in the first two ``clk``
+cycles of the reset can be lost. If the APB side's last acknowledge is
+already in the core's synchronizer when ``presetn`` falls, the core loads
+one more word, and the cleared acknowledge makes it load the next one
+before the APB side has taken that word.
+
+Both resets together
+--------------------
+
+While both resets are asserted, the core loads the status word in every
+``clk`` cycle, so no word from before the resets, and no value that the
+flip-flops had at power-on, reaches the APB side. The APB reset clears
+STATUS anyway. The first word after the release carries no events and
+counts of 0, and the fetch flag, so the APB side sends its default
+configuration.
+
+For this the two resets must overlap while ``clk`` runs. The core takes the
+APB reset from ``u_apb_reset_seen``, which asserts with ``presetn`` and
+releases on the second ``clk`` edge after it, so the core loads at least
+twice in any overlap. At power-on both resets must be asserted together
+for at least two ``clk`` cycles.
 
 Minimum reset lengths
 ---------------------
 
-A core reset clears ``status_request`` and ``config_acknowledge``. The
-synchronized reset releases at least one ``clk`` cycle after ``rst_n`` rises,
-and the core loads a new status word in the cycle after that. The APB
-side must have finished with every word that the core sent before the reset
-by then, or it could copy a status word while it changes. A request toggled
-just before the reset reaches ``stage1`` at the latest one ``pclk`` period
-later, one more if the first sample goes metastable, then needs a cycle for
-``stage2``, one to settle and one to copy. That is at most five ``pclk``
-periods (200 ns) after the reset, while the new word comes at least two
-``clk`` cycles (25.6 ns) after the release. So ``rst_n`` must be asserted for
-at least 175 ns. The configuration side needs less, because the APB side
-sees the cleared acknowledge within three ``pclk`` periods
-(120 ns) and the core copies no earlier than five ``clk`` cycles (64 ns)
-after the release.
+A core reset clears ``status_request`` and ``config_acknowledge``. When
+the reset turns the status request back, the APB side takes the held word
+again and toggles ``status_acknowledge``. The fall of the request reaches
+``stage1`` at most one ``pclk`` period after ``rst_n`` falls, because only a
+sample close to the fall can go metastable and the next one sees the new
+level. A cycle for ``stage2``, one to settle and one to copy follow, so the
+acknowledge changes for the last time at most four ``pclk`` periods
+(160 ns) after the reset. The core must not sample it before then. A stale
+acknowledge would look like the answer to the repeat, so the core would
+load a new word and turn its request back before the APB side had taken
+that word, and the word would be lost. The core's acknowledge synchronizer
+first samples on the first ``clk`` edge after the synchronized release, at
+least two ``clk`` cycles (25.6 ns) after ``rst_n`` rises. So ``rst_n`` must
+be asserted for at least 135 ns. The configuration side needs less,
+because the APB side sees the cleared acknowledge within three ``pclk``
+periods (120 ns) and the core copies no earlier than five ``clk`` cycles
+(64 ns) after the release.
 
 We require ``rst_n`` to be asserted for at least six ``pclk`` periods
 (240 ns, about 19 ``clk`` cycles).
@@ -247,5 +309,11 @@
 are cleared asynchronously. For the configuration, this can happen only when
 ``presetn`` falls as the APB side sends a change. The reload replaces the
 staged word within about 0.3 us of the release, but a tile that flood starts
-before then would use it. For the status word, a core
-reset at the edge of a send can set a STATUS bit without an event.
+before then would use it. For the status word, a core reset at the edge of
+a load can leave the word partly loaded, and the repeat after the release
+sends it as it is. It can set a STATUS bit without an event, or lose the
+events gathered since the previous load. So can ``presetn`` falling at the
+first ``clk`` edge after a core reset's release, where it decides between
+the repeat and a load. The APB side then takes the word after its own
+release, and TILE_COUNT and REGION_COUNT can show a mix of two counts for
+one round trip.
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -173,3 +173,81 @@
        model's largest backlog on the standard tiles is three; 36 marks at
        one close reach seven and cost 3,112 cycles, within the interval.
      - Bench run ``burst`` (passes on the RTL).
+
+Review of ECO 1
+---------------
+
+ECO 1 holds the status word through a core reset and repeats it after the
+release (see the clocking description). Before its layout work, the change
+was reviewed from the requirements, the clocking description and the RTL
+patch alone. The review worked through the assertion and release of each
+reset in each cycle of the status and configuration transfers, both
+resets together, power-on from unknown values, and a first synchronizer
+sample that goes metastable, by reasoning and in a simulation of its own.
+It found no serious fault. A word sent before a core reset of 240 ns
+reached STATUS one to three times in 12,000 simulated resets, and was
+never copied while it changed. The review saw a first form of the patch in
+which ``status_armed`` was cleared by the reset. The patch now holds its
+complement, ``status_repeat``, which the reset sets, so that the ECO's new
+registers at 0 give the base's behaviour. The logic is the same.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 30 8 30 27
+
+   * - ID
+     - failing case
+     - severity
+     - fix
+     - covered by
+   * - T1
+     - ``presetn`` falls within a setup time of the first ``clk`` edge after
+       a core reset's release. The new synchronizer clears its output
+       asynchronously, so some bits of the word repeat and others load,
+       and after its release the APB side shows a mix of two counts for
+       one round trip.
+     - minor
+     - None in the RTL. The case is listed under reset races. A fix would
+       need a synchronizer whose assertion is also synchronous, and a
+       longer overlap at power-on.
+     - No run can show it in RTL simulation. The crossing is checked by
+       signoff's crossings check on both ECO 1 levels.
+   * - T2
+     - The minimum reset length was derived from the wrong events. The
+       first miss is the core's acknowledge synchronizer taking a stale
+       acknowledge after the release, which loses the first new word for
+       resets shorter than 135 ns.
+     - minor
+     - Derivation rewritten: 160 ns for the last acknowledge against
+       25.6 ns after the release gives 135 ns. The required 240 ns stands.
+     - The reset sweep asserts every core reset for 240 ns. No run of the
+       project varies the length. The review's simulation (words lost at
+       128 to 136 ns, none from 138 ns) is not kept.
+   * - T3
+     - A core reset can let two configuration writes complete, not one,
+       when it asserts as a write completes.
+     - minor
+     - The text says at most two.
+     - Not tested by a run of the project.
+   * - T4
+     - The repeated word carries the old fetch flag, so ``cfg_valid``
+       returns about 0.5 us after a core reset where the text said 0.3 us.
+     - minor
+     - The text gives 0.5 us. The histogram clear takes 3.3 us, so no
+       tile waits for it.
+     - Reset sweep: the first pixel beat after every core reset is taken
+       within 6 us (passes on the patched RTL).
+   * - T5
+     - An APB reset that falls while the last acknowledge sits in the
+       core's synchronizer loses a word loaded in the next two ``clk``
+       cycles, with its events. Release 1.0 behaves the same.
+     - minor
+     - The text says that such events can be lost.
+     - Reset sweep, APB cases: STATUS is checked only against what the
+       text allows. No directed run.
+   * - T6
+     - The text said that every crossing goes through ``mser_sync`` and
+       left ``u_apb_reset_seen`` out of the table of crossings.
+     - minor
+     - Sentence and table updated.
+     - signoff's crossings check on both ECO 1 levels.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -98,5 +98,8 @@
 ~~~~~~
 
 STATUS bits are set by the core and cleared by writing 1. TILE_COUNT and
-REGION_COUNT follow the core with a delay of a few clock cycles of each
-domain.
+REGION_COUNT follow the core within one status round trip, about 0.2 us.
+After a core reset they keep their values for up to two round trips and
+then count from 0. A STATUS bit set by an event just before a core reset
+can be set again after the reset, even when software has cleared it in
+between.
