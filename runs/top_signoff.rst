Top level: first build by make and whole sign-off run
=====================================================

We built the top ``dcmp`` from an empty build folder with ``make views-top`` at 8 threads: synthesis of the frozen RTL (commit ae0212f), floorplan, power grid, placement, clock tree, routing, the ECO, the final stage with fill and the merged GDS, and the hand-off views. The scripts are those of commit 6759a9b (``flow/global_place_top.tcl`` as in commit 80452f6, which the fence of commit 79571b9 was taken out again to restore). The slices came in as the views and GDS of the signed-off slice (``runs/slice_signoff.rst``). We then ran the whole sign-off on it:

::

    signoff run signoff/dcmp.toml -j 8 --record

It took 31 minutes, DRC most of it. The pending list was still the one written before the top was built, so every check that passed apart from it failed on its stale row.

Verdict
-------

::

    SIGNOFF FAIL dcmp (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna,
      power, lvs, corners, parasitics, sdc, constrained, exceptions, levels, record; open: structure, crossings, ir, drc,
      slack, clocks, electrical; not applicable: frozen, rebuilt, faults

The checks under "failed" failed only on ``nothing fails under the pending row``: gate-level simulation, equivalence with the RTL, placement, macros, grid, routing (opens and shorts), LVS (traced to the pins; the kit has no LVS deck), corners, parasitics, constraints, exceptions, levels and power all passed their own items. Passed outright: lock, size, design, bench (16 items), coverage, mutants (27 of 30, 90%), goals. The real failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Cause, as read from the reports
   * - structure
     - ``ahb_htrans[0]`` is an unread input not listed under ``[[allow]]``
     - The AHB slave serves SEQ as NONSEQ and BUSY as IDLE, so bit 0 is not read. Listed since (commit 79571b9); ``signoff run --only crossings,structure`` then passed both on this layout.
   * - crossings
     - ``rst_core_n`` reaches each slice's ``rst_core_n`` pin, which is no flip-flop
     - Each slice synchronizes the raw reset inside. Listed as a crossing of scheme ``other`` since (commit 79571b9).
   * - slack
     - setup -38.3 ps at SS (``strm_valid`` to ``u_link_in.skid_data[1]``), 6 endpoints; hold -32.6 ps at FF, 183 endpoints (``half_data[66]`` to ``beat_data[10]`` through scan)
     - The stream registers are clocked late, so the ECO put chains of delay cells on their inputs for hold, which then cost setup.
   * - clocks
     - port-register skew 106 ps (SS), 113 ps (TT), 115 ps (FF) against 62.5 ps; clock slew 93.8 ps against 60 ps at TT on 23 pins (``u_distributor.head_lane[1]``)
     - Part of the 257 beat registers was placed in the spine beside the distributor, 120 um from the rest at the south pins, so their clock gate's tree spans the slice row: those leaves arrive about 100 ps after the mean at SS (680 ps against 575 ps). The ECO's stronger gate and buffers brought the rest to within 55 ps.
   * - electrical
     - 143 pins over the 320 ps slew limit at SS (worst 557.5 ps); 31 ports meet logic with no buffer between
     - The ECO's slew repair ran on the routed parasitics, but the delay cells that followed it slowed nets again; the top has no port-buffer step.
   * - ir
     - 2.21% on VDD and 2.80% on VSS against 2%, worst inside slice 0
     - Bumps on a 40 um grid, 672 VDD and 576 VSS feed points; the M8 and M9 mesh is not yet sized for it.
   * - drc
     - V8.S.1-2 (424) and V8.W.1 (376), on 280 of the die's 1,400 windows
     - The top grid's M8 to M9 via arrays; ``add_pdn_connect`` needs a wider cut pitch there.

Figures (``runs/signoff.csv``): die 135,150 um2, core 134,390 um2, the top's own cell area 5,121.5 um2, wire length 493,650 um, power 257.1 mW at TT in the workload (each slice counted with the 31.4 mW of its own run), 36,889 timed endpoints.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Router violations
   * - Clock tree (estimates)
     - +7.6 / 0
     - -2.0 (SS)
     -
   * - Global route, after repair
     - -2.9 / -8.1
     - -7.0 / -31.9
     -
   * - Detailed route, extracted
     - +46.2 / 0
     - -58.5 / -11,496
     - 0
   * - ECO, extracted (both corners in one session)
     - -36.9 / -87.1
     - -32.6 / -674
     - 177
   * - Final, one session a corner
     - -38.8 / -97.9
     - -34.9 / -4,667
     -

The ECO (``flow/eco_top.tcl``) strengthened the three clock gates whose registers arrived more than 30 ps after the mean (62 cells), put a delay buffer ahead of 17 early leaf nets, repaired slew, and put 2,303 delay cells in front of 2,244 hold endpoints. Its router stopped once on a scan pin without an access point (DRT-1231), routed that net again, and ended with 177 violations.

Own checks on the same databases (``make -k checks``)
-------------------------------------------------------

- Rules: the top's padding (10,661 padded cells) and reserved M7 tracks (2,556 tracks, none used) pass; the clock layers fail, 3,404 trunk shapes off M6 and M7 and 103 leaf shapes off M2 to M4 (``runs/clock_layers.rst`` for the slice's cause).
- Outline: top 23.5% utilization of its own cells outside the slices, aspect 1.78, channels 4.32 um; slice 57.2%.
- Vt mix: SLVT 0.3% over all levels (slice 0.3%, top 0.5%), against 32%.
- Scan shift: every chain of the routed netlists, the slice's 4 and the block's 40 (41,423 scan flops, 117 to 1,065 a chain, 21 of them inverting), flushed with zeros and ones and shifted 256 pattern bits: pass.
- Four-state simulation: no unknown control output after 3 resets: pass.
- Flat timing (both levels' final netlists and SPEF, one session a mode and corner): func SS setup -30.3 ps (TNS -64.9 ps) and hold -2.9 ps; func FF hold -32.6 ps (TNS -536.2 ps); shift SS setup +559.3 ps, hold -2.9 ps; shift FF hold -32.6 ps. The worst paths are the top's, into the stream registers (``half_data[66]`` to ``beat_data[10]`` at FF).
- Clock insertion, flat at SS: 535.0 to 681.3 ps, 1,333 of 41,380 pins outside 545 to 645 ps. 635 pins of slice 4 and 629 of slice 0 lie at 535.0 to 571.4 ps (the other slices 548.5 to 610.7 ps): the west column's trunk came out faster once routed than the tree stage estimated, and the ECO delays only the top's own early leaves. The rest are the late stream registers.

What follows
------------

- Hold the stream registers at the south pins. A fence over the 4.32 um south strip (commit 79571b9) kept every other cell out of it and detailed placement failed on 1,504 repair buffers, so it was taken out again. The registers' loop through the distributor in the spine (``beat_take`` into the stream gates' enables) is what pulls them north, so the placement needs either a region that admits other cells or a pipeline stage on that loop, which is an RTL question.
- Then rebalance the clock at the tree stage on estimates closer to the routed leaves, so that the ECO needs no clock changes; a port-buffer step; the grid's M8 to M9 cut pitch; a denser M9 mesh or more feed points for IR.
