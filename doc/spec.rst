Shaanxi-DCMP specification
==========================

Shaanxi-DCMP decompresses the layout bitmap for one quadrant of the aperture array of the blanker data chip, which carries four of these blocks. A 256-bit compressed stream enters on the south edge, eight hardened slices decode one stripe each with three lanes apiece, and 24 pixel lanes leave on the north edge with one 10-bit dose per lane per cycle. Code tables and control are loaded over AHB-Lite on the fabric clock. The block is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with our own Yosys and OpenROAD Tcl flow driven by make.

This note is the plan of the block as the RTL and the flow scripts build it, for ``LANES`` = 3. Ports, registers, the stream format and the behaviour at the ports are defined in the interface note, and what the chip must provide around the block is in the integration notes. A figure taken from a run names its run record. Layout figures are from the last build unless another run is named. That build is ``make signoff`` from an empty build folder at commit 2a39cb3, with the top's fix, final and views stages run again at commit 88757b4, and both levels gave ``SIGNOFF PASS`` in their whole sign-off runs (run record "Whole sign-off from an empty build folder").

The SRAM macros ship one typical Liberty view, which every corner uses with 10% derates. Every figure below that rests on it (SRAM timing at SS and FF, SRAM power and the power and IR drop that include it) is marked as an estimate.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells each, synthesized
     - Macros each
   * - Top
     - ``dcmp``
     - once
     - 27,340 of its own
     - none
   * - Slice (hardened)
     - ``dcmp_slice``
     - 8 times
     - 25,785
     - 7
   * - Block
     -
     -
     - 8 x 25,785 + 27,340 = 233,620
     - 56

The counts are from the last build's synthesis (``synth_cells`` in the whole sign-off runs of both levels). At RTL freeze, with the stream port change, the top's own count was 26,388 (run record "RTL freeze"). After the tree, repair and hold cells the last build has 27,883 placed cells in a slice and 36,261 in the top's own logic, ties included and taps and fill left out (``placed_cells`` of the whole sign-off runs). Over all levels that is 8 x 27,883 + 36,261 = 259,325 placed cells. The size check of the same runs counts 213,107 logic cells over all levels, buffers and ties aside (``all_levels_cells`` of the top's whole sign-off run).

``LANES`` in ``dcmp_pkg`` sets the lanes per slice, and every level reads it from the package, since the slice is never instantiated with a parameter override. It sets the macro count, 8 x (1 + 2 x ``LANES``) = 56, and the throughput, 8 x ``LANES`` = 24 pixels a cycle. Three lanes were chosen once, on the trial synthesis (280,001 cells at three lanes and 353,021 at four, against a plan of 215,000), and five are excluded by the link (see Budgets, Link). A later rework of the stage-A shift took the slice from 32,159 to 25,785 cells (run record "Trial synthesis and the lane count").

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Place
     - Function
   * - ``dcmp_link_in``
     - clk_core
     - stream window
     - Port registers, the ready register behind ``strm_ready`` and the 3-bit credit count of the beat buffer
   * - ``dcmp_beat_buffer``
     - clk_core
     - spine
     - FIFO of ``LINK_DEPTH`` beats read by the distributor as its head, with a registered credit return to the south edge
   * - ``dcmp_distributor``
     - clk_core
     - spine
     - Header decode, a two-credit counter per slice, and one register of beat and lane for each half of the spine
   * - ``dcmp_gatherer``
     - clk_core
     - spine and north strip
     - A spine register per pixel lane, a pixel FIFO of ``NORTH_DEPTH`` entries per lane at the north pins, and credits back to the slices
   * - ``dcmp_cfg_regs``
     - clk_core
     - spine
     - Global registers, address decode and the registered configuration bus to the eight slices
   * - ``dcmp_frame_sync``
     - clk_core
     - west strip
     - ``frame_sync`` synchronizer, rising-edge detect and the frame count
   * - ``dcmp_ahb_slave``
     - hclk
     - west strip
     - AHB-Lite slave
   * - ``dcmp_cfg_bridge``
     - both
     - west strip
     - Four-phase request and acknowledge between hclk and clk_core, with held data

The place is the strip that the floorplan sizes for the unit's cells. The south strip is the only placement region. It is exclusive and holds the stream port's cells, whose pins keep them at the stream window, and the placer puts every other cell by its connections (run record "Fourth top build: the south strip held for the stream port", Stream port region).

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``dcmp_slice_in``
     - Input buffer of two beats. Each beat is written into the word buffer as four 64-bit words, one a cycle, and a credit returns when the last word is written
   * - Word buffer
     - One ``dcmp_rf_128x64``, split into one circular queue per lane
   * - ``dcmp_refill``
     - One word buffer read a cycle, granted to the lane whose aligner holds the fewest bits
   * - ``dcmp_code_tables``
     - ``LIMIT``, ``BASE``, escape and row count registers in flops, shared by the lanes
   * - ``dcmp_lane`` (x ``LANES``)
     - ``dcmp_bit_aligner``, ``dcmp_huff_decode``, symbol table (``dcmp_sram_256x32``), ``dcmp_symbol_expand``, ``dcmp_med_predict``, ``dcmp_row_fifo`` (``dcmp_sram_256x64``)
   * - ``dcmp_slice_ctrl``
     - Stripe sequencing, status and the configuration target
   * - ``dcmp_slice_out``
     - Pixel output registers at the slice pins, sent against the top's credits

