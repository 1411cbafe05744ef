Shaanxi-DCMP specification
==========================

Shaanxi-DCMP decompresses the layout bitmap for one quadrant of the aperture array of the blanker data chip, which carries four of these blocks. A 256-bit compressed stream enters on the south edge, eight hardened slices decode one stripe each, and 24 pixel lanes leave on the north edge with one 10-bit dose per lane per cycle. Code tables and control are loaded over AHB-Lite on the fabric clock. The block is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with our own Yosys and OpenROAD Tcl flow driven by make.

What is seen at the ports and registers is defined in the interface note, and this document does not repeat it. The sizes below are for ``LANES`` = 3. Cell counts are from the first synthesis (``runs/trial_synthesis.rst``), and the other sizes are plan estimates unless a run record says otherwise.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells each (first synthesis)
     - Macros each
   * - Top
     - ``dcmp``
     - once
     - 22,729 of its own
     - none
   * - Slice (hardened)
     - ``dcmp_slice``
     - 8 times
     - 32,159
     - 7
   * - Block
     -
     -
     - 8 x 32,159 + 22,729 = 280,001
     - 56

``LANES`` in ``dcmp_pkg`` sets the lanes per slice (3). The slice is never instantiated with a parameter override, so every level reads the size from the package. The lane count sets the macro count, 8 x (1 + 2 x ``LANES``) = 56, and the throughput, 8 x ``LANES`` = 24 pixels a cycle. The rule that limits it and the choice of three are derived under Budgets.

The plan estimated 25,000 cells a slice and 15,000 for the top. The planned size was corrected after the first synthesis, for the reasons given under Lane count.

Units and data flow
-------------------

A beat is registered at the south pins and crosses the slice row to the beat buffer in the spine. There its header is decoded, and each payload beat is sent along the spine to one lane of one slice. Inside the slice the beat is written into that lane's queue in the word buffer. Each lane pulls 64-bit words from its queue, decodes one code word a cycle, expands runs, predicts and reconstructs the dose, and passes its row to the next lane's row FIFO. Pixels leave each slice on its spine edge, cross the north row to the pixel FIFOs at the north pins and leave on the pixel port.

Top units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``dcmp_link_in``
     - clk_core
     - Stream port registers at the south pins, ``strm_ready`` from a flop, and the credit counter of the beat buffer
   * - ``dcmp_beat_buffer``
     - clk_core
     - Beat FIFO of ``LINK_DEPTH`` entries in the spine, read by the distributor, with a registered credit return to the south edge
   * - ``dcmp_distributor``
     - clk_core
     - Header decode, one credit counter per slice, 256-bit spine bus with one register per half of the spine
   * - ``dcmp_gatherer``
     - clk_core
     - Pixel pipeline across the spine and the north row, a pixel FIFO per lane at the north pins, credits back to the slices
   * - ``dcmp_ahb_slave``
     - hclk
     - AHB-Lite slave
   * - ``dcmp_cfg_bridge``
     - both
     - Four-phase request and acknowledge between hclk and clk_core, with held data
   * - ``dcmp_cfg_regs``
     - clk_core
     - Global registers, address decode and the pipelined configuration bus to the eight slices
   * - ``dcmp_frame_sync``
     - clk_core
     - ``frame_sync`` synchronizer and rising-edge detect

Slice units:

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
     - ``LIMIT``, ``BASE`` and escape registers in flops, shared by the lanes
   * - ``dcmp_lane`` (x ``LANES``)
     - ``dcmp_bit_aligner``, ``dcmp_huff_decode``, symbol table (``dcmp_sram_256x32``), ``dcmp_symbol_expand``, ``dcmp_med_predict``, ``dcmp_row_fifo`` (``dcmp_sram_256x64``)
   * - ``dcmp_slice_ctrl``
     - Stripe and row sequencing, the lane rotation, status and the configuration target
   * - ``dcmp_slice_out``
     - Pixel output registers at the slice pins, sent against the top's credits

