Shaanxi-DCMP interface
======================

Shaanxi-DCMP decodes the compressed layout bitmap of one quadrant. Compressed beats enter on the stream port, eight slices decode one stripe each, and every lane of every slice delivers one 10-bit dose per cycle on the pixel port. Code tables and control are loaded over AHB-Lite. This note gives what is seen at the ports and registers, and it is the reference for the testbench.

The sizes below are for ``LANES`` = 3 (``dcmp_pkg``), which gives 24 pixel lanes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released inside on ``clk_core``
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 200 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, active low. Released on a rising edge of ``hclk``, as AHB expects
   * - ``frame_sync``
     - in
     - 1
     - async
     - Frame start on its rising edge
   * - ``strm_valid``
     - in
     - 1
     - clk_core
     - A beat is offered
   * - ``strm_ready``
     - out
     - 1
     - clk_core
     - The beat is taken when both are high
   * - ``strm_data``
     - in
     - 256
     - clk_core
     - Beat, first bit in bit 255
   * - ``strm_first``
     - in
     - 1
     - clk_core
     - The beat is the first header of a frame's stream. Part of the beat, held with it
   * - ``pix_valid``
     - out
     - 24
     - clk_core
     - One bit a lane
   * - ``pix_ready``
     - in
     - 1
     - clk_core
     - Common to all lanes
   * - ``pix_dose``
     - out
     - 240
     - clk_core
     - Lane ``i`` in bits ``10i+9:10i``
   * - ``pix_row``
     - out
     - 288
     - clk_core
     - Row tag of lane ``i`` in bits ``12i+11:12i``
   * - ``ahb_*``
     - both
     -
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready`` in; ``hreadyout``, ``hresp``, ``hrdata`` out
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers. Held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     -
     - Scan chains. Chains 0 to 7 are the top's own, and chain ``8 + 4s + c`` is chain ``c`` of slice ``s``

Pixel lane ``i`` is lane ``k = i mod 3`` of slice ``s = i / 3``.

Pixel port
----------

A pixel moves on lane ``i`` in a cycle where ``pix_valid[i]`` and ``pix_ready`` are both high. A lane that has raised ``pix_valid`` keeps it and its dose and row tag until the pixel moves. ``pix_valid``, ``pix_dose`` and ``pix_row`` come from registers and never depend on ``pix_ready`` in the same cycle, so the consumer may form ``pix_ready`` from ``pix_valid``. The lanes are independent: in one cycle any subset of them may be valid.

