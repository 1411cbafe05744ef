Shaanxi-DCMP integration notes
==============================

Shaanxi-DCMP is a hard block of 490.752 x 275.400 um (135,153 um\ :sup:`2`) that serves one quadrant of the aperture array, so the data chip carries four copies. Each copy takes the compressed stream from the link receiver on its south edge, drives the blanker drivers from its north edge, and is loaded and controlled over AHB-Lite from the fabric on its west edge. The ports, registers and formats are defined in the interface note. These notes give what the chip must provide around each copy and what the present build delivers.

.. image:: ../runs/top_layout.png

Inside the block, eight hardened slices stand in two rows of four around the spine. The lower row is mirrored (MX) and the upper row is not (R0), so both face the spine. The pixel FIFOs fill the north strip, and the AHB slave and the bridge sit in the west region.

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

The pins are placed by ``flow/floorplan_top.tcl``. The stream and pixel pins are held to the span of the slice rows on their edges, and everything else is on the west edge. ``clk_core`` is placed level with the spine, where its trunk runs, and ``pix_ready`` at the middle of the north strip, because it reaches every lane's pixel FIFO. The rest are placed by the pin placer, at least two tracks apart, and their order along each edge is given by the LEF. Positions are from the block's origin in R0.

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
     - x 41.34 to 480.54, ``pix_ready`` at x 253.164
   * - South
     - M5
     - ``strm_valid``, ``strm_ready``, ``strm_data``, ``strm_first``
     - 1, 1, 256, 1 (259)
     - x 235.26 to 300.64
   * - West
     - M4
     - ``clk_core``, ``hclk``, ``rst_core_n``, ``hresetn``, ``frame_sync``
     - 1 each
     - y 134.75 to 140.22, ``clk_core`` at y 134.748
   * - West
     - M4
     - ``ahb_*``
     - 63 in, 34 out
     - y 131.48 to 147.42, and the unread ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` at y 273.9 to 274.6
   * - West
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 40, 40
     - y 118.04 to 273.85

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

The block's Liberty view gives a clock-tree path of 289.2 to 653.2 ps for ``clk_core`` at SS. The view takes these figures over every pin that clocks a check, clock gates and the slices' clock pins included, which lie ahead of the registers they feed. They are therefore not the register insertion, and the chip should balance to 595 ps.

The flat insertion of the present layout misses the window in places (see Known misses).

Chip routing over the block
---------------------------

M8 and M9 over the block carry its power mesh only. Every third M7 track over the whole footprint is kept free of signal, clock and power shapes for chip-level buses. M7 runs vertically at a 0.064 um pitch from 0.016 um, and the free tracks lie at x = 0.144 um plus a multiple of 0.192 um from the block's origin, 2,556 of them across its width. With the origin rule under Placement on the chip, the free tracks of every copy fall on the same phase of the chip's grid. The block's other M7 tracks carry its own buses, the stream and pixel crossings over the slice rows, its clock trunk and minimum-width power landings.

The layout keeps the free tracks empty, with no wire, landing or power shape on any of the 2,556 (``make checks`` on the first top build). The block's LEF does not yet show them open, because it obstructs all of M7 over the footprint (see Known misses).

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

The static IR budget is 3% per rail, counted from the bumps. A cell in a slice sees the top's drop and its slice's drop in series, so the slice holds 1% and the top 2%. Any drop above the bumps is outside the budget. For IR analysis the SRAMs are taken at 1.5 mW (256x64), 1.0 mW (256x32) and 0.9 mW (128x64), or 67.2 mW for the 56 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - IR share
     - Measured drop
     - Workload power at TT
     - Run
   * - Slice
     - 1%
     - 0.39% on ``VSS`` (2.76 mV), 0.30% on ``VDD`` (2.09 mV)
     - 31.4 mW, 26.5 mW of it in the SRAMs
     - Slice sign-off run, Figures
   * - Top
     - 2%
     - 2.80% on ``VSS``, 2.21% on ``VDD``, worst at slice 0's centre, on the first build's grid; the present grid gave 1.34% and 1.31% for the slices' share in a scratch analysis of its power-grid database (Third top build: stream port at the pins, Power grid)
     - 257.1 mW for the block with each slice at 31.4 mW, so the top's own cells take 5.9 mW
     - Top level: first build by make and whole sign-off run, Verdict

Scan
----

In ``shift`` both clocks run at 100 MHz (10 ns), and ``scan_en`` and ``test_mode`` are held high. ``scan_en`` is also the test enable of every clock gate, so the gated banks shift with the rest, and ``test_mode`` passes ``rst_core_n`` around its synchronizers. The tester must hold ``rst_core_n`` released during shift, because a reset would clear the shifted state. ``func`` and ``shift`` are the only timed modes.

The block has 40 chains with 41,423 scan flops. Chain ``c`` enters at ``scan_in[c]`` and leaves at ``scan_out[c]``. Chains 0 to 7 are the top's own, and chain ``8 + 4s + c`` is chain ``c`` of slice ``s``. Some chains leave inverted, because a flop's ``QN`` feeds the next ``SI``. The lengths below are those of the present build's stitching reports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverted at ``scan_out``
   * - 0 to 6
     - clk_core
     - 1,057, 1,023, 1,064, 1,064, 1,064, 1,065, 1,065
     - 0, 1, 5, 6
   * - 7
     - hclk
     - 117
     - yes
   * - ``8 + 4s`` to ``11 + 4s`` (slice ``s``)
     - clk_core
     - 1,059, 1,059, 1,060, 1,060
     - ``8 + 4s`` and ``9 + 4s``

Every chain of the routed netlists of both levels was flushed with zeros and ones and shifted 256 pattern bits without a miss (``make checks``, scan shift, on the first top build).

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

The block runs at full speed only if the producer keeps to these rules:

- Each lane's stream holds the code words of its rows in row order, with no padding between rows. At the end of a frame it is padded with zeros to a whole beat, and the next frame starts in a new beat. A lane that decodes no row in a frame has no beats in it.
- Payload beats are ordered by the cycle in which their first bit will be needed.
- A slice is named at most once in any four consecutive payload beats. Headers are not counted.
- The stream averages 8 bits a pixel or less, headers included. At 8 bits a pixel the link is busy in three cycles of four.
- Each frame's stream starts with a new group, and ``strm_first`` is set on that group's header and on no other beat.

A stream that breaks the spacing rule is still decoded correctly, but the link stalls while the named slice has no room. Beats of the next frame can be sent at any time and wait in the slice.

The producer need not restart its stream after a clk_core reset. The block takes and drops beats until the next one with ``strm_first`` set, so decoding resumes with the next frame. A ``strm_first`` beat that arrives before a group has all the payload beats its header names ends that group, the missing beats are lost, and ``ERROR.GROUP`` is set.

Pixel port
----------

Each of the 24 lanes has its own ``pix_valid``, and ``pix_ready`` is common to all. A pixel moves when both are high, and a lane holds its pixel until it moves. The consumer counts columns, and ``pix_row`` gives the row inside the stripe. ``pix_ready`` may be low for any length of time and no pixel is lost. The block registers ``pix_ready`` at its north edge and holds the pixels in flight in a FIFO per lane, so the consumer needs no slack of its own. While ``pix_ready`` is high, every lane moves one pixel a cycle as long as the stream keeps up.

Views
-----

``make views`` builds the views of both levels under ``build/top/`` (the block) and ``build/slice/``, and ``make handoff`` gathers them under ``build/handoff/top/`` and ``build/handoff/slice/`` with a manifest (``build/handoff/MANIFEST``) of each file's size and sha256 and the commit it was built from. ``build/`` is never committed.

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
- Each Liberty view is written by OpenSTA's timing model from that level's final database in a session of its own corner, without derates. It has one clock-to-output arc per output, taken from the late path. In the slice's views every input setup and hold check is a table on the input's transition, with points from 10 to 400 ps, taken with a sharp edge at the clock pin. The block's views have scalar input checks taken with a sharp edge at the pin.
- The SRAMs have only a typical Liberty view, so the SS and FF timing of paths through them is an estimate.
- The slices' GDS has no layout inside the SRAMs, which stay empty cells.

``make check-slice-tables`` compares the slice views' check tables with flat timing of the slice alone at slews on and between the table points, and ``make check-liberty`` compares the slice's Liberty views with flat timing of the same build (see Known misses). The routed databases and the run records in ``runs/`` go with the views.

Known misses
------------

The block is not signed off. Each figure below is taken from the run named beside it. The first top build is the one of ``make views-top`` on the scripts of commit 6759a9b, with its whole sign-off run. The second was built with the scripts of commit 446fa7b, and the hand-off views and the Liberty check come from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
     - Run
   * - Top sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` with slack, clocks, electrical, IR and DRC open
     - First top build, whole sign-off (Top level: first build by make and whole sign-off run, Verdict)
   * - Setup, extracted, SS
     - at least 0
     - -38.3 ps (first build, on ``strm_valid``), +52.3 ps (second build)
     - Same, and Top level: closing setup after the clock tree (After the first whole sign-off run)
   * - Hold, extracted, FF
     - at least 0
     - -32.6 ps on 183 endpoints (first build), -48.3 ps on 442 endpoints from ``strm_data`` (second build, which also misses by 8.1 ps at SS and 20.1 ps at TT)
     - Same two runs, the second by ``signoff run --only slack,clocks,electrical,corners``
   * - clk_core port-register skew
     - at most 62.5 ps
     - 106 ps at SS (first build), and 76.6 ps at SS, 85.7 ps at TT and 90.0 ps at FF (second build), all at the stream port
     - Same two runs
   * - Clock slew at TT
     - at most 60 ps
     - 93.8 ps on 23 pins (first build), 97.1 ps on 26 pins (second build)
     - Same two runs
   * - Signal slew at SS
     - at most 320 ps
     - 143 pins over with the worst at 557.5 ps (first build), 140 pins over (second build)
     - Same two runs
   * - Port buffers
     - a buffer between every port and its logic
     - 31 ports without one
     - Same two runs
   * - Static IR drop of the top
     - at most 2% (3% with the slice)
     - 2.80% on ``VSS`` and 2.21% on ``VDD``, which with the slice's 0.39% makes 3.19% on ``VSS``
     - First top build, whole sign-off
   * - DRC
     - no marker
     - 800 markers in the mesh's M8 to M9 via arrays (424 V8.S.1-2, 376 V8.W.1)
     - First top build, whole sign-off
   * - Router violations after the top's ECO
     - 0
     - 177 (first build), 2,265 (second build)
     - README (Status), and Top level: closing setup after the clock tree
   * - Flat clock insertion at SS
     - 545 to 645 ps at every clk_core register and SRAM clock pin
     - 535.0 to 681.3 ps, with 1,333 of 41,380 pins outside, 1,264 of them in slices 0 and 4 (535.0 to 571.4 ps) and the rest at the stream port
     - ``make checks`` (flat timing) on the first top build
   * - Flat timing across the levels
     - slack at least 0
     - setup -30.3 ps at SS and hold -32.6 ps at FF in ``func``, setup +559.3 ps and hold -32.6 ps at FF in ``shift``, with the worst paths at the stream port
     - Same
   * - Clock trunk and leaf layers
     - trunks on M5 and M6 (slice) and on M6 and M7 (top), leaves on M2 to M4
     - 244 trunk and 10 leaf shapes off their layers in the slice, 3,404 and 103 at the top
     - Same, and Clock layers in the slice: why trunks leave M5 and M6
   * - Reserved M7 tracks in the block's LEF
     - the free tracks open to the chip's router
     - M7 obstructed over the whole footprint, as on every layer from M1 to M9
     - The block's LEF as ``make views-top`` writes it (second build)
   * - Slice Liberty views against flat timing
     - within 10 ps
     - largest differences at SS of +305.9 ps (input setup), -288.9 ps (input hold), +23.7 ps (clock-tree path), +29.9 ps (late clock-to-output) and -32.8 ps (early clock-to-output), and at FF of +195.5, -182.1, +13.2, +17.4 and -17.8 ps
     - ``make check-liberty`` on the second build
   * - Slew at the slice inputs
     - at most 320 ps
     - 1,484 of the 2,504 timed slice input pins over at SS, up to 1,131 ps, on the top's broadcast nets into the slices (``in_data``, ``cfg_wdata``, ``cfg_addr``). The slice views set no limit on their inputs, so the top's sign-off does not see it
     - Same

The largest Liberty differences come from that slew. The views' input checks assume a sharp edge at the pin, and the top delivers more than 200 ps to 2,239 of the 2,504 inputs. Inputs with an edge under 50 ps differ from flat timing by -27 to +21 ps at SS and by -17 to +12 ps at FF. The clock-tree paths are 20.3 to 23.7 ps late at SS in slices 1, 3, 5 and 7 and within 8.4 ps in the others. The early clock-to-output misses because a view has one arc per output, taken from the late path, so the top's hold checks at the slices' outputs read up to 32.8 ps optimistic at SS.

The slice's views now give their input checks as tables on the input's slew. On the ECO database of a later build the input differences fall from +99.6 and -92.2 ps to -16.2 and +11.6 ps at SS with them, and FF inputs lie within 10 ps (run record "Slice Liberty: input checks on the input's slew", Against flat timing at the top).

The slice's worst slew of 318.7 ps at FF leaves 1.3 ps to the 320 ps limit and is worth watching (Slice sign-off run, Worth watching).