Every macro and special cell sits behind a wrapper: ``dcmp_rf_128x64``, ``dcmp_sram_256x32``, ``dcmp_sram_256x64``, ``dcmp_clock_gate`` (ICG), ``dcmp_sync`` (two-flop synchronizer) and ``dcmp_reset_sync``. The kit has no usable simulation model of the register file, so we keep our own models of all three macros in ``models/``, with the pins of the kit's LEF.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - The aligner presents 26 bits at the bit pointer (a 16-bit code and 10 raw bits). Sixteen compares against ``LIMIT`` give the code length and the code index, the escape compare runs beside them, and the pointer advances by the length, or by the length plus 10 for an escape
   * - B
     - The symbol index is registered as the symbol table address
   * - C
     - Symbol table read
   * - D
     - Expander: a run becomes one zero residual a cycle, and the decoder is held while it lasts. Stages D and E count pixels to find the row end
   * - E
     - Predictor: median edge detector on ``a``, ``b`` and ``c``, then the dose is the prediction plus the residual, modulo 1,024
   * - F
     - Output register, and the dose is packed for the next lane's row FIFO

Two loops must close in one cycle for a lane to take one code word and give one pixel every cycle.

- The code-length and bit-pointer loop is stage A alone. The limit table and the escape registers are static flops, so no SRAM read lies in the loop. The escape length is taken from the window and the escape register, never from the symbol, which arrives two stages later. Only the code length feeds back to the pointer, and the symbol index with its ``BASE`` addition goes forward, out of the loop.
- The reconstruct loop is stage E alone. Only ``a``, the dose just made, is fed back. ``b`` and ``c`` come from the row FIFO and are registered ahead of the stage, as is the residual.

Both loops are placed as tight clusters beside their macros, with LVT or SLVT cells where the paths need them. Every unit boundary is registered, and logic between flops is kept to about 12 to 14 gate levels.

Stream and code
---------------

Each lane has its own code stream for a frame: the code words of its rows in row order, with no padding between rows. Stage A never needs to know where a row ends, because the encoder ends every run at its row's end and stages D and E count pixels. A lane's stream is padded with zeros to a whole beat only at the end of a frame.

The link carries header beats and payload beats. A header names the slice and lane of each of up to 42 following payload beats, 6 bits an entry. The producer orders payload beats by the cycle in which their first bit will be needed, and names a slice at most once in any four consecutive payload beats. A beat that breaks this rule stalls the link until its slice has a credit, and nothing is lost.

Each frame's stream starts with a new group, and the source sets ``strm_first`` on that group's header. The flag is registered with the beat at the south pins and kept with it in the beat buffer, and the distributor always takes a beat that carries it as a header. The distributor therefore finds its place in the stream again at every frame. A beat with ``strm_first`` that arrives while the header still names payload beats ends that group, and ``ERROR.GROUP`` is set.

Code words are canonical Huffman codes of 1 to 16 bits, decoded with a limit table and a first-index table as in "Layout Decompression Chip for Maskless Lithography", Section 2.2. The symbol table holds frequent residuals, zero runs, the all-zero row and the raw escape. The 10-bit dose and the zero-run coding follow "Parallel compression/decompression-based datapath architecture for multibeam mask writers", Section 4. The bits of the header, payload, code and symbols are given in the interface note (Stream port, Code).

Memories
--------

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
     - Symbol table of one lane. Every lane's copy gets the same writes
   * - ``fakeram_256x64``
     - ``dcmp_sram_256x64``
     - 256 x 64, one port
     - 16.72 x 42.0
     - ``LANES``
     - Row FIFO: the row above, written by the previous lane

The row FIFO packs six 10-bit doses into each 64-bit word. A lane writes and reads one dose a cycle, so its FIFO sees one word write and one word read in every six cycles. The single port is busy two cycles in six, and a write and a read that meet are served one after the other without stalling either lane. Lane ``k`` reads the FIFO written by lane ``k - 1``, and lane 0 reads the one written by the last lane. The FIFO holds 1,536 doses, which is 1.5 rows (see Budgets).

The macros ship one typical Liberty view, which is used at every corner, so every SRAM timing figure at SS and FF is an estimate.

Frames and stripes
------------------

A frame is one stripe in every slice, started by a rising edge of ``frame_sync`` while ``CTRL.ENABLE`` is set. A stripe has ``ROWS.COUNT + 1`` rows of 1,024 pixels and is coded independently. Lane ``k`` decodes rows ``k``, ``k + 3``, ``k + 6`` and so on, and the lanes start in turn because each row needs the one above it. The first row of a stripe reads zeros above.