Every macro and special cell sits behind a wrapper: ``dcmp_rf_128x64``, ``dcmp_sram_256x32``, ``dcmp_sram_256x64``, ``dcmp_clock_gate`` (ICG), ``dcmp_sync`` (two-flop synchronizer) and ``dcmp_reset_sync``. The kit has no usable simulation model of the register file, so we keep our own models of all three macros in ``models/``, with the pins of the kit's LEF.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Words x bits
     - Outline (um)
     - Per slice
     - Holds
   * - ``fakeregfile_128x64``
     - ``dcmp_rf_128x64``
     - 128 x 64, 1R1W
     - 8.36 x 33.6
     - 1
     - Word buffer: one queue of 32 words per lane (lane ``k`` owns words ``32k`` to ``32k + 31``). Words 96 to 127 are unused
   * - ``fakeram7_256x32``
     - ``dcmp_sram_256x32``
     - 256 x 32, one port
     - 8.36 x 42.0
     - ``LANES``
     - Symbol table of one lane. Every lane's copy gets the same writes, and reads are served by lane 0
   * - ``fakeram_256x64``
     - ``dcmp_sram_256x64``
     - 256 x 64, one port
     - 16.72 x 42.0
     - ``LANES``
     - Row FIFO: the row above, written by the previous lane

The row FIFO packs six 10-bit doses into each 64-bit word, and every row starts a new word. A lane writes and reads one dose a cycle, so its FIFO sees one word write and one word read in every six cycles. A waiting write always takes the port and holds a read back by one cycle at most, so neither lane stalls.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - The aligner presents 26 bits at the bit pointer (a 16-bit code and 10 raw bits) from a 128-bit register. Sixteen 17-bit compares against ``LIMIT`` give the code length, the escape compare runs beside them, and the register shifts by the length, or by the escape length plus 10, in two steps (0 to 3 bits, then a multiple of 4)
   * - B
     - The code and its length are registered, and the symbol index with its ``BASE`` addition goes to the symbol table address
   * - C
     - Symbol table read
   * - D
     - Expander: a run becomes one zero residual a cycle, and the decoder is held while it lasts. Stages D and E count pixels to find the row end
   * - E
     - Predictor: median edge detector on ``a``, ``b`` and ``c``, then the dose is the prediction plus the residual, modulo 1,024
   * - F
     - Output register, and the dose goes to the next lane's row FIFO

Code words are canonical Huffman codes of 1 to 16 bits, decoded with a limit table and a first-index table as in "Layout Decompression Chip for Maskless Lithography", Section 2.2. The 10-bit dose and the zero-run coding follow "Parallel compression/decompression-based datapath architecture for multibeam mask writers", Section 4.

Two loops must close in one cycle for a lane to take one code word and give one pixel every cycle.

- The code-length and bit-pointer loop is stage A alone. The limit table and the escape registers are static flops, so no SRAM read lies in the loop. The escape length comes from the escape register, never from the symbol, which arrives two stages later. Only the code length feeds back to the pointer.
- The reconstruct loop is stage E alone. Only ``a``, the dose just made, is fed back. ``b`` and ``c`` come from the row FIFO and are registered ahead of the stage with the residual, so the loop is two adders and two compares on ``a``.

No placement constraint is put on either loop. The slice's worst path at placement and at sign-off is the stage-A loop of lane 2 (+112.7 ps placed, run record "Physical runs", Slice placement, and +70.1 ps signed off in the slice's whole sign-off run of the last build).

Each lane's code stream for a frame holds the code words of its rows in row order with no padding between rows, because the encoder ends every run at its row's end. Stage A therefore never needs the row end, and stages D and E find it by counting pixels. Lane ``k`` decodes rows ``k``, ``k + 3``, ``k + 6`` and so on and writes each row into the row FIFO of lane ``k + 1``, the last lane into that of lane 0. The lane that decodes a stripe's last row does not write it, so that the next stripe's first row is never predicted from a stale row.

Resets and scan
~~~~~~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and released after two clk_core edges by ``dcmp_reset_sync``, whose two flops keep their asynchronous clear and stay out of the scan chains. Every other register that has a reset takes it synchronously, because no ASAP7 scan flop has an asynchronous clear. Each slice synchronizes the raw ``rst_core_n`` itself, so the slices leave reset in different cycles, and the top holds ``strm_ready`` low until every slice reports ``cfg_ready``. ``strm_ready`` is the ready register ANDed with the top's synchronized reset, which is asserted asynchronously, so it falls as soon as the reset is asserted.

