Shaanxi-DCMP integration notes
==============================

Shaanxi-DCMP is a hard block of 490.752 x 275.400 um (135,153 um\ :sup:`2`) that serves one quadrant of the aperture array, so the data chip carries four copies. Each copy takes the compressed stream from the link receiver on its south edge, drives the blanker drivers from its north edge, and is loaded and controlled over AHB-Lite from the fabric on its west edge. The ports, registers and formats are defined in the interface note. These notes give what the chip must provide around each copy and what the release build delivers.

The release build is ``make signoff`` from an empty build folder in a clean clone, with the RTL, constraints and scripts of commit 35248da (run record "Release build"). Both levels gave ``SIGNOFF PASS`` with ``--record`` in that run, and again with ``signoff run --release``. A figure below without a run of its own comes from that build. Its databases up to the top's ECO are equal to the byte to those of the build before it (commit 2a39cb3), so the figures that name that build hold for the release build too.

.. image:: ../runs/top_layout.png

Inside the block, eight hardened slices stand in two rows of four around the spine. The lower row is mirrored (MX) and the upper row is not (R0), so both face the spine. The stream port's registers stand in the south strip under the stream pins, the pixel FIFO heads along the north strip, and the AHB slave and the bridge in the west region.

Placement on the chip
---------------------

Each copy may be placed R0 or MX (mirrored about the horizontal axis). The block's origin must lie at a multiple of 0.192 um in x and of 0.048 um in y in both orientations. This keeps its own tracks on the chip's grid, which we take to follow the kit's track offsets from the chip's origin as the block's do from its own.

- In x the rule keeps the north and south pins on the chip's M5 tracks (0.012 um plus a multiple of 0.048 um) and puts the reserved M7 tracks of all four copies on the same phase of the chip's M7 grid (see Chip routing over the block).
- In y it keeps the west pins on the chip's M4 tracks (0.012 um plus a multiple of 0.048 um), which the block's tracks meet again under MX.
- MY and R180 are not allowed. The block is 490.752 um wide, so mirrored about the vertical axis its M5 tracks need an origin of 0.024 um plus a multiple of 0.048 um and its M7 tracks one of 0.032 um plus a multiple of 0.064 um, and no origin meets both.
- R90 and R270 are not allowed, because they turn the cells' gates and the block's M7 tracks across the chip's.

An MX copy has its stream port on the north edge and its pixel port on the south edge. The chip's bumps over an MX copy are mirrored with it (see Power).

Pins
----