The lane that decodes a stripe's last row does not write it to the next FIFO. Without this rule the next stripe's first row would be predicted from a stale row, and the ring would fill after a few stripes. A start that comes while a slice is busy waits in that slice. The register view of this is in the interface note (Frames and stripes, Requests that meet).

Resets
------

Each clock domain can be reset alone. ``rst_core_n`` is asserted asynchronously and released synchronously through ``dcmp_reset_sync``. ``hresetn`` is released by the system on an hclk edge, which is the AHB convention, so the AHB slave and the hclk side of the bridge use it directly as their synchronous reset and serve an access in the first cycle after it rises. Every register has a synchronous reset because no ASAP7 scan flop has an asynchronous one. Each slice has its own reset synchronizer on the raw ``rst_core_n``, so the slices leave reset in different cycles. The top holds ``strm_ready`` low until every slice reports ``cfg_ready``. The core reset empties the port registers, the beat buffer and its credit return, and sets the stream port's credit count back to ``LINK_DEPTH``. After the core reset the distributor takes and drops every beat until one with ``strm_first`` set, so the source need not restart its stream with the reset and decoding resumes at the next frame. Dropped beats set no error.

A port whose logic is in reset takes nothing. The clk_core reset state reaches hclk through a synchronizer and is stretched to at least three hclk periods. While it is set, the bridge ends a pending access and every new clk_core access with ERROR and drops the request. After its own reset, the clk_core side of the bridge acts on a request only after it has seen the request low, so that an access is never done twice. An hclk reset alone clears the slave and its side of the bridge while decoding goes on. The behaviour at the ports is in the interface note (Resets).

Clocks and modes
----------------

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

Setup is timed at SS and hold at SS and FF, with TT as the typical corner. hclk stays in the west region. The only crossings are the configuration bridge, the clk_core reset state into hclk and the ``frame_sync`` synchronizer, each bounded by one clk_core period.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH), on chains kept apart by clock domain, with at most 2,000 flops a chain. The top has 8 chains of its own and each slice 4, which gives the 40 chains at the block pins. In ``test_mode`` the reset synchronizers are bypassed from their pins, so that the resets are controllable during shift.

Every register bank of 16 bits or more that has an enable is clocked through ``dcmp_clock_gate``, whose test enable is ``scan_en``.

Floorplan
---------

::

    north edge: pix_* pins, pixel FIFOs and output register strip
     +--------+--------+--------+--------+
     | slice4 | slice5 | slice6 | slice7 |   R0, spine edge at the bottom
     +--------+--------+--------+--------+
    W  spine: distributor, gatherer stage, cfg bus, clk_core trunk
     +--------+--------+--------+--------+
     | slice0 | slice1 | slice2 | slice3 |   MX, spine edge at the top
     +--------+--------+--------+--------+
    south edge: strm_* pins, input register strip

- The top is about 2:1, with the slices in two rows of four around the spine. The channels between slices are plain and at most 12 um wide.
- Pin edges: the stream on the south edge, the pixel port on the north edge, and AHB-Lite, clocks, resets, ``frame_sync`` and the test pins on the west edge. The west region holds the hclk logic.
- Every slice pin lies on the slice's spine edge, with the clock pin at its centre. The north row is placed R0 and the south row MX, so both face the spine.
- The slice's signal and clock pins are on M5. The spine edge runs east to west, and in this kit M5 is the vertical layer below the slice's top routing layer, so a pin on it is entered across the edge from the top's spine. M6 runs parallel to the edge and carries the slice's supply pins.
- The stream crosses the south row and the pixel port the north row on M7, over the slices.
- Inside a slice the six lane SRAMs sit on the outer edge in lane order. Each lane's SRAM pair turns its pin edge to one logic channel, and the channels are wide enough for taps within 30 um and about five hold buffers on each SRAM input. The register file sits near the centre of the spine edge, where the beats arrive.
- Layers: the slices route M1 to M6, the top M1 to M7, and M8 and M9 carry power only.

Clocking
--------

clk_core enters on the west edge and runs along the spine as a trunk on M6 and M7, with one tap to each slice clock pin and branches to the north and south register strips. Inside a slice the trunk runs on M5 and M6. Leaf nets run on M2 to M4 at both levels.

Every clk_core register and SRAM clock pin sees an insertion delay of 545 to 645 ps, measured flat across the levels at SS (595 ps with 100 ps of skew). The slice tree is built and measured first, and the top's trunk is then delayed to the remainder, so that the top's own leaves and each slice's leaves arrive together.