``hresetn`` is released on an hclk edge and used directly as the synchronous reset of the AHB slave and the hclk side of the bridge. The clk_core reset state reaches hclk through a synchronizer and is stretched to at least three hclk periods. While it is set, the bridge ends a pending access and every new one with ERROR. After its own reset the clk_core side acts on a request only once it has seen the request low, so an access is never done twice.

Every flop apart from the reset synchronizers' is a scan flop, on chains kept apart by clock domain, with at most 2,000 flops a chain. The top has 8 chains of its own (7 on clk_core and 1 on hclk) and each slice 4, which gives the 40 chains at the block pins. In ``test_mode`` the reset synchronizers are bypassed. Every clock gate is a ``dcmp_clock_gate``, whose test enable is ``scan_en``.

Floorplan and data flow
-----------------------

::

         north edge: pix_* pins on M5, pix_ready at the centre
         +----------------------------------------------------------+
         |  north strip: pixel FIFOs and heads, pix_ready tree      |
         |    +--------+  +--------+  +--------+  +--------+        |
    west |    | slice4 |  | slice5 |  | slice6 |  | slice7 |  R0    |
    edge |    +--------+  +--------+  +--------+  +--------+        |
     M4  |    spine: beat buffer, distributor, gatherer spine       |
    clk->|    registers, cfg bus, slice clock trunk                 |
         |    +--------+  +--------+  +--------+  +--------+        |
         |    | slice0 |  | slice1 |  | slice2 |  | slice3 |  MX    |
         |    +--------+  +--------+  +--------+  +--------+        |
         |  south strip                [window]                     |
         +----------------------------------------------------------+
         south edge: strm_* pins on M5, in the window under the centre channel

The die is 490.752 x 275.400 um (aspect 1.78), fixed at RTL freeze (run record "RTL freeze", Top outline). The slices stand in two rows of four with 4.32 um channels between them. The lower row is mirrored (MX) and the upper row is not (R0), so both pin edges face the spine. From the bottom of the core the stack is the south strip (4.32 um), the lower row (115.56 um), the spine (28.62 um), the upper row (115.56 um) and the north strip (10.26 um). The west strip (11.23 um), which holds the AHB slave, the bridge and the ``frame_sync`` synchronizer, and one channel lie west of the first column, and the rows reach the core's east edge. A halo of half a channel on each side of a slice keeps the channels free of rows, so they carry only wires. The sizes are derived under Budgets.

Data flow
~~~~~~~~~

- Beats. The port registers in the stream window take a beat from the south pins against a credit, and their 258 outputs rise over the middle of the south row to the beat buffer in the spine. The distributor reads the buffer's head, decodes headers, and sends each payload beat into the register of the west half (columns 0 and 1) or the east half (columns 2 and 3) of the spine, which feeds the four slices of that half. A slice captures the beat in its input buffer at its spine edge and writes it into the word buffer.
- Pixels. Each lane's pixel leaves its slice from an output register at the spine edge and is registered once in the spine. Its FIFO's entries are written from there and read through the read select, whose output crosses the north row to the FIFO's head at the north pins, and the head drives the pixel pins. An entry's wires are equally long wherever it stands, so the placer decides where the entries go, in the spine or the north strip, and synthesis keeps the read select apart from the head's last select, so that ``pix_ready`` reaches only cells at the head.
- Credits. Each pop of the beat buffer returns a credit to the south strip through a spine register. Each beat written into a slice's word buffer returns a credit through a register on each side of the slice boundary. Each pixel that enters a FIFO head returns a credit through two registers in the gatherer and one inside the slice.

Every signal between the south strip and the spine starts and ends at a flop, so no loop through the distributor pulls the port registers away from the pins. The clock gates of the beat buffer entries are enabled by the one-hot write pointer, a spine flop, and ``port_valid`` selects the new beat last. The port registers' gate is enabled by the ready register, and ``strm_valid`` only selects the beat or the old value. ``pix_ready`` likewise enables no clock gate and reaches only the last select ahead of the head, pointer and valid flops, through a buffer tree that the placement stage builds along the north strip.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
   * - Top
     - South
     - M5
     - ``strm_*`` (259), inside the stream window at the middle of the edge
   * - Top
     - North
     - M5
     - ``pix_*`` (553), over the span of the slice rows, with ``pix_ready`` at the centre of the strip
   * - Top
     - West
     - M4
     - Clocks, resets, ``frame_sync``, AHB-Lite and test pins. ``clk_core`` is level with the middle of the spine
   * - Slice
     - Spine edge (south in its own frame)
     - M5
     - Every signal pin, with ``clk_core`` at the centre of the edge
   * - Slice
     - Across the slice
     - M6
     - ``VDD`` and ``VSS``, the M6 straps of its grid

