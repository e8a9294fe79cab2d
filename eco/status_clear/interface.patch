diff --git a/doc/interface.rst b/doc/interface.rst
index f03bd39..c6881ac 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -7,11 +7,10 @@ partition, and at the registers of the test port, is defined below, and the
 testbench and the reference model are checked against it. *Aurochs-FB plan*
 gives the reasons.
 
-This document defines the release that ``make`` builds. The build of the status clear ECO
-(*Aurochs-FB integration*, section Builds) differs in one behaviour: a
-BLOCK_STATUS read clears the block's miss, step error and packet error
-counters. Its interface is this document with the ECO's patch applied, which
-``make eco-status-clear-src`` writes into its copy of the sources.
+This document defines the build of the status clear ECO (*Aurochs-FB
+integration*, section Builds). The release differs in one behaviour: a
+BLOCK_STATUS read leaves the block's miss, step error and packet error
+counters running (section Test port gives the ECO's clear).
 
 Number formats
 --------------
@@ -288,9 +287,12 @@ Frame output
 Beats leave in segment order. The frame output holds a FIFO of beats, and a beat
 that finds it empty goes straight to the output register. The sequencer issues a
 segment only while the FIFO has room for every segment in flight, so no beat is
-ever lost while ``frame_ready`` is low. The latency from the segment's base
-register in the warp engine to the beat on the bus is 7 cycles at 64 lanes, 8 at
-32 and 10 at 16, counted when ``frame_ready`` is high.
+ever lost while ``frame_ready`` is low. With ``frame_ready`` held low the frame
+output fills to 13 beats at 64 lanes, 7 at 32 and 4 at 16 (the FIFO and the
+output register), and no further segment is issued until a beat leaves. The
+latency from the segment's base register in the warp engine to the beat on the
+bus is 7 cycles at 64 lanes, 8 at 32 and 10 at 16, counted when ``frame_ready``
+is high.
 
 When a strobe finds the block idle, with no row write due and the FIFO empty,
 the first segment's base is registered exactly 5 cycles after the edge that
@@ -318,6 +320,8 @@ strobe and STRIP take                          a strobe sampled at or after the
                                                one sampled before it to the
                                                strip before
 BIST start during traffic                      see `Memory BIST`_
+BLOCK_STATUS load and a counted event          the event counts in the next
+                                               snapshot (see `Test port`_)
 ``frame_ready`` low                            issue stops when the FIFO is
                                                full, and nothing is dropped
 lane outside window, words, rows or ring       0 and one miss
@@ -350,7 +354,8 @@ BIST_STATUS or BLOCK_STATUS is loaded at Update-IR, the test port asks the
 ``clk`` domain for a snapshot of the status, at the rising edge of ``tck`` that
 leaves Update-IR. Bit 0 of both registers says that the snapshot has arrived.
 Wait at least 8 ``tck`` cycles after that edge before Capture-DR, or scan again
-while bit 0 is 0.
+while bit 0 is 0. A snapshot asked for by BLOCK_STATUS clears the block
+counters (see below); one asked for by BIST_STATUS clears nothing.
 
 ``rst_n`` clears bit 0 at its assertion, and the ``clk`` domain loads a new
 snapshot after the release. A request that ``rst_n`` meets, before, during or
@@ -389,7 +394,42 @@ bits   field                  meaning
 40:33  ``packet_errors``      malformed headers, saturating
 ====== ====================== =================================================
 
-The counters are cleared by ``rst_n`` only.
+Each snapshot asked for by BLOCK_STATUS clears the three counters in the
+``clk`` cycle in which it is loaded, whether or not it is then scanned, and
+an event that the counters take in that same cycle counts in the next
+snapshot. The snapshots of successive BLOCK_STATUS loads therefore add up to
+the events exactly, unless a counter saturates. A saturated counter reads its
+largest value until the next BLOCK_STATUS snapshot clears it. ``rst_n`` also
+clears the counters. A request is open from Update-IR until its snapshot has
+arrived.
+
+===================================================== ======================================
+case                                                  outcome
+===================================================== ======================================
+BLOCK_STATUS loaded again after a scan                each snapshot counts the events since
+                                                      the one before
+BIST_STATUS between two BLOCK_STATUS loads            clears nothing, and the second
+                                                      BLOCK_STATUS snapshot counts from the
+                                                      first
+event in the cycle of a BLOCK_STATUS load             counts in the next snapshot
+``rst_n`` while a request is open                     the snapshot is loaded after the
+                                                      release, and clears the counters if
+                                                      BLOCK_STATUS asked for it, so the scan
+                                                      gives the events from the release to
+                                                      its load
+``rst_n`` between the load and the capture            bit 0 is 0 until a snapshot loaded
+                                                      after the release has arrived. That
+                                                      snapshot gives the events from the
+                                                      release to its load, and clears the
+                                                      counters if BLOCK_STATUS asked for it
+``rst_n`` after the capture                           the next snapshot counts from the
+                                                      release
+``trst_n`` in the first ``clk`` cycle after Update-IR nothing clears, and the counts go to
+                                                      the next snapshot
+``trst_n`` later in the transfer                      the load may already have cleared the
+                                                      counters, and then the counts of the
+                                                      interrupted read are lost
+===================================================== ======================================
 
 Memory BIST
 -----------