Power
-----

- Slice grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6. M5 straps cross the SRAMs' M4 supply pins.
- Top grid: an M8 and M9 mesh fed from the chip's flip-chip bumps, on a grid of 40 um or less over the SRAM rows. Each bump is fed over its pad footprint and not at one point.
- The mesh reaches the M6 of the top and of each slice through via stacks whose M7 landing lies only on a free track. M7 allows widths of 0.032 um and then 0.16 um, and a 0.16 um wire always covers a neighbouring reserved track, so M7 carries no power straps, only minimum-width landings.
- Static IR drop is split as 1% in the slice and 2% at the top, because the drops add. For the analysis the SRAMs are taken at 1.5 mW (256x64), 1.0 mW (256x32) and 0.9 mW (128x64). The top's drop is checked with a placed slice's power.

Manufacturability rules
-----------------------

- Clock trunks, meaning every clock net above the last buffer level, run on M5 and M6 in the slice and on M6 and M7 at the top. Leaf nets run on M2 to M4.
- Every cell with five or more signal pins, every scan flop included, gets one site of padding on each side in every placement and legalization step.
- Every third M7 track over the whole footprint stays free of signal, clock and power shapes, for chip-level buses.

A short script of ours checks all three on the final databases of both levels.

Budgets
-------

The figures here are for three lanes. Cell counts come from the first synthesis, and the other figures are plan estimates until a run record replaces them.

Link
~~~~

A lane that moves one pixel a cycle at ``b`` bits a pixel (headers included) uses ``b`` link bits a cycle, so the link is busy for a fraction

    8 x ``LANES`` x ``b`` / 256

of the cycles. At three lanes this is 0.70 at 7.5 bits a pixel and 0.75 at 8 bits, so the link has ample margin. Even at 8 bits a pixel, 1/0.75 - 1 = 33% of the link is left for stalls. The workload runs between 7.5 and 8 bits a pixel, which stresses the code supply.

A header beat has 42 entries of 6 bits (252 of its 256 bits) and serves 42 payload beats, so headers take 1/43 = 2.3% of the link beats. At 8 bits a pixel on the link, the payload itself is 8 x 42/43 = 7.8 bits a pixel.

Lane count
~~~~~~~~~~

The link must carry 8 x ``LANES`` x 7.5 bits a cycle at the workload's lowest rate, so ``LANES`` is at most 256 / 60 = 4.3. Five lanes would need 40 x 7.5 = 300 bits against 256, and each lane would reach only 853 pixels per kcycle. Five lanes are therefore excluded by the link, and ``LANES`` is 3 or 4 while the link is 256 bits wide.

The lane count was chosen once, from the first synthesis, as the one that comes nearest the planned 215,000 cells, and nothing was added to reach a size. Both counts were synthesized from the same RTL (``runs/trial_synthesis.rst``). Three lanes came out at 280,001 cells and four at 353,021, which is 30% and 64% above the plan, so ``LANES`` is 3. The plan was low for two reasons:

- A lane is about 8,100 cells against about 6,000 in the plan. Most of it is the stage-A window (a 128-bit bit register with a 16-way one-hot shift, the word insertion at the valid-bit count and 16 parallel 17-bit compares).
- The gatherer, with the pixel FIFOs at the north pins (see below), is most of the top's own cells.

The planned size is therefore corrected to about 280,000 synthesized cells (8 x 32,159 + 22,729) with 56 SRAM macros. Placement adds buffers, and the placed count of every level is reported against this size.

Code supply
~~~~~~~~~~~