The slice's pins are on M5, which in this kit runs across the spine edge, so the top enters them from the spine. M6 runs along the edge and carries only the supply pins. Pins are placed at least two tracks apart.

The slices route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry power only. M7 is the layer on which the beats cross the south row and the pixels the north row, over the slices. The top's global router keeps M8 in its range with no capacity and leaves M7 without a default via up, because otherwise it would take M7 away over the slices and send every crossing through the channels (run record "Top level from placement to routing", Cause and Fix).

Two more rules hold at both levels, and ``scripts/check_rules.tcl`` checks them on the final databases:

- Every third M7 track over the whole footprint stays free of signal, clock and power shapes for chip-level buses. These are the tracks at x = 0.144 um plus a multiple of 0.192 um, 2,556 across the die, each under a 4 nm obstruction the height of the die. None carries a shape in the last build (0 of 2,556 in the top's rule check, run by hand beside ``make checks``, as the README's table gives it).
- Every cell with five or more signal pins, every scan flop included, gets one site of padding on each side in every placement and legalization step.

Inside a slice the six lane SRAMs stand along the outer edge in lane order. In each lane the symbol table (MY) and the row FIFO (R0) face their pin edges across the lane's logic channel, and neighbouring lanes abut back to back. The register file is centred along the spine edge, 10.8 um inside the core, above the strip of input registers where the beats arrive.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - hclk
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.25 ns
     - 5.0 ns, asynchronous
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Setup is timed at SS and hold at SS and FF, with TT as the typical corner. hclk stays in the west strip. The crossings are the configuration bridge, the clk_core reset state into hclk and the ``frame_sync`` synchronizer, each bounded by one clk_core period, and the raw ``rst_core_n`` into each slice's own synchronizer.

Every clk_core register and SRAM clock pin aims at an insertion delay of 595 ps from the block's ``clk_core`` pin at SS, measured flat across the levels, with at most 100 ps of skew, which gives a window of 545 to 645 ps. Insertion is taken as the mean of early and late arrival, as the port budgets count it.

Slice tree
~~~~~~~~~~

The slice's tree is built from its clock pin for the registers alone, with BUFx4 to BUFx12 buffers and sink clusters of 20 within 40 um. The SRAM clock pins are taken off ``clk_core`` first, and each is hung on the register tree afterwards through a BUFx12 of its own beside the macro, on the net above the nearest leaf buffer, so that it arrives with the leaves. The branches behind clock gates are brought to the mean of the ungated registers with BUFx4 delay buffers.

The insertion behind the slice's pin at SS is 231.0 to 267.3 ps with a mean of 247.6 ps at the registers, and 246.3 to 253.2 ps at the SRAM clock pins (estimate). At TT the register mean is 180.9 ps and at FF 143.3 ps (run record "Slice layout: placed database to GDS", Clock tree, and the same in the last build's final clock report). These figures count from the arrival at the slice's clock port, where the slice's constraints put a BUFx4 driving cell (21.6 ps at SS, and its 51.6 ps slew makes the first buffer 1.7 ps slower); in the chip the top's end buffer drives the pin instead. Read flat on the clock-routing build, the slices' registers arrived 24.5 to 25.5 ps before the top's reading of pin arrival plus 247.8 ps (runs/clock_insertion.rst), so the top's scripts carry 222.9 ps, the insertion behind the pin as seen flat.

Top tree
~~~~~~~~

The top's tree is built in this order by the clock-tree stage:

- Root buffer. A BUFx16f stands 2 um inside the ``clk_core`` pin and drives both the register tree and the slice trunk.
- Clock gates at their registers. Each clock gate moves to the centre of the registers it clocks before the tree is built, when it lies more than 10 um from it. The placer had put gates beside their enable logic, once 115 um from their registers, which were then clocked 140 ps late.
- Register tree. The tree builder makes the register and hclk trees from the root's net, with the gates clustered like macros within 40 um.
- Leaf nets. A leaf buffer's registers fall into groups, each register within 40 um of another of its group. Every group but the largest gets a copy of the buffer on the same input net at the group's centre, a buffer more than 20 um from the centre of the registers that it keeps moves there, and the tree builder's dummy loads move to the centre of their group. The tree builder had left one hclk leaf buffer driving three registers 97 um west of it and five 45 um east, and the routed leaf gave them 66 to 107 ps of clock slew at TT.
- Slice trunk. The slice clock pins are taken off ``clk_core`` and get a trunk of BUFx16f buffers along the middle of the spine. One stands halfway between the pin and the middle of the columns and one at that middle, and the buffer of each pair of columns drives the four slice pins of the pair, north and south. The trunk aims at 595 ps less the slice's insertion, 595 - 222.9 = 372.1 ps.
- Delay padding. Long clock nets get repeaters, and delay buffers then bring every target up in turn: a BUFx12 chain after the root that both sides share, BUFx12 ahead of the register trees, BUFx8 on each branch until its latest unit arrives at 595 ps, and BUFx4 behind each clock gate and ahead of each slice pin. A group's first buffers count at 30 ps, and later ones at what a buffer added there in the pass before, with a floor of 15 ps, the least that a BUFx4 adds at SS. The padding runs again after legalization.