The pins are placed by ``flow/floorplan_top.tcl``. The stream pins are held to the stream window at the middle of the south edge, the pixel pins to the span of the slice rows on the north edge, and everything else is on the west edge. ``clk_core`` is placed level with the spine, where its trunk runs, and ``pix_ready`` at the middle of the north strip, because it reaches every lane's pixel FIFO. The rest are placed by the pin placer, at least two tracks apart, and their order along each edge is given by the LEF. The spans below are pin centres in the release build's LEF (``dcmp.lef``), from the block's origin in R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
     - Span (um)
   * - North
     - M5
     - ``pix_valid``, ``pix_dose``, ``pix_row``, ``pix_ready``
     - 24, 240, 288, 1 (553)
     - x 45.95 to 475.07, ``pix_ready`` at x 253.164
   * - South
     - M5
     - ``strm_valid``, ``strm_ready``, ``strm_data``, ``strm_first``
     - 1, 1, 256, 1 (259)
     - x 196.09 to 314.46, inside the stream window of x 191.376 to 314.496
   * - West
     - M4
     - ``clk_core``, ``hclk``, ``rst_core_n``, ``hresetn``, ``frame_sync``
     - 1 each
     - y 134.75 to 140.22, ``clk_core`` at y 134.748
   * - West
     - M4
     - ``ahb_*``
     - 63 in, 34 out
     - y 134.65 to 147.04, and the unread ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` at y 273.95 to 274.62
   * - West
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 40, 40
     - y 118.04 to 273.85, with ``scan_in[0]`` to ``scan_in[7]`` at y 273.18 to 273.85

The block has 996 signal pins besides ``VDD`` and ``VSS``, whose pins are the M9 straps of the mesh. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not read, since bursts are served as single transfers. Each slice's ``cfg_fault`` flag is internal and feeds the slice error bits of the global ``STATUS`` register, so errors are read over AHB-Lite.

Port budgets
------------

Every budget is the delay outside the block and holds in both directions. It is counted from the clock edge at the neighbour's port register, which the chip must clock at the block's insertion delay (see Clocks). The constraints also assume a BUFx4 driving every input and 10 fF on every output, 5% OCV derates, and on clk_core 35 ps of setup and 8 ps of hold uncertainty (150 ps on hclk).

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - ``func``
     - ``shift``
   * - ``strm_valid``, ``strm_data``, ``strm_first`` in, ``strm_ready`` out
     - clk_core
     - 560 ps
     - 2.0 ns
   * - ``pix_ready`` in, ``pix_valid``, ``pix_dose``, ``pix_row`` out
     - clk_core
     - 625 ps
     - 2.0 ns
   * - ``ahb_*`` and ``hresetn`` in, ``ahb_*`` out
     - hclk
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out`` except chain 7
     - clk_core
     - 250 ps
     - 2.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 1.0 ns
     - 2.0 ns
   * - ``rst_core_n``, ``frame_sync``
     - none
     - at most 1,250 ps from the pin to the synchronizers, no hold check
     - the same
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

In ``func`` clk_core runs at 1.25 ns and hclk at 5.0 ns, with no phase relation between them. In ``shift`` both run at 10 ns. ``rst_core_n`` also forces ``strm_ready`` low through one gate, 690 ps inside the block in ``func``, and that path is false in ``shift``, where the tester holds ``rst_core_n`` released.

Clocks
------

Inside the block, clk_core is built to reach every register and SRAM clock pin 595 ps after the ``clk_core`` pin, with at most 100 ps of skew (545 to 645 ps at SS, measured flat across the levels). The chip's clock tree must balance to this. The link receiver's and the blanker drivers' port registers should see their clock 595 ps after the block's ``clk_core`` pin sees it, since the port budgets assume that match. hclk has no insertion target and stays in the block's west region.

.. list-table::
   :header-rows: 1

   * - Clock pins, SS
     - Limit
     - Measured
     - Run
   * - Every clk_core register and SRAM clock pin, flat
     - 545 to 645 ps
     - all 42,166 inside, registers 547.2 to 622.7 ps (mean 580.9 ps), SRAMs 562.6 to 598.6 ps
     - Clock insertion check of ``make checks`` on the release build
   * - clk_core port registers (947)
     - skew at most 62.5 ps
     - 33.5 ps, mean arrival 589.2 ps
     - Top's whole sign-off run (``clocks``) in the release build
   * - hclk port registers (94)
     - skew at most 250 ps
     - 45.3 ps, mean arrival 181.5 ps
     - Same run

The block's Liberty view (``dcmp_SS.lib`` of the release build) gives ``clk_core`` a clock-tree path of 327.6 to 621.6 ps on the rising edge at SS. The view takes these figures over every pin that clocks a check, clock gates and the slices' clock pins included, which lie ahead of the registers they feed. They are therefore not the register insertion, and the chip should balance to 595 ps.

Chip routing over the block
---------------------------

M8 and M9 over the block carry its power mesh only. Every third M7 track over the whole footprint is kept free of signal, clock and power shapes for chip-level buses. M7 runs vertically at a 0.064 um pitch from 0.016 um, and the free tracks lie at x = 0.144 um plus a multiple of 0.192 um from the block's origin, 2,556 of them across its width. With the origin rule under Placement on the chip, the free tracks of every copy fall on the same phase of the chip's grid. The block's other M7 tracks carry its own buses, the stream and pixel crossings over the slice rows, its clock trunk and minimum-width power landings.

The layout keeps the free tracks empty. In the release build none of the 2,556 carries a wire, landing or power shape (the top's rule check, run by hand beside ``make checks`` on the release build).

The block's LEF shows the free tracks open. ``flow/abstract_top.tcl`` writes it with ``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer from M1 to M9 over the whole footprint, and ``flow/open_m7_tracks.py`` then writes the M7 obstruction again as strips between the free tracks. A strip ends 0.048 um from a free track's centre line, at the edge of the block's own wires on the tracks beside it, so a chip wire of minimum width (0.032 um) on the free track keeps the minimum spacing of 0.032 um from the block. The strips are 0.096 um wide, and the kit's M7 asks 0.072 um of spacing from metal wider than 0.033 um, which would close every free track. The strips therefore carry ``DESIGNRULEWIDTH 0.032``, and a chip router keeps only the minimum spacing from them. Every other layer stays obstructed over the whole footprint, so a chip wire crosses the block on a free M7 track from edge to edge and cannot drop a via onto it.

The strips are checked against the layout, not only the track rule. Every M7 shape of the block's final database (signal and clock wires with their vias and patches, power landings, pins and obstructions) must lie inside the obstruction, grown by whatever spacing it needs beyond the minimum, which is the wide-metal spacing or its net's non-default rule. Where a grown shape reaches a free track, the LEF keeps that stretch of the track obstructed. One wire needs this. The clock root net ``clknet_1_0_1_clknet_root_regs`` runs on M7 at x 186.112 to 186.144 um, y 5.237 to 120.555 um, on the track beside the free track at x 186.192 um. It is 0.032 um from a chip wire on that track, which meets the LEF's spacing but not the 0.064 um of the clock's non-default rule. The LEF keeps that free track obstructed from y 5.205 to 120.587 um, so the other 2,555 free tracks are open over the whole height and this one over 160.0 um of its 275.4 um.

``make check-lef-tracks`` (part of ``make checks``) reads the LEF with OpenROAD's LEF reader and the final database, and fails when a block shape is not covered with its spacing or when a free track is obstructed where the layout does not need it. Its self-test (``make checks-self-test``) must fail on three bad copies of the LEF: a free track obstructed over the whole height, the strip under a signal wire removed, and the strips without their design rule width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Free tracks open over the whole height
     - 2,555 of 2,556, one open over 160.0 um (115.382 um closed beside the clock root)
     - views stage of the release build, and ``make checks`` (``check-lef-tracks``) on it; the same LEF, to the byte, came from a scratch run of ``flow/abstract_top.tcl`` on the database of the build before
   * - Block M7 shapes inside the obstruction with their spacing
     - 72,567 of 72,567
     - ``make checks`` (``check-lef-tracks``) on the release build
   * - Chip router crossing the block
     - a net between two M7 pins on the chip's south and north edges crossed the whole block on the free track at x 168.912 um and avoided the partly closed one, with 0 violations after detailed routing
     - a scratch OpenROAD session, not kept in the repository: a chip of 500 x 290 um with the block at (4.992, 7.008) um, read from the kit's technology LEF and the LEF above alone, and three such nets routed by ``global_route`` and ``detailed_route`` at 2 threads

The scratch chip's other two nets, on an open free track and on a block track, went around the block's west edge rather than over it, so the test shows that a chip router may use a free track, not that it prefers one.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power gating. Its own mesh of 2.0 um straps on M8 (20 um apart) and M9 (19.944 um apart, a sixth of the slice columns' pitch, with a VSS and a VDD strap straddling each column's centre) is fed directly from the chip's flip-chip bumps. ``flow/pdn_top.tcl`` puts each bump over an M9 strap of its own net and writes the feed points to ``build/top/reports/bumps.toml``, which the sign-off configuration repeats. The chip must place its bumps there, and over an MX copy mirror them about the block's horizontal centre line.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
   * - ``VDD``
     - 84 (12 x 7)
     - 35.368 and every 39.888 um to 474.136
     - 17.7 and every 40 um to 257.7
   * - ``VSS``
     - 72 (12 x 6)
     - 32.168 and every 39.888 um to 470.936
     - 37.7 and every 40 um to 237.7

Each bump has a 16 um pad and must be connected to the strap over its whole footprint, not at one point. Sign-off feeds each at 8 points 2 um apart along the strap (672 on ``VDD``, 576 on ``VSS``).

The static IR budget is 3% per rail, counted from the bumps. A cell in a slice sees the top's drop and its slice's drop in series, so the slice holds 1% and the top 2%. Any drop above the bumps is outside the budget. For IR analysis the SRAMs are taken at 1.5 mW (256x64), 1.0 mW (256x32) and 0.9 mW (128x64), or 67.2 mW for the 56 macros. The SRAMs' power rests on their one typical Liberty view and on these figures, so every drop and power figure below is an estimate. The release build's worst rail stays within 1.35 + 0.39 = 1.74% of the 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - IR share
     - Measured drop
     - Workload power at TT
     - Run
   * - Slice
     - 1%
     - 0.39% on ``VSS`` (2.76 mV), 0.30% on ``VDD`` (2.09 mV), both at the word buffer
     - 31.4 mW, 26.5 mW of it in the SRAMs
     - Slice's whole sign-off run in the release build
   * - Top
     - 2%
     - 1.35% on ``VSS`` (9.43 mV, at slice 2), 1.21% on ``VDD`` (8.47 mV, at slice 1)
     - 257.1 mW for the block with each slice at 31.4 mW, so the top's own cells take 5.9 mW
     - Top's whole sign-off run in the release build

Scan
----

In ``shift`` both clocks run at 100 MHz (10 ns), and ``scan_en`` and ``test_mode`` are held high. ``scan_en`` is also the test enable of every clock gate, so the gated banks shift with the rest, and ``test_mode`` passes ``rst_core_n`` around its synchronizers. The tester must hold ``rst_core_n`` released during shift, because a reset would clear the shifted state. ``func`` and ``shift`` are the only timed modes.

The block has 40 chains with 42,209 scan flops. Chain ``c`` enters at ``scan_in[c]`` and leaves at ``scan_out[c]``. Chains 0 to 7 are the top's own, and chain ``8 + 4s + c`` is chain ``c`` of slice ``s``. Some chains leave inverted, because a flop's ``QN`` feeds the next ``SI``. The lengths below are those of the release build's stitching reports (``scan_chains.txt`` of both levels).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverted at ``scan_out``
   * - 0 to 6
     - clk_core
     - 1,169, 1,169, 1,170, 1,170, 1,170, 1,170, 1,170
     - 0 and 1
   * - 7
     - hclk
     - 117
     - yes
   * - ``8 + 4s`` to ``11 + 4s`` (slice ``s``)
     - clk_core
     - 1,059, 1,059, 1,060, 1,060
     - ``8 + 4s`` and ``9 + 4s``

Every chain of the routed netlists of both levels was flushed with zeros and ones and shifted 256 pattern bits without a miss (scan shift check of ``make checks`` on the release build, 19 of the 40 chains inverting). The chains are stitched in placement order, so their lengths and inversions can change with every build, and the tester's patterns must be made from the stitching reports of the build that is handed off.

Resets
------

``rst_core_n`` and ``hresetn`` are active low and may be asserted at any time, without relation to either clock.

- ``rst_core_n`` is released inside the block after two clk_core edges, so the chip needs no reset synchronizer for it. Each slice takes the raw pin and has its own synchronizer, so the slices leave reset in different cycles, and the block holds ``strm_ready`` low until every slice is out of reset.
- ``hresetn`` follows the AHB convention. The chip must release it on an hclk edge, usually from the fabric's own reset synchronizer, because the block uses it directly as the AHB slave's synchronous reset. An access in the first hclk cycle after ``hresetn`` rises is served.

Either domain can be reset alone, and there is no required order between the two. While clk_core is in reset the stream port takes nothing, the pixel port gives nothing from the second clk_core edge after the reset is asserted, and AHB accesses end with ERROR until the end of the reset has reached hclk. The exact behaviour is in the interface note (Resets, Requests that meet). ``test_mode`` must be held low in functional use.

Starting frames
---------------

The tables and the row count are loaded over AHB-Lite while the slices are idle, usually with the broadcast range so that every slice gets the same writes. ``CTRL.ENABLE`` is then set. Each rising edge of ``frame_sync`` starts a frame. ``frame_sync`` must stay high and then low for at least three clk_core periods each. It is synchronized inside, so its source can be on any clock, and the path from the pin to the synchronizer is bounded to one clk_core period.

A start that comes while a slice is still busy waits in that slice and begins when the stripe ends. A further start while one is waiting is dropped and sets ``STATUS.OVERRUN``, so the frame source should keep at most one start ahead of the block. ``STATUS`` shows which slices are busy, and ``FRAMES`` counts the starts taken while ``CTRL.ENABLE`` is set, a dropped one included.

Stream producer
---------------

The block decodes a stream at all only if its payload beats are in need order, that is, ordered by the cycle in which their first bit will be needed. A beat sent ahead of a beat that its slice needs first can fill its lane's queue, and if that lane then waits for a row whose beats are behind it, the link stops until a core reset (interface note, Beat order). Beats of the next frame may be sent before that frame starts, in the same need order, and wait in the slice.

The block runs at full speed only if the producer also keeps to these rules:

- Each lane's stream holds the code words of its rows in row order, with no padding between rows. At the end of a frame it is padded with zeros to a whole beat, and the next frame starts in a new beat. A lane that decodes no row in a frame has no beats in it.
- A slice is named at most once in any four consecutive payload beats. Headers are not counted.
- The stream averages 8 bits a pixel or less, headers included. At 8 bits a pixel the link is busy in three cycles of four.
- Each frame's stream starts with a new group, and ``strm_first`` is set on that group's header and on no other beat.

A stream in need order that breaks the spacing rule is still decoded correctly, but the link stalls while the named slice has no room.

The producer need not restart its stream after a clk_core reset. The block takes and drops beats until the next one with ``strm_first`` set, so decoding resumes with the next frame. A ``strm_first`` beat that arrives before a group has all the payload beats its header names ends that group, the missing beats are lost, and ``ERROR.GROUP`` is set.

Pixel port
----------

Each of the 24 lanes has its own ``pix_valid``, and ``pix_ready`` is common to all. A pixel moves when both are high, and a lane holds its pixel until it moves. The consumer counts columns, and ``pix_row`` gives the row inside the stripe. ``pix_ready`` may be low for any length of time and no pixel is lost. The block registers ``pix_ready`` at its north edge and holds the pixels in flight in a FIFO per lane, so the consumer needs no slack of its own. While ``pix_ready`` is high, every lane moves one pixel a cycle as long as the stream keeps up. After a stall, a lane whose row above is still being decoded can miss cycles while that row refills (see Known misses).

Views
-----

``make views`` builds the views of both levels under ``build/top/`` (the block) and ``build/slice/``, and ``make handoff`` gathers them under ``build/handoff/top/`` and ``build/handoff/slice/`` with a manifest (``build/handoff/MANIFEST``) of each file's size and sha256 and the commit it was built from. ``build/`` is never committed. ``make handoff`` was not run on the release build.

.. list-table::
   :header-rows: 1

   * - View
     - Block
     - Slice
   * - GDS
     - ``dcmp.gds``, with the slices merged
     - ``dcmp_slice.gds``
   * - LEF abstract
     - ``dcmp.lef``
     - ``dcmp_slice.lef``
   * - Liberty, one file per corner
     - ``dcmp_SS.lib``, ``dcmp_TT.lib``, ``dcmp_FF.lib``
     - ``dcmp_slice_SS.lib``, ``dcmp_slice_TT.lib``, ``dcmp_slice_FF.lib``
   * - Gate-level netlist
     - ``dcmp.v``
     - ``dcmp_slice.v``
   * - SPEF, one file per corner
     - ``dcmp_SS.spef``, ``dcmp_TT.spef``, ``dcmp_FF.spef``
     - ``dcmp_slice_SS.spef``, ``dcmp_slice_TT.spef``, ``dcmp_slice_FF.spef``
   * - SDC, one file per mode
     - ``dcmp_func.sdc``, ``dcmp_shift.sdc``
     - ``dcmp_slice_func.sdc``, ``dcmp_slice_shift.sdc``

Note the following about the views:

- The kit has one set of extraction rules, so the three SPEF files of a level are one extraction.
- Each Liberty view is written by OpenSTA's timing model from that level's final database in a session of its own corner, without derates. It has one clock-to-output arc per output, taken from the late path. The views of the release build have scalar input checks taken with a sharp edge at the pin, at both levels. With ``CHECK_TABLES=1`` the slice's views give every input setup and hold check as a table on the input's transition, with points from 10 to 400 ps, but the build does not use them yet (run record "Slice Liberty: input checks on the input's slew").
- The SRAMs have only a typical Liberty view, so the SS and FF timing of paths through them is an estimate.
- The slices' GDS has no layout inside the SRAMs, which stay empty cells.

``make check-slice-tables`` compares the slice views' check tables with flat timing of the slice alone at slews on and between the table points, and ``make check-liberty`` compares the slice's Liberty views with flat timing of the same build (see Known misses). The top's sign-off times the slices by their views, so flat timing across the levels (``make checks``) is the check of the block's timing as a whole. The routed databases and the run records in ``runs/`` go with the views.

Known misses
------------

Both levels pass their whole sign-off runs, but the design is not yet signed off against every rule of its own. Two of our own checks fail on the release build and stand in ``signoff/pending`` with their figures, and the items below them are open as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
     - Run
   * - Clock trunk and leaf layers (pending)
     - trunks on M5 and M6 in the slice and on M6 and M7 at the top, leaves on M2 to M4
     - 244 trunk and 10 leaf shapes off their layers in the slice, 3,607 and 69 at the top
     - ``make checks`` (``check-rules``) on the release build
   * - Slice Liberty views against flat timing (pending)
     - within 10 ps
     - input setup +89.6 ps and hold -84.0 ps at SS (+65.1 and -60.9 ps at FF), clock-to-output late -13.8 ps and early -36.7 ps at SS
     - ``make checks`` (``check-liberty``) on the release build
   * - Router violations at the top
     - 0
     - 1, the clock root wire on M7 beside a free track's obstruction (see Chip routing over the block)
     - Detailed route of the top's fix stage in the release build
   * - Free M7 tracks in the block's LEF
     - open to the chip's router over their whole length
     - 2,555 of 2,556, and the one beside the clock root wire closed for 115.4 um of its 275.4 um (see Chip routing over the block)
     - ``make checks`` (``check-lef-tracks``) on the release build
   * - Slew in the slice
     - at most 320 ps
     - 318.7 ps at FF, 1.3 ps of margin
     - Slice's whole sign-off run in the release build
   * - Pixel rate after a long stall
     - one pixel a cycle per lane while ``pix_ready`` is high
     - A lane on a stripe's first row keeps the rate from the first cycle after ``pix_ready`` rises. A lane whose row above is still being decoded can miss cycles while that row refills, and the bench requires every lane back at one pixel a cycle from the 32nd cycle. After a 600-cycle stall, the 8 lanes on row 0 kept the rate from the first cycle and all 24 from the 32nd
     - ``+test=backpressure`` in the bench check of the release build's whole sign-off runs

The Liberty differences come from the slew that the top's nets bring to the slice inputs, since the scalar views assume a sharp edge. The check tables bring the input differences to -16.2 and +11.6 ps at SS on the ECO database of the release build, and FF inputs within 10 ps (run record "Slice Liberty: input checks on the input's slew", Against flat timing at the top). The early clock-to-output misses because a view has one arc per output, taken from the late path, so the top's hold checks at the slices' outputs read up to 36.7 ps optimistic at SS.

Flat timing across the levels passes in the release build in both modes, setup at SS (+13.5 ps) and hold at SS (+3.9 ps) and at FF (+2.0 ps). The build before it missed hold at SS by 1.0 ps at one top scan input, because the port budgets' reference register lies 7.7 ps earlier when the slices' registers count, and the fix stage now times the input ports' hold paths flat as well (run record "Flat hold at SS at a top scan input").

Earlier top builds missed slack, clock skew and slew, electrical limits, IR drop and DRC. The first build read setup -38.3 ps, FF hold -32.6 ps, 106 ps of port-register skew, 2.80% IR drop on ``VSS`` and 800 DRC markers in the M8 to M9 via arrays (run record "Top level: first build by make and whole sign-off run", Verdict). The fourth, after its second ECO, still missed setup by 14.6 ps and FF hold by 12.5 ps, with 7 pins over the slew limit (run record "Fourth top build: the south strip held for the stream port", Second ECO). The release build's top sign-off passes all of them, with setup +4.5 ps at SS, hold +2.0 ps at FF, no pin over 320 ps (worst 291.4 ps at SS), port-register skew of 33.5 ps, clock slew of 56.2 ps at TT, IR drop of 1.35% and no DRC marker.