Each lane delivers the rows of its stripe that it decodes, in row order, 1,024 pixels a row from column 0 upwards. ``pix_row`` gives the row index inside the stripe (0 for the stripe's first row). The consumer counts columns. ``pix_ready`` may stay low for any time, and outside a core reset no pixel is lost or repeated.

Behind its output register each lane has a FIFO of eight pixels (``NORTH_DEPTH``), which covers the six-cycle credit loop to its slice. While ``pix_ready`` is high and the code supply keeps up, every lane delivers one pixel per cycle. After a stall of any length this holds from the first cycle in which ``pix_ready`` is high, except that a lane whose row above is still being decoded by the lane before it can miss a few cycles while that row refills its row FIFO, six doses to a word. From the 32nd cycle after ``pix_ready`` rises every lane is back at one pixel per cycle.

A lane hands a pixel on, to the pixel port and to the next lane's row FIFO, only in a cycle in which its next pixel can move too, or in which it has no next pixel. While a lane waits for its row above, its last two pixels wait with it, and the next lane, which reads that row six doses to a word, can stop up to six pixels short of its own row's end, although every bit of both rows has arrived. A lane that waits for bits has no next pixel and hands on every pixel it has decoded. Nothing is lost, and a stream that keeps up is not slowed, but the last pixels of a row can wait for the first code words of later rows, so a source that holds beats back until a row has left the pixel port can wait for ever when the held beats carry those code words.

Stream port
-----------

A beat moves in a cycle where ``strm_valid`` and ``strm_ready`` are both high. The source holds its beat until it moves.

``strm_ready`` comes from a register, and ``rst_core_n`` forces it low without a clock edge. It never depends on ``strm_valid``, ``strm_data`` or ``strm_first`` in the same cycle. The port holds four credits (``LINK_DEPTH`` in ``dcmp_pkg``) for the beats between it and the decoder:

- A beat that moves takes a credit. The decoder takes it two cycles later at the earliest, and a payload beat is at its slice's ``in_*`` ports one cycle after that.
- The credit is counted again in the cycle after the decoder takes the beat, and ``strm_ready`` can be high from it in the cycle after that.
- ``strm_ready`` is high in a cycle exactly when the core and every slice are out of reset and a credit was left at the end of the cycle before. It therefore falls only in the cycle after a beat has taken the last credit, or when ``rst_core_n`` is asserted. With ``strm_valid`` held high and the decoder taking a beat every cycle, one beat moves every cycle.
- While the decoder takes nothing, at most four more beats move before ``strm_ready`` falls. Outside a core reset no beat is lost or repeated.

The stream is a sequence of groups. Each group is one header beat followed by the payload beats that the header names. A frame's stream starts with a new group, and the source sets ``strm_first`` on that group's header and on no other beat. A beat with ``strm_first`` set is always taken as a header.

After the core reset, beats are taken and dropped until one with ``strm_first`` set, which is the first header. The source therefore need not restart with the reset: a link that was cut in the middle of a group resumes at the next frame's stream. Beats dropped in this way set no error.

If a beat with ``strm_first`` set arrives where the header named more payload beats, those beats are missing. The group ends there, the beat is taken as the new header, and ``ERROR.GROUP`` is set. When no lane needs the missing beats, as with entries past a frame's last beats, decoding is not affected. A lane that misses a beat it needs takes its later beats as the rest of its stripe, so the pixels of its slice are undefined from there until the next core reset, and that slice may stay busy. The other slices decode correctly, although the link stalls if that slice stops taking beats.

Header beat
~~~~~~~~~~~

A header holds up to 42 entries of 6 bits. Entry ``j`` lies in bits ``255-6j`` down to ``250-6j``. Its upper three bits are the slice and its lower three bits the lane of the ``j``-th payload beat that follows. The list ends at the first entry equal to ``6'h3f`` or after entry 41. Bits 3 to 0 are ignored. A header whose entry 0 is ``6'h3f`` names no payload beats, and the next beat is again a header.

An entry whose lane is 3 or more (``6'h3f`` aside) names no lane. Its payload beat is taken from the link and dropped, and ``ERROR.LANE`` is set. The stream does not stall on it.

Payload beat
~~~~~~~~~~~~

A payload beat carries 256 bits of one lane's code stream. The first bit is ``strm_data[255]``, and the last ``strm_data[0]``.

Each lane has its own code stream for a frame: the code words of the rows it decodes, in row order, with no padding between rows. At the end of the frame the stream is padded with zeros to a whole beat. A lane that decodes no row in a frame has no beats in it. The next frame's stream starts in a new beat.

Beat order
~~~~~~~~~~

The producer orders payload beats by the cycle in which their first bit will be needed (need order), and names a slice at most once in any four consecutive payload beats (headers are not counted). Each slice has an input buffer of two beats, one for each of its two credits at the distributor. A beat leaves the input buffer as four 64-bit words, one a cycle, into its lane's queue, which holds 32 words (eight beats) and takes a beat only when the whole beat fits. The slice's credit returns when the last word is written. While every lane's queue has room, a stream that keeps the spacing rule moves one beat every cycle. A stream in need order that breaks the spacing rule is decoded correctly, but the link stalls while the named slice has no room. Beats of the next frame may be sent before that frame starts, in the same order. They wait in the slice until the lane reaches them. Payload beats must be in need order. A beat sent ahead of a beat that its slice needs first can fill its lane's queue, and if that lane then waits for a row whose beats are behind it, the link stops until a core reset.

Code
----

Each code word is a canonical Huffman code of 1 to 16 bits, first bit first, as in "Layout Decompression Chip for Maskless Lithography", Section 2.2. Let ``W`` be the next 16 bits of a lane's stream. The code length is the smallest ``l`` with ``W < LIMIT[l]``, and the symbol index is ``((W >> (16 - l)) + BASE[l]) mod 256``. The symbol is word ``index`` of the slice's symbol table.

The escape code is compared separately: when the next ``ESCAPE.LENGTH`` bits equal the low ``ESCAPE.LENGTH`` bits of ``ESCAPE.CODE`` (the bits above are ignored), the code word is an escape, and the 10 bits after it are the dose itself, first bit the most significant. The symbol table is not read for it. ``ESCAPE.LENGTH`` of 0, or of 17 to 31, turns escapes off. The escape code is a code of the canonical table, and its table entry should hold an escape symbol.

When no length matches (``W >= LIMIT[16]``), 16 bits are consumed, the pixel gets a residual of 0, and ``STATUS.CODE_ERROR`` is set.

A lane decodes a code word as soon as the bits it holds cover it: ``l`` bits for a code of length ``l``, and ``l + 10`` for an escape. Bits of ``W`` past those it holds are read as zero, and for a canonical code they never change the length found. A lane therefore never waits for a beat whose first bit it does not yet need, and a producer that orders beats by need cannot stall the link.

A lane's stripe ends with its last pixel. Codes that the lane has decoded past that pixel, which are the frame's zero padding or already the next frame's bits, are dropped and set no ``STATUS`` bit, and the lane's next frame starts at the first bit of its next beat. That beat may already be waiting in the lane's queue, or partly read, when the stripe ends.

Symbols
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits 31:30
     - Kind
     - Fields
     - Pixels
   * - 0
     - Residual
     - ``[9:0]``: residual, modulo 1,024
     - One
   * - 1
     - Zero run
     - ``[9:0]``: run length minus one
     - Run length, each with a residual of 0
   * - 2
     - Zero row
     -
     - The rest of the row, each with a dose of 0
   * - 3
     - Escape
     -
     - One, taking the escape's raw dose

Other bits are ignored. An escape symbol reached by a code other than the escape code gives one pixel with a residual of 0 and sets ``STATUS.SYMBOL_ERROR``. A run that would pass the end of its row ends there, and ``STATUS.RUN_ERROR`` is set. The encoder never sends either.

Dose reconstruction
~~~~~~~~~~~~~~~~~~~

The residuals and doses follow "Parallel compression/decompression-based datapath architecture for multibeam mask writers", Section 4, for the 10-bit dose and the zero-run coding. For the pixel in column ``x`` of row ``y``, let ``a`` be the dose at ``x - 1`` in the same row, ``b`` the dose at ``x`` in row ``y - 1``, and ``c`` the dose at ``x - 1`` in row ``y - 1``. At column 0, ``a`` and ``c`` are 0. In the stripe's first row, ``b`` and ``c`` are 0. The prediction is the median edge detector:

- ``min(a, b)`` when ``c >= max(a, b)``;
- ``max(a, b)`` when ``c <= min(a, b)``;
- ``a + b - c`` otherwise.

The dose is ``(prediction + residual) mod 1024``. A zero-row pixel has dose 0, and an escape pixel its raw dose. Either way it becomes ``a``, ``b`` or ``c`` of later pixels.

Frames and stripes
------------------

A frame starts on the rising edge of ``frame_sync`` while ``CTRL.ENABLE`` is set. ``frame_sync`` must stay high and then low for at least three ``clk_core`` periods each. The edge starts a stripe in every slice. A stripe has ``ROWS.COUNT + 1`` rows. Lane ``k`` decodes rows ``k``, ``k + 3``, ``k + 6`` and so on, and a row needs the row before it, so lanes start in turn.

We count ``clk_core`` edges from the first one that samples ``frame_sync`` high (edge 1). The synchronizer can add one edge to every figure below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 3
     - The rising edge is taken if ``ENABLE`` was set in the cycle before, and ``FRAMES`` counts it
   * - 5
     - Every idle slice starts its stripe, and its ``STATUS.BUSY`` is set
   * - 6
     - The global ``STATUS`` shows the slice busy

A ``frame_sync`` that is already high when the core reset ends starts nothing.

A slice is busy from the start of its stripe until every lane has handed its last pixel to the slice's output register and has skipped the padding at the end of its stream. ``STATUS.BUSY`` clears at most 32 cycles after the slice's last pixel moves on the pixel port. It can clear before that pixel moves, since up to nine pixels of each lane wait at the top (the FIFO and the output register).

A start that comes while the slice is busy waits in that slice (``STATUS.PENDING``) and begins in the cycle in which the stripe ends, so ``STATUS.BUSY`` stays set with no idle cycle between the two stripes. A start that comes while one is already waiting is dropped and sets ``STATUS.OVERRUN``. Clearing ``CTRL.ENABLE`` drops no waiting start.

Registers
---------

All registers are 32 bits wide and lie in the ``clk_core`` domain. Fields not shown read as 0 and ignore writes. In every W1C field a new event wins over a clear in the same cycle.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x44434d50``
   * - ``0x0004``
     - ``CONFIG``
     - RO
     - ``[3:0]`` lanes per slice, ``[7:4]`` slices
   * - ``0x0008``
     - ``CTRL``
     - RW
     - ``[0]`` ``ENABLE``: frame starts are taken. Reset 0
   * - ``0x000c``
     - ``STATUS``
     - RO
     - ``[7:0]``: slice ``s`` has ``STATUS.BUSY`` or ``STATUS.PENDING`` set. ``[15:8]``: slice ``s`` has one of ``STATUS[7:4]`` set, ``OVERRUN`` included. Both are one cycle behind the slices' own ``STATUS``
   * - ``0x0010``
     - ``ERROR``
     - W1C
     - ``[0]`` ``LANE``: a header named a missing lane, ``[1]`` ``GROUP``: a group was cut short by a beat with ``strm_first`` set
   * - ``0x0014``
     - ``FRAMES``
     - RO
     - ``[15:0]`` rising edges of ``frame_sync`` taken while ``ENABLE`` was set, since reset, wrapping. A start that a slice drops as ``OVERRUN`` is counted

Slice registers
~~~~~~~~~~~~~~~

Slice ``s`` (0 to 7) lies at ``0x1000 * (s + 1)``. The same offsets at ``0xf000`` write every slice at once. A read at ``0xf000`` to ``0xffff`` is answered with ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000`` + 4 ``i``
     - ``SYMBOL[i]``, ``i`` = 0 to 255
     - RW, idle only
     - Symbol word. A write goes to every lane's table, a read comes from lane 0's
   * - ``0x400``
     - ``ROWS``
     - RW, idle only
     - ``[11:0]`` ``COUNT``: rows in the stripe minus one. Reset 0
   * - ``0x404``
     - ``STATUS``
     - RO, W1C
     - ``[0]`` ``BUSY`` (RO), ``[1]`` ``PENDING`` (RO): a start waits; W1C: ``[4]`` ``CODE_ERROR``, ``[5]`` ``SYMBOL_ERROR``, ``[6]`` ``RUN_ERROR``, ``[7]`` ``OVERRUN``: a start came while one was pending
   * - ``0x408``
     - ``ESCAPE``
     - RW, idle only
     - ``[15:0]`` ``CODE`` (right-aligned), ``[20:16]`` ``LENGTH``, kept as written (see Code for 0 and 17 to 31). Reset 0
   * - ``0x440`` + 4 (``l`` - 1)
     - ``LIMIT[l]``, ``l`` = 1 to 16
     - RW, idle only
     - ``[16:0]``: first 16-bit window above the codes of length ``l`` or less. Reset 0
   * - ``0x480`` + 4 (``l`` - 1)
     - ``BASE[l]``, ``l`` = 1 to 16
     - RW, idle only
     - ``[7:0]``: symbol index of code value 0 of length ``l``, modulo 256. Reset 0

"Idle only" means that a read or write while the slice is busy (``STATUS.BUSY`` or ``STATUS.PENDING``) is answered with ERROR and changes nothing, and decoding goes on. A broadcast write to an idle-only register is refused in the same way if any slice is busy. A broadcast write to ``STATUS`` is always served and clears the written bits in every slice.

AHB-Lite
--------

Only word transfers are served: ``hsize`` must be 2 and ``haddr[1:0]`` 0. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are served as single transfers, and ``hprot`` is ignored. Every NONSEQ or SEQ transfer waits while it crosses to ``clk_core`` and back, for at most 10 ``hclk`` cycles with ``hreadyout`` low, the first cycle of an ERROR response included. It ends with OKAY, or with the two-cycle ERROR response for:

- a byte or halfword transfer, or an unaligned address;
- an address outside the map above: every address that no register above names, inside a slice's page and the global page included, is outside the map;
- a read in the broadcast range;
- an "idle only" access to a busy slice;
- an access that starts while the core is in reset, or before the end of that reset has been seen in the ``hclk`` domain (see Resets for an access in flight when the reset comes).

Writes to RO fields are ignored and get OKAY.

Resets
------

Each domain can be reset alone. ``rst_core_n`` is asserted asynchronously and released inside after two edges of ``clk_core``. It must be low for at least one ``clk_core`` period, with ``clk_core`` running. ``hresetn`` is released by the system on an edge of ``hclk``, as is usual for AHB, and is used directly as a synchronous reset. It must be low at one rising edge of ``hclk`` at least, and the slave is out of reset in the first cycle after it rises.

The core reset acts as follows:

- It clears the decoder, the slices, every register and every buffered beat and pixel, and gives the stream port its four credits back. The symbol tables are memories and are not cleared: they are undefined after power-up and keep their contents across ``rst_core_n``.
- ``strm_ready`` falls as soon as ``rst_core_n`` is asserted, without waiting for a clock edge. The handshake in the cycle in which the reset is asserted is therefore undefined for the source, and a beat offered then counts as not taken.
- The pixel port runs on until ``pix_valid`` falls at the second ``clk_core`` edge after ``rst_core_n`` falls (the third if the fall comes within a setup time of an edge). A pixel that moves at those edges counts as delivered.
- From then on ``pix_valid`` stays low until the first pixel of a stripe started after the reset.
- The first beat can move at the seventh ``clk_core`` edge after ``rst_core_n`` rises (the eighth if the rise comes within a setup time of an edge), when ``strm_ready`` first rises. A beat offered from the first cycle after the reset is held by the source until then. It is a header if ``strm_first`` is set and is dropped otherwise, so the source resumes with a beat that has ``strm_first`` set.
- An AHB access in flight when ``rst_core_n`` falls ends with ERROR, unless its answer reached ``hclk`` before the reset did (then OKAY). It is never done after the reset, but a ``SYMBOL`` write that ends with ERROR may have been done before it.
- Accesses end with ERROR until the end of the reset has reached ``hclk``, at most 8 ``hclk`` cycles after ``rst_core_n`` rises, and are then served normally.

The fabric reset acts as follows:

- It clears the AHB slave and its side of the bridge, at every ``hclk`` edge with ``hresetn`` low. Decoding goes on.
- ``hreadyout`` is high and ``hresp`` is OKAY from the moment ``hresetn`` falls, without waiting for a clock edge.
- A write in flight when it falls is done once or not at all, and if it is done, that happens before the first access after the reset. A read in flight is dropped.
- The first access after the reset is taken in the first cycle after ``hresetn`` rises and is served normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Idle-only access that reaches a slice in the cycle its stripe starts
     - The access is served first, and the stripe uses the new value. A start that meets a ``SYMBOL`` access waits for it with ``STATUS.PENDING`` set, for up to three cycles
   * - Idle-only access between a stripe's end and its pending start
     - Refused, since the pending start begins in the cycle the stripe ends
   * - Broadcast write to an idle-only register while the slices become busy, also against ``frame_sync`` through the crossing
     - Every slice decides in the same cycle and alike, so the write is done in every slice (OKAY) or in none (ERROR)
   * - ``frame_sync`` taken in the cycle a stripe ends
     - The stripe's end counts first: a waiting start begins, the new start waits in its place, and ``OVERRUN`` is not set. With no start waiting, the new one begins at once
   * - ``CTRL`` write against a ``frame_sync`` edge
     - The edge is judged against ``ENABLE`` as it stands in the cycle before edge 3 (Frames and stripes), and ``FRAMES`` shows whether it was taken
   * - W1C write in the cycle of a new error event
     - The event wins, and its bit stays set
   * - Beat for a lane whose queue is full
     - The beat waits in the slice's input buffer. Once the slice has no credit, the decoder stops at the next beat for it, and ``strm_ready`` falls when the port's four credits are used
   * - A credit comes back in the cycle a beat is sent to that slice
     - Both count: the slice's credit count is unchanged
   * - Two lanes want the word buffer in one cycle
     - The lane holding the fewest bits gets the read; the others wait. Ties go to the lower lane
   * - Row FIFO write and read in one cycle
     - Both are served; a full FIFO stalls its writer, an empty one its reader

Slice ports
-----------

The slice ``dcmp_slice`` is hardened and placed eight times. Every port is registered inside the slice, and the top registers its side too.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - Clock and raw reset. The slice has its own reset synchronizer
   * - ``in_valid``, ``in_lane``, ``in_data``
     - in
     - 1, 3, 256
     - One payload beat for lane ``in_lane``, sent only against a credit
   * - ``in_credit``
     - out
     - 1
     - One pulse for each beat moved from the input buffer into the word buffer. The distributor starts with 2 credits
   * - ``out_valid``, ``out_dose``, ``out_row``
     - out
     - 3, 30, 36
     - One pixel on each valid lane, sent only against a credit of that lane
   * - ``out_credit``
     - in
     - 3
     - One pulse for each pixel that leaves the top's pixel FIFO of that lane. The slice starts with the FIFO's depth, 8 credits a lane
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - One-cycle request to the slice register at byte offset ``cfg_addr``. One request at a time
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - One-cycle answer, at least one cycle after the request
   * - ``cfg_start``
     - in
     - 1
     - One-cycle frame start
   * - ``cfg_ready``, ``cfg_busy``, ``cfg_fault``
     - out
     - 1, 1, 1
     - Out of reset; ``STATUS.BUSY`` or ``STATUS.PENDING``; any error bit of ``STATUS`` set
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Test