Trunk nets longer than 20 um get double spacing on M6 and M7. After routing, the ECO gives a clock gate whose registers arrive more than 30 ps after the mean a stronger gate and buffers, puts a delay buffer in front of a leaf net that arrives before 550 ps, and puts one BUFx4 for each 20 ps short, three at most, ahead of a slice pin whose registers would arrive before 560 ps flat.

Clock trunks, meaning every clock net above the last buffer level, nets into clock gates and slice clock pins included, run on M5 and M6 in the slice and on M6 and M7 at the top. Leaf nets run on M2 to M4 at both levels. The rule is still open, and the clock-layer rule is in ``signoff/pending``. The last build routes both levels from the tree and has 244 trunk and 10 leaf shapes off their layers in the slice, mostly the detailed router's short cuts, and 3,607 and 69 at the top (``make checks``, run record "Whole sign-off from an empty build folder", Our own checks). The clock-routing stages, run whole by hand from that build's trees, leave none off at either level, but the top's stage stops on one M6 short and neither build routes from them yet (run records "Clock layers in the slice: trunks on M5 and M6" and "Clock layers at the top: trunks on M6 and M7").

.. list-table::
   :header-rows: 1

   * - Clock pins at SS
     - Insertion
     - Run
   * - Top registers after the tree
     - 561.3 to 625.3 ps, mean 579.9 ps
     - Clock-tree stage of the last build (commit 2a39cb3)
   * - Slice clock pins after the tree
     - 326.5 to 326.9 ps against 347.2 ps (574.3 to 574.7 ps flat)
     - Same run
   * - Slice clock pins after the tree, with leaf-net groups and 222.9 ps
     - 359.6 to 360.0 ps against 372.1 ps, top registers 560.6 to 614.8 ps, mean 588.2 ps
     - Clock-tree stage with the scripts of commit 35fca1f (no whole build yet)
   * - Every register and SRAM clock pin, flat, final databases
     - 547.2 to 622.7 ps at the registers and 562.6 to 598.6 ps at the SRAMs, all 42,166 pins inside the window
     - Clock insertion check of ``make checks`` on the last build ("Whole sign-off from an empty build folder", Our own checks)

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``, with no power gating.

Slice grid
~~~~~~~~~~

- M1 and M2 rails of 0.018 um on the 0.54 um row pitch.
- M5 straps of 0.12 um and M6 straps of 0.288 um, a ``VDD`` and ``VSS`` pair every 4.32 um. The M5 straps cross the SRAMs' M4 supply bars and take vias to them.
- The M6 straps are the slice's supply pins, on which the top's via stacks land.

The slice's static drop is 0.39% on ``VSS`` and 0.30% on ``VDD`` against its 1% share, both at the word buffer, with 31.4 mW of workload power at TT, 26.5 mW of it in the SRAMs (all estimates, the slice's whole sign-off run of the last build, the same as in run record "Slice sign-off run", Figures).

Top grid
~~~~~~~~

- Rows grid. The top's own rows get the slice's rails and M5 and M6 straps. The slices' obstructions keep them off the slices.
- Mesh. ``VDD`` and ``VSS`` straps of 2.0 um at 1.2 um spacing, on M8 every 20.0 um and on M9 every 19.944 um. The M9 pitch is a sixth of the slice columns' pitch (119.664 / 6), and a ``VDD`` and a ``VSS`` strap straddle the centre line of every slice column. The top's analysis draws a slice's current at its centre, on the supply pin nearest it, and the M6 pins carry it sideways at 1.3 ohm/um, so the stacks must land next to that point. The M9 straps are the block's supply pins, and the M8 to M9 vias use a cut pitch of 0.114 um.
- Via stacks from M6 to M9. Wherever an M9 strap crosses an M6 strap or a slice supply pin of its own net, single-cut stacks stand on every third M7 track (x = 0.016 um plus a multiple of 0.192 um), the first track of each pair that is not reserved. Each lands on a minimum-width M7 piece 72 nm long. M7 allows widths of 0.032 um and then 0.16 um, and a 0.16 um wire always covers a reserved track, so M7 carries no power straps. The stacks of one crossing share an M8 bar at least 0.2 um long, and inside a same-net M8 strap they end on the strap without a V8 cut of their own, which would overlap the mesh's V8 arrays. A crossing whose bar would come within 0.2 um of another M8 strap is skipped. A 2.0 um strap less 27 nm at each side spans 1.946 um, which holds ten or eleven stacks at 0.192 um.
- Bumps. The chip's flip-chip bumps feed the mesh. Each net's bumps stand in rows 40 um apart, the ``VSS`` rows 20 um above the ``VDD`` rows, and on every other M9 strap of their net, 2 x 19.944 = 39.888 um apart, with the columns centred on the die. Each bump has a 16 um pad and is fed over its whole footprint, at eight points 2 um apart along the strap under it. The points are written to ``build/top/reports/bumps.toml`` for the sign-off configuration.

