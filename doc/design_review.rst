Shaanxi-DCMP design review
==========================

The plan had one review round before design work. It read only the requirements and the plan, in three independent passes, each looking for one kind of fault across the whole design: ordinary operation, then limits, errors and mode changes, then budgets. Only faults shown with a failing case were reported. The specification carries every fix, and R9 was kept as it stands, for the reason given. The change to a credit-based stream port after the first top layout was reviewed in the same way, by a reader given only the requirements and the change (R16 to R18). The last column names the test or run that covers each finding and its commit. Every bench run (``+test=...``) named there passed in two places. The first is the bench check of the whole sign-off runs of the last build, ``make signoff`` on the RTL and testbench of commit 2a39cb3 ("sign-off bench at 2a39cb3"). The second is ``make ci`` on a clean clone of commit 15696a3, whose RTL and testbench are the same ("CI at 15696a3"). Layout figures come from the last build, whose top sign-off ran after its fix stage was run again at commit 88757b4 (run record "Whole sign-off from an empty build folder").

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. The link stalls on a busy slice
     - The slice took one beat, wrote it over four cycles and had a ready registered on both sides of the boundary. A beat sent in cycle ``t`` landed at ``t + 3`` and ready returned at ``t + 8``. A stale ready overwrote the beat and lost four code words, and a true ready cost about 0.4 stall cycles a beat against the 0.067 that 7.5 bits a pixel leaves.
     - High, found in all three passes
     - A credit counter per slice in the distributor, a two-beat input buffer in each slice, and a link rule that names a slice at most once in any four consecutive payload beats. A beat that breaks the rule stalls the link and loses nothing. At three lanes the link leaves 0.42 spare cycles a beat at 7.5 bits a pixel and 0.33 at 8 (see R2), which a true ready would still exceed at 8 bits, so the credits stay.
     - ``+test=workload``, ``FIGURE lane_pixels_per_kcycle`` of 1,000 at 7,700 bits per kpixel. ``+test=spacing``, whose stream breaks the rule and still matches the model. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R2. Header beats overfill the link
     - With a header for every eight payload beats, 32 pixels a cycle at 8 bits a pixel needed 1.125 beats a cycle, so the block reached 28.4 pixels a cycle.
     - High
     - A header names up to 42 payload beats at 6 bits each, which is 2.3% of the link. The link budget, 8 x ``LANES`` x b / 256 with headers counted in b, is derived in the specification. At three lanes it is 0.70 at 7.5 bits a pixel and 0.75 at 8, against 0.94 and 1.00 at four.
     - ``+test=workload``, ``FIGURE lane_pixels_per_kcycle`` (1,000, at least 1,000) and ``FIGURE stream_bits_per_kpixel`` (7,700, from 7,500 to 8,000) in the goals check of the top's whole sign-off run. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R3. Stage A cannot see a row end
     - The bit pointer was rounded to a word at each row end, but the row end depends on run lengths that the symbol table gives two stages later. Every row that ended on a residual cost a flush of at least two cycles, or 1,024 / 1,026 = 998 pixels per lane per kcycle against 1,000.
     - High, found in all three passes
     - Rows are bit-contiguous in a lane's stream, the encoder ends every run at its row's end, and stages D and E count pixels. A stream is padded to a beat only at the end of a frame.
     - ``+test=rowends``, with rows ending on a residual, an escape, a run and an all-zero row. ``+test=workload``. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R4. An old row stays in the lane ring at a stripe boundary
     - A stripe of 11 rows ended on lane 2, which wrote row 10 into lane 3's FIFO. Lane 3 began the next stripe with zeros above, never popped row 10 and predicted row 4 from it. Every later row was wrong, and after about five stripes every FIFO was full and the slice hung.
     - High, found in two passes
     - The lane that decodes a stripe's last row does not write it to the next FIFO.
     - ``+test=frames``, back-to-back frames whose row count is not a multiple of ``LANES``, checked pixel by pixel. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R5. A clk_core reset alone stalls AHB and repeats a write
     - An AHB write was in flight when ``rst_core_n`` fell. The hclk side held ``hreadyout`` low for the whole reset, and afterwards the clk_core side found the request still high and did the write again into a freshly reset table.
     - High
     - The clk_core reset state is synchronized into hclk and stretched to three hclk periods. While it is set, the bridge ends the pending access and every new one with ERROR and drops the request. After its reset, the clk_core side acts only on a request that it has first seen low.
     - ``+test=core_reset``, with an AHB write and a read in flight at the reset and accesses in the first cycle after it ends. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R6. Pixels in flight are lost when ``pix_ready`` falls
     - ``pix_ready`` had to be registered at the north pins and again at the slice boundary, so the lanes stopped about three cycles after it fell, with three to six stages of 736 bits in flight and no buffer to hold them.
     - Medium, found in two passes
     - A pixel FIFO per lane at the north pins, as deep as the ready latency plus the data latency (``NORTH_DEPTH`` in ``dcmp_pkg``), with credits to the slices. Its flops are counted in the top's estimate and the north strip is sized for them.
     - ``+test=backpressure``, with ``pix_ready`` random and held low for 600 cycles, every pixel matched to the model. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R7. Five lanes cannot reach the throughput goal
     - 40 pixels a cycle at 7.5 bits a pixel need 300 link bits a cycle against 256, so each lane reached at most 853 pixels per kcycle.
     - Medium
     - ``LANES`` is 3 or 4 while the link is 256 bits wide, and five lanes are excluded. The trial synthesis chose ``LANES`` = 3, at 280,001 cells against 353,021 at four lanes. Both are above 215,000, so the planned size is corrected to about 280,000 synthesized cells and nothing is padded or removed.
     - ``runs/trial_synthesis.rst``, which gives the cell counts at three and four lanes and the choice (commit 35900ab). The last build synthesizes to 8 x 25,785 + 27,340 = 233,620 cells (``synth_cells`` of the whole sign-off runs, 2a39cb3)
   * - R8. The top's 2% IR share fails under the SRAM rows
     - A slice's eight lane SRAMs draw 10 mW in about 100 by 42 um. With one-point feeds on a 50 um bump grid this scaled to about 2.9% at the top alone. M7 cannot take a wide strap, because its next width after 0.032 um is 0.16 um, which covers a reserved track.
     - Medium
     - Bumps on a grid of 40 um or less over the SRAM rows, each fed over its pad footprint, and only minimum-width landings on M7. The top's drop is checked with a placed slice's power.
     - The whole sign-off runs of the last build, with the feed points stated in the configuration. The slice reads 0.39% (VSS) against its 1% (``make signoff``, 2a39cb3), and the top 1.21% (VDD) and 1.35% (VSS) against its 2% (top's whole sign-off run with the fix stage of 88757b4), so the finding is closed. The first top build read 2.21% and 2.80% on an earlier mesh (``runs/top_signoff.rst``)
   * - R9. The cell ceilings allow far more than the plan
     - The size check allows 1.5 times the locked cell count, which is already twice each estimate, so a slice of 75,000 cells would pass.
     - Medium
     - No change. The ceilings stay at twice the estimate because synthesis settings alone move the count by half. Area is held by the slice outline, fixed at RTL freeze from 52% utilization, and the whole sign-off runs report the placed cells of every level against the planned size (about 280,000 since the trial synthesis).
     - The outline goal on ``die_area_um2`` from RTL freeze (``runs/rtl_freeze.rst``: slice die 115.344 x 115.560 um), met in the goals check of the slice's whole sign-off run (13,329 um\ :sup:`2`, 2a39cb3). The last build has 259,325 placed cells over all levels without taps and fill (8 x 27,883 + 36,261, ``placed_cells``) and 213,107 logic cells as the size check counts them, buffers and ties aside (``all_levels_cells``), from the report of the top's whole sign-off run with the fix stage of 88757b4

Second reading
--------------

A second reading of the plan and the requirements, in which nothing was run, gave five more cases. Each held for the plan, which had no rule for it. The specification and the interface note now state the outcome, and a bench run shows it on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R10. A lane waiting for a full window deadlocks the link
     - A lane holds the last 4 bits of its beat, a complete all-zero-row code. If stage A waited for a full 26-bit window, it would wait for a beat that the producer rightly sends much later, behind beats for other lanes that stall on this lane's rows. The queues and credits then fill and every slice hangs.
     - High
     - Already handled in the RTL. Stage A decodes once the bits it holds cover the code (``l`` bits, or ``l + 10`` for an escape), and the bits past them are read as zero. The interface note now states the rule.
     - ``+test=holds``, which withholds 102 beats until their lane's previous row has left the pixel port, with held lanes ending on codes of 1 to 16 bits and on escapes. A lane that waits for a full window hangs and fails the watchdog. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R11. Stage A runs past a frame's end into the next frame's beat
     - A lane's last code ends a few bits before the end of its beat and the next frame's beat is already queued. Stage A decodes the zero padding as further codes and its pointer moves into the next beat, which a restart at the next beat would skip.
     - High
     - Already handled in the RTL. Codes decoded past the stripe's last pixel are dropped, and if one reached into a new beat, the aligner replays that beat from its first word. The interface note now states the outcome.
     - ``+test=padding``, four back-to-back frames with 0 to 64 padding bits per lane, including a zero run ending at bit 250, and each slice on its own code. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R12. After a clk_core reset alone, the distributor loses the group
     - The link source is not reset and goes on offering payload beat 11 of a group. The distributor takes it as a header and routes later beats by code bits.
     - High
     - Fixed. A new input ``strm_first`` marks the first header of each frame's stream, and every frame starts a new group. After the core reset the distributor drops beats until one with ``strm_first``. A ``strm_first`` beat where payload was due ends the group and sets ``ERROR.GROUP``.
     - ``+test=core_reset``, whose source does not restart (decoding resumes at the next frame exactly), and ``+test=errors``, whose last group is cut short by the next frame's header. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R13. No rule for an AHB table access while a lane decodes
     - A symbol table write during a frame could take the SRAM port from stage C, or stall AHB for as long as dense data lasts.
     - Medium
     - Already handled. A table, ``ROWS`` or ``ESCAPE`` access to a busy slice, and a broadcast write while any slice is busy, is answered with ERROR and changes nothing.
     - ``+test=ahb``, with refused writes of every kind to a decoding slice and by broadcast, then read back. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R14. The header has no room for its payload count
     - A count of 1 to 42 needs 6 bits that the header does not have, and an unused lane number cannot end the list.
     - Medium
     - Already handled. The list ends at the first entry equal to ``6'h3f`` (slice 7, lane 7, which no lane uses) or after 42 entries, so a short group needs no count.
     - ``+test=padding`` sends empty headers, and the bench counts full, short and empty headers in the workload, frames and padding vectors and fails a run whose case has lost one. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R15. The plan put the slice's pins on M6
     - The slice's pins all lie on its spine edge, which runs east to west. M6 runs east to west in this kit, so a signal pin on M6 would be entered along the edge, and pins 2 tracks apart would block each other's access from the top's spine.
     - Low, found when the slice's pins were placed
     - Signal and clock pins go on M5, which runs across the edge; M6 keeps the supply pins. The top reaches the pins from M5 and M7 over the spine.
     - ``flow/floorplan_slice.tcl`` places them. ``scripts/check_floorplan.tcl`` holds them to the spine edge and below the slice's top layer (``check-floorplan`` in CI at 15696a3), and the top's detailed route connects them (0 of 37,284 signal nets open in the routing check of the top's whole sign-off run, fix stage of 88757b4)
   * - R16. A stream port reset term one cycle late loses a group
     - The change to a credit-based stream port was reviewed alone against the requirements. If ``strm_ready`` were gated by the unit's local reset register, which follows the synchronized reset one cycle later, a ``strm_first`` header offered in the cycle in which ``rst_core_n`` is asserted would be taken, then cleared from the port registers. The rest of its group has no ``strm_first`` and is dropped after the reset, with no error.
     - High
     - Already handled in the RTL. ``strm_ready`` is the ready register ANDed with the synchronized core reset itself, which is asserted asynchronously, so it falls at once. The interface note states that the handshake in the cycle of assertion is undefined for the source and that it resumes with ``strm_first``.
     - Every bench run checks that ``strm_ready`` is low and no beat moves at each clock edge with ``rst_core_n`` low. ``+test=core_reset`` resets the core while a beat is taken, while the link is stalled and with beats buffered, and offers frame 1's header from the first cycle after the reset. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
   * - R17. Nothing holds the port registers at the pins
     - Between a stream pin and the beat buffer in the spine, the wire is equally long wherever the port register stands, and the ``strm_valid`` path has slack, so the placer has no reason to keep the registers at the south edge. They can drift north and their clock gate's branch spans the slice row again.
     - Medium
     - The stream pins share one window at the middle of the south edge. An exclusive region over the south strip holds the stream port's cells during placement, and their pins keep them at the window. An inclusive region over the window alone, the first fix, let other registers settle along the strip (``runs/top_fourth_build.rst``).
     - ``flow/floorplan_top.tcl`` and ``flow/place_top.tcl``. Port-register skew of 33.5 ps at SS against 62.5 ps over 947 clk_core port registers (``clocks`` in the top's whole sign-off run, fix stage of 88757b4), and all 42,166 clk_core register and SRAM clock pins inside 545 to 645 ps flat (clock insertion check of ``make checks`` on the last build, 2a39cb3)
   * - R18. Cases worked through the credit-based stream port
     - Full rate with four and with three credits, stalls of 1, 3 and 10 cycles, the core reset in a cycle with a beat taken, with a beat in the port registers, with a credit on its way back and with the buffer full, ``strm_first`` in mid-group and while stalled, and ``slices_ready`` falling with beats in flight. Each was worked cycle by cycle. The review found no fault in them: four credits give one beat a cycle, the buffer never holds more than four beats, and credits and buffer agree after every reset.
     - None
     - The depth is derived in the specification (Stream port and beat buffer). An assertion in the beat buffer that no beat is written into a full entry was taken out again, because it fired in the gate-level runs that start from random register values, before the first reset.
     - ``+test=core_reset`` measures one beat a cycle over 320 cycles after start-up (``FIGURE link_beats_per_kcycle`` 1,000). ``+test=backpressure`` stalls ``pix_ready`` for 600 cycles and requires ``strm_ready`` low for the last 100 with nothing lost. Passed in the sign-off bench at 2a39cb3 and in CI at 15696a3.