At 8 bits a pixel a lane uses one 256-bit beat every 32 cycles, and a slice of three lanes one beat every 256 / (3 x 8) = 10.7 cycles. The slice can write one beat in 4 cycles (four words on the register file's write port), so the write port is busy 37.5% of the time. The lanes read 3 x 8 = 24 bits a cycle, one word every 2.7 cycles, so the read port is also busy 37.5% of the time.

Input buffer and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice has two credits. With a credit loop of ``L`` cycles from the distributor sending a beat to the credit being counted again, the slice can take 2 / ``L`` beats a cycle, which feeds 2 x 256 / (``L`` x ``LANES``) = 512 / (3 ``L``) bits a pixel on every lane.

A beat sent in cycle ``t`` is in the slice's input buffer at ``t + 2`` and written into the word buffer by ``t + 5``, and its credit is back at the counter at ``t + 8``. A loop of 8 cycles feeds 21.3 bits a pixel, well above the average of 8, and two credits in 8 cycles hold the spacing rule's peak of one beat in four cycles. Every register added to the spine or the credit return lengthens the loop, and at 10 cycles two credits would no longer cover that peak, so each keeps exactly one. A slice whose stripe needs more than the loop feeds stalls the link for a few cycles and loses nothing.

Stream port and beat buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream port registers stand at the south pins and the distributor in the spine, a slice row away. Every signal between the two starts and ends at a flop, so that the distributor's ``beat_take`` does not reach the south edge and the placer has no reason to pull the port registers north. The port registers send each beat to a FIFO of ``LINK_DEPTH`` entries in the spine, which the distributor reads as its head. The south edge accepts a beat only against a credit of that FIFO, and each pop returns the credit through a register in the spine.

A beat accepted in cycle ``t`` is in the port registers in ``t + 1`` and written into the FIFO at the end of that cycle. It is the head in ``t + 2`` at the earliest, and the distributor can take it in that cycle. The credit return register is then high in ``t + 3``, the counter takes the credit back at the end of ``t + 3``, and the ready register is high from that credit in ``t + 4``. The loop is therefore

    ``LINK_LOOP`` = 4 cycles (port register, FIFO entry, credit return, ready register)

and the port moves one beat a cycle only with at least ``LINK_LOOP`` credits. The RTL counts the loop in ``dcmp_pkg`` and sets ``LINK_DEPTH`` = ``LINK_LOOP`` = 4. With three entries the port would take three beats in every four cycles. The credits also bound the FIFO, because no more than ``LINK_DEPTH`` beats can be between the port and the distributor, so it never overflows. The path from the port to the distributor is two cycles, one more than with the old skid registers at the pins.

Each entry's clock gate is enabled by its bit of the one-hot write pointer, a spine flop, and ``port_valid`` selects the new beat or the old value last, as ``strm_valid`` does at the port registers. No clock-gate enable therefore depends on a wire across the slice row. The port registers' gate is enabled by the ready register.

The link costs 264 flops at the south edge (257 port registers, the valid and ready registers, a 3-bit credit count, ``slices_ready`` and the local reset) and 1,042 in the spine (``LINK_DEPTH`` x 257 = 1,028 in the FIFO, the pointers, the held flags and the credit return). The old main and skid registers with their control were 519 flops. The top's own flops in synthesis went from 7,523 to 8,309, which is 787 more less one local reset register that synthesis merges with an identical one. These flops are counted in the top's own cells, the FIFO's in the spine.

Word buffer
~~~~~~~~~~~

Each lane owns ``QUEUE_WORDS`` = 32 words, which is 2,048 bits or 8 beats. The word address is the lane number above the word index, so a queue must be a power of two long, and at three lanes 96 of the register file's 128 words are used. At 8 bits a pixel a queue is 256 cycles of supply, against one beat every 32 cycles. The queue absorbs the spread in the link's beat order and holds the next frame's first beats while a lane finishes its stripe.

Row FIFO
~~~~~~~~

256 words x 6 doses = 1,536 doses = 1.5 rows of 1,024. The writer can never lead its reader by more than a row, because of the ring. The writer's next row ``y + 3`` at column ``x`` needs row ``y + 2`` at ``x``, which needs the reader's row ``y + 1`` at ``x``, and the reader makes that only after it has taken row ``y`` up to column ``x``. The FIFO then holds at most one row plus the packing and the pushes in flight, and the remaining half row is margin.

Pixel FIFO at the north pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``pix_ready`` held high a lane moves one pixel a cycle, and each pixel holds a credit for one trip round the loop. The FIFO depth must cover that loop:

    ``NORTH_DEPTH`` >= L\ :sub:`data` + L\ :sub:`credit`

where L\ :sub:`data` counts the cycles from the slice's output register to the FIFO entry (the data latency) and L\ :sub:`credit` the cycles from the pop to the slice's credit counter (the ready latency). The RTL counts the loop and sets ``NORTH_DEPTH`` in ``dcmp_pkg`` from that count. The loop is 6 cycles (slice output register, spine register, FIFO head load, credit register, spine credit register and the slice's credit input register), and ``NORTH_DEPTH`` is two entries more, at 8. The FIFOs cost 24 x ``NORTH_DEPTH`` x 22 flops (a 10-bit dose and a 12-bit row tag), which is 4,224 flops at 8 entries. Every cycle added to the loop costs another 528 flops, so the loop is kept short. These flops are counted in the top's own cells and placed in the north strip.

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides of the boundary. We give 0.60 ns of external delay to every slice input and output, which leaves 1.25 - 0.60 = 0.65 ns inside the slice for the pin-to-flop or flop-to-pin path, before the 35 ps setup uncertainty. The outside share covers the top's register, the spine wire and its buffers. The split is ours, so flat timing across the levels is the real check.

Clock insertion
~~~~~~~~~~~~~~~

The target is 595 ps with 100 ps of skew, which gives the window of 545 to 645 ps at every clk_core register and SRAM clock pin. When the slice's own tree measures ``T`` from its clock pin, the top's trunk to each slice pin is set to 595 ps - ``T``, and the top's own leaves are balanced to 595 ps directly.

IR drop
~~~~~~~

The limit is 3% per rail, and a cell in a slice sees the top's drop and the slice's drop in series, so the slice takes 1% and the top 2%. A slice's SRAMs draw 3 x 1.5 + 3 x 1.0 + 0.9 = 8.4 mW, and the six lane SRAMs put 7.5 mW into a row of about 75 by 42 um, the densest load in the block. The block's SRAMs draw 8 x 8.4 = 67.2 mW. With one-point feeds on a 50 um bump grid the top's drop alone was estimated at 2.9% for four lanes, and the load density in the SRAM row is the same at three. Under a uniform load the drop scales with the square of the bump pitch, so 40 um brings it to about 2.9 x (40/50)\ :sup:`2` = 1.9%, and feeding each bump over its footprint removes the spreading drop at the feed point.

Slice area
~~~~~~~~~~

The first synthesis gives 4,058 um\ :sup:`2` of cells. The seven macros take 280.9 + 3 x (351.1 + 702.2) = 3,440.8 um\ :sup:`2`. At 52% utilization the slice needs (4,058 + 3,441) / 0.52 = about 14,400 um\ :sup:`2`, about 120 um square. The lane SRAM row is 3 x 16.72 + 3 x 8.36 = 75.2 um long, so it fits along the outer edge and leaves about 45 um for the three logic channels. The outline is fixed at RTL freeze from the placed cell area.

Top outline
~~~~~~~~~~~

Four slices of about 120 um with three 12 um channels make a row about 516 um long, and two rows are about 240 um high. The west region, the spine and the north and south strips fill the rest of an outline of about 540 x 270 um, which is 2:1. The top's own cells take about 3,500 um\ :sup:`2` (first synthesis) of the roughly 30,000 um\ :sup:`2` outside the slices. The rest is routing room for the spine buses and the channels.

M7 over the slice rows
~~~~~~~~~~~~~~~~~~~~~~

A row of about 516 um holds about 8,000 M7 tracks, of which every third stays free, which leaves about 5,400 for the top. The pixel port crosses the north row with 24 x 23 = 552 bits plus the credits, and the stream crosses the south row with about 260 bits, so the crossings need less than an eighth of the usable tracks in either row, beside the clock trunk and the power landings.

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
   * - Stream port
     - 560 ps input and output delay
   * - Pixel port
     - 625 ps input and output delay
   * - AHB-Lite
     - 2.0 ns input and output delay
   * - Scan ports
     - 2.0 ns input and output delay in ``shift``
   * - clk_core tree
     - 595 ps insertion delay, 100 ps skew, flat through the hierarchy
   * - Vt mix
     - SLVT at most 32% of cells. LVT and RVT free
   * - Static IR drop
     - 3% per rail: 1% in the slice and 2% at the top
   * - Cells
     - About 280,000 synthesized and 56 macros, with the placed counts reported against it. Ceilings at twice each level's planned estimate (50,000 a slice, 30,000 for the top's own)
   * - Throughput
     - ``lane_pixels_per_kcycle`` at least 1,000 in the workload's steady window
   * - Stream rate
     - ``stream_bits_per_kpixel`` between 7,500 and 8,000, headers included
   * - Rule check
     - No clock trunk segment below its layers, no padding overlap, no wire on a reserved M7 track