The static drop is split as 1% in the slice and 2% at the top, because a cell in a slice sees both in series. The top's whole sign-off run of the last build reads 1.21% on ``VDD`` (8.47 mV, at slice 1) and 1.35% on ``VSS`` (9.43 mV, at slice 2), both estimates, fed at the 672 and 576 points of ``bumps.toml``. With the slice's share the worst rail stays within 1.35 + 0.39 = 1.74%. The same run's DRC deck, on 280 of the die's 1,400 windows, left no marker apart from 114,410 in 20 rules that stock blocks break too, which it does not judge. The first top build, with an earlier mesh, read 2.21% and 2.80% and had 800 DRC markers in its M8 to M9 via arrays (run record "Top level: first build by make and whole sign-off run", Verdict), and the present mesh and stacks were drawn against both misses.

Budgets
-------

The main sizes and margins are derived here for three lanes.

Link
~~~~

A lane that moves one pixel a cycle at ``b`` bits a pixel (headers included) uses ``b`` link bits a cycle, so the link is busy for a fraction

    8 x ``LANES`` x ``b`` / 256

of the cycles. At three lanes this is 0.70 at 7.5 bits a pixel and 0.75 at 8 bits, which leaves 1/0.75 - 1 = 33% of the link for stalls even at 8 bits. The workload runs at 7.7 bits a pixel (bench check of the whole sign-off runs of the last build, ``stream_bits_per_kpixel`` 7,700). A header beat has 42 entries of 6 bits and serves 42 payload beats, so headers take 1/43 = 2.3% of the link beats.

The link must carry 8 x ``LANES`` x 7.5 bits a cycle at the workload's lowest rate, so ``LANES`` is at most 256 / 60 = 4.3. Five lanes would need 300 bits against 256 and reach only 853 pixels per lane per kcycle, so ``LANES`` is 3 or 4 while the link is 256 bits wide.

Code supply
~~~~~~~~~~~

At 8 bits a pixel a lane uses one beat every 32 cycles, and a slice of three lanes one beat every 256 / 24 = 10.7 cycles. A beat takes 4 cycles of the register file's write port, so the write port is busy 37.5% of the time. The lanes read 24 bits a cycle, one 64-bit word every 2.7 cycles, so the read port is also busy 37.5% of the time.

Credit loops
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Loop
     - Item taken in cycle ``t``, its credit usable again
     - Cycles
     - Credits
     - Rate
   * - Stream port to beat buffer
     - Beat in the port registers in ``t + 1``, taken from the buffer's head in ``t + 2``, credit return high in ``t + 3``, ready register high from it in ``t + 4``
     - 4
     - ``LINK_DEPTH`` = 4
     - One beat a cycle
   * - Distributor to slice
     - Beat at the slice pins in ``t + 1``, four words written in ``t + 2`` to ``t + 5``, slice credit register high in ``t + 6``, spine credit register in ``t + 7``, counter usable in ``t + 8``
     - 8
     - 2 per slice
     - One beat in 4 cycles per slice
   * - Slice to pixel FIFO
     - Pixel at the slice pins in ``t + 1``, in the spine register and loaded into the head in ``t + 2``, credit register in ``t + 3``, spine credit register in ``t + 4``, slice credit input register in ``t + 5``, ready from it in ``t + 6``
     - 6
     - ``NORTH_DEPTH`` = 8 per lane
     - One pixel a cycle per lane, two entries spare

A loop of ``L`` cycles with ``C`` credits moves at most ``C`` / ``L`` items a cycle.

Stream port and beat buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat accepted in cycle ``t`` is in the port registers in ``t + 1`` and written into the buffer at the end of that cycle. It is the head in ``t + 2`` at the earliest, and the distributor can take it then. The credit return register is high in ``t + 3``, the counter takes the credit back at the end of ``t + 3``, and the ready register is high from that credit in ``t + 4``. The loop is therefore

    ``LINK_LOOP`` = 4 cycles (port register, buffer entry, credit return, ready register)

and the port moves one beat a cycle only with at least ``LINK_LOOP`` credits. ``dcmp_pkg`` sets ``LINK_DEPTH`` = ``LINK_LOOP`` = 4. With three entries the port would take three beats in every four cycles. The credits also bound the buffer, since no more than ``LINK_DEPTH`` beats can be between the port and the distributor, so it never overflows. A beat takes two cycles from the port to the distributor.

The link costs 264 flops in the stream window (257 port registers, the valid and ready registers, a 3-bit credit count, ``slices_ready`` and the local reset) and 1,042 in the spine (``LINK_DEPTH`` x 257 = 1,028 in the buffer, the two one-hot pointers, the held flags and the credit return). With it the top's own synthesis has 8,309 flops (run record "RTL freeze", Change after the freeze).

Slice input buffer
~~~~~~~~~~~~~~~~~~

A beat sent in cycle ``t`` is in the slice's input buffer at ``t + 2``, and its last word enters the write register by ``t + 5``. The slice's credit register is high in ``t + 6``, the distributor's in ``t + 7``, and the credit can be used again at ``t + 8``. Two credits in 8 cycles give one beat in every four cycles, which is exactly the spacing rule's peak of one beat for a slice in any four payload beats. Any register added to the spine or the credit return makes the loop 9 cycles, and 2 / 9 < 1 / 4, so each keeps exactly one. On average the loop feeds 2 x 256 / (8 x 3) = 21.3 bits a pixel on every lane, well above the 8 that the stream carries. A beat that breaks the spacing rule stalls the link for a few cycles and loses nothing.

Word buffer
~~~~~~~~~~~

Each lane owns ``QUEUE_WORDS`` = 32 words, which is 2,048 bits or 8 beats. The word address is the lane number above the word index, so a queue must be a power of two long, and at three lanes 96 of the register file's 128 words are used. Room is reserved a whole beat at a time when the beat is started, so a beat is written only when its four words fit. At 8 bits a pixel a queue holds 256 cycles of supply against one beat every 32 cycles. It absorbs the spread in the link's beat order and holds the next frame's first beats while a lane finishes its stripe. The aligner holds up to 192 bits beside it (its 128-bit register and one 64-bit holding word).

Row FIFO
~~~~~~~~

A row of 1,024 doses takes 171 words (1,024 / 6 rounded up), so the 256 words hold 1.5 rows, and ``full`` rises at 253 words to cover the two pushes in flight. The writer can never lead its reader by more than a row, because of the ring. The writer's next row ``y + 3`` at column ``x`` needs row ``y + 2`` at ``x``, which needs the reader's row ``y + 1`` at ``x``, and the reader makes that only after it has taken row ``y`` up to column ``x``. The FIFO then holds at most one row plus the packing and the pushes in flight, and the 82 words left are margin.

Pixel FIFO
~~~~~~~~~~

With ``pix_ready`` held high a lane moves one pixel a cycle, and each pixel holds a credit for one trip round its loop. The depth must cover that loop:

    ``NORTH_DEPTH`` >= L\ :sub:`data` + L\ :sub:`credit`

where L\ :sub:`data` counts the cycles from the slice's output register to the FIFO head and L\ :sub:`credit` those from the head load to the slice's ready. The loop is 6 cycles (see Credit loops), and ``NORTH_DEPTH`` is two entries more, at 8. The FIFOs cost 24 x ``NORTH_DEPTH`` x 22 = 4,224 flops (a 10-bit dose and a 12-bit row tag), and every cycle added to the loop costs another 528, so the loop is kept short. The strip was sized to hold them, and the placer may put them in the spine instead (Floorplan and data flow).

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides of the boundary. We give 0.60 ns of external delay to every slice input and output, which leaves 1.25 - 0.60 = 0.65 ns inside the slice for the pin-to-flop or flop-to-pin path, before the 35 ps setup uncertainty. The outside share covers the top's register, the spine wire and its buffers. The split is ours, so flat timing across the levels is the real check. The slice keeps 6 ps of hold margin of its own, because flat timing reads hold 4 to 6 ps worse than the slice alone. The SRAM inputs need 50 ps of hold at every corner (estimate).

Slice outline
~~~~~~~~~~~~~

The floorplan sizes the core for 52% utilization of the synthesized cells and the macros' LEF area:

- The macros take 280.9 + 3 x (351.1 + 702.2) = 3,441.0 um\ :sup:`2` and the synthesized cells 3,345.7 um\ :sup:`2` (run record "RTL freeze", Slice outline at 52% utilization).
- (3,345.7 + 3,441.0) / 0.52 = 13,051 um\ :sup:`2`, whose square root of 114.24 um rounds up to the 0.432 um grid as 114.48 um. The height rounds up to two rows, also 114.48 um.
- The die adds 0.432 um at each side and 0.54 um at top and bottom, 115.344 x 115.560 um (13,329 um\ :sup:`2`). Routed, the core is at 57.2%.

The lane SRAM row is 3 x (8.36 + 16.72) = 75.24 um long, so the three lane channels get (114.48 - 75.24) / 3 = 13.08 um, or 13.068 um on the site grid. A channel must hold about five hold buffers for each input of its two SRAMs beside the 1.08 um halos, which sets a least channel of 6.48 um, below which the core would widen.

Top outline and strips
~~~~~~~~~~~~~~~~~~~~~~

Four slices with three 4.32 um channels make a row 4 x 115.344 + 3 x 4.32 = 474.336 um long. The strips are sized for their cells at 50% utilization across that length, in multiples of two rows (0.54 um), with 4.32 um at least:

- Spine. It must also carry both halves of the beat bus along its length, 2 x (256 + 3) = 518 bits, on half of the M4 and M6 tracks. That is 0.5 x (1/0.048 + 1/0.064) = 18.23 tracks per um of height, so 518 / 18.23 = 28.42 um, which rounds up to 28.62 um. Its cells alone need only a small part of that height.
- South strip. Its cells need far less than the least, so it is 4.32 um.
- West strip. At least 10.8 um. The script rounds 10.8 / 0.432 up to 26 grid steps because the quotient lands just above 25 in floating point, so it is 11.232 um as built.
- North strip. It takes what the frozen outline leaves, 274.32 - 4.32 - 2 x 115.56 - 28.62 = 10.26 um, and the floorplan stops if its cells would fill it beyond 55%.

The core is then 11.232 + 4.32 + 474.336 = 489.888 um wide and 274.32 um high, and the die 490.752 x 275.400 um (135,153 um\ :sup:`2`). Outside the slices this leaves 135,153 - 8 x 13,329.2 = 28,520 um\ :sup:`2`, in which the top's own synthesized cells take 4,037.7 um\ :sup:`2` (run record "RTL freeze"). The rest is routing room for the spine buses. Once M7 was usable over the slices, the channels of the top's routing trial stood at a third of their capacity on M3 and M5 (run record "Top level from placement to routing", Fix), so 4.32 um is enough.

M7 over the slice rows
~~~~~~~~~~~~~~~~~~~~~~

M7 has 1 / 0.064 = 15.6 tracks per um, of which every third is reserved. Under each 2.0 um M9 strap the stack tracks, about ten per strap, are taken by landings as well. With two straps in every 19.944 um this leaves

    15.6 x 2/3 - 2 x 10.4 / 19.944 = 9.4 tracks per um

for signals over the slices.

- Pixel gather. The north row carries 24 x (10 + 12 + 1) = 552 bits north and 24 credits south, 576 wires against 474.336 x 9.4 = 4,460 tracks, or 13%.
- Stream crossing. The beat buffer takes 258 wires north (``port_valid``, 256 data bits and ``port_first``) and returns one credit, and the eight slice ready flags come back to the window. The stream's 259 pins need 259 x 1.5 x 0.064 = 24.9 um of M7 with every third track reserved. The global router, however, counts only 27% of M7's tracks over the slice row (its derated resources), and a 58 um window sized at two tracks in three left 23,000 overflow over the lower slices (run record "Third top build: stream port at the pins"). The window is therefore made twice the router's need, 2 x 259 x 0.064 / 0.27 = 122.8 um, which rounds up on the 0.432 um grid to 123.12 um (191.376 to 314.496 um in the last build's floorplan report). Over 123.12 um, 9.4 tracks per um give 1,157 tracks for about 270 wires, 23%.

Both crossings leave room for the clock trunk, the register tree and the power landings on the same layer.

Power
~~~~~

For the IR analysis the SRAMs are taken at 1.5 mW (256x64), 1.0 mW (256x32) and 0.9 mW (128x64), all estimates. A slice's SRAMs then draw 3 x 1.5 + 3 x 1.0 + 0.9 = 8.4 mW and the block's 8 x 8.4 = 67.2 mW. The six lane SRAMs put 7.5 mW into a row of 75.24 by 42 um, the densest load in the block. The top's drop is checked with each slice at the power of its own sign-off run, 31.4 mW (estimate). In the top's whole sign-off run of the last build the block draws 257.1 mW at TT in the workload (estimate), 251.2 mW of it in the eight slices and 5.9 mW in the top's own cells.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - clk_core
     - 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, with 5% OCV. Hold also at FF
   * - clk_core uncertainty
     - 35 ps setup, 8 ps hold
   * - hclk
     - 200 MHz (5.0 ns), asynchronous to clk_core, 150 ps uncertainty
   * - Modes
     - ``func``, and ``shift`` at 100 MHz
   * - Port budgets
     - As in the integration notes (Port budgets)
   * - clk_core tree
     - 595 ps insertion delay, 100 ps skew, flat through the hierarchy
   * - Slew
     - 320 ps on every pin, the slices' inputs included
   * - Vt mix
     - SLVT at most 32% of cells. LVT and RVT free
   * - Static IR drop
     - 3% per rail: 1% in the slice and 2% at the top
   * - Cells
     - Ceilings at twice each level's planned estimate (50,000 a slice, 30,000 for the top's own)
   * - Outline
     - Slice die 13,300 to 13,340 um\ :sup:`2`, top die at most 135,200 um\ :sup:`2`
   * - Throughput
     - ``lane_pixels_per_kcycle`` at least 1,000 in the workload's steady window
   * - Stream rate
     - ``stream_bits_per_kpixel`` between 7,500 and 8,000, headers included
   * - Rule check
     - No clock trunk segment below its layers, no padding overlap, no wire on a reserved M7 track
