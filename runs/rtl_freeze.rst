RTL freeze
==========

The RTL is frozen at commit ae0212f. Its last change made ``pix_ready`` and ``strm_valid`` the last select ahead of plain flops in the gatherer and the link input, because the trial route missed setup by 185 ps on paths from those ports into clock-gate enables (``runs/top_route.rst``). With it, and the layout changes of ``runs/top_closure.rst``, the top met setup after the clock tree (+7.6 ps) and after routing and extraction (+46.2 ps at SS), so no further RTL change is called for by a report, a review finding or a failing test. Later changes to ``rtl/`` need a reason of that kind and a new record here.

What was run on the frozen RTL
------------------------------

- ``make bench``: all 12 bench runs pass (43.9 s with the Verilator build).
- ``signoff run signoff/dcmp.toml --only lock,design,bench,coverage,mutants`` (the CI's ``function``): lock, design and bench pass; coverage 99.5% of lines (776 of 780) and 98.4% of branches (314 of 319); mutants 27 of 30 caught (90%), control 20 of 20. The survivors are 4 (``crossed_q`` in the decoder), 13 (the credit count compare in ``dcmp_slice_out``) and 31 (``~entry_valid[1]`` in the capture of ``dcmp_slice_in``; with both entries full no credit is out, so no beat arrives to be captured, and the change cannot be seen at the ports).
- The slice's whole sign-off on the same RTL: ``SIGNOFF PASS`` (``runs/slice_signoff.rst``).

Slice outline at 52% utilization
--------------------------------

The slice's floorplan stage sizes the core from the synthesized cell area and the SRAMs' LEF area at 52% utilization (``build/slice/reports/floorplan.rpt``, ``make place-slice`` on the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized standard-cell area
     - 3,345.7 um2 (25,785 cells; synthesis reports 3,349.9 um2 with its own rounding)
   * - SRAM and register-file area (LEF)
     - 3,441.0 um2 (for each of the 3 lanes a 256x64 and a 256x32 SRAM, and one 128x64 register file)
   * - Core at 52%
     - 114.480 x 114.480 um, 13,105.7 um2
   * - Die (core plus the row and track margins)
     - 115.344 x 115.560 um, 13,329 um2
   * - Routed utilization
     - 57.2% (cells 3,994 um2 with the tree, repair and hold cells, and the SRAMs)

Top outline
-----------

The top's floorplan stage places the two rows of four slices around the spine, with 4.32 um channels, and sizes the strips from the top's own flops (``build/top/reports/floorplan.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top's own synthesized cells
     - 3,625.1 um2 (23,988 cells, 7,523 flops, 261 clock gates)
   * - Strips
     - north 10.26 um, spine 28.62 um, south 4.32 um, west 11.23 um
   * - Core
     - 489.888 x 274.320 um
   * - Die
     - 490.752 x 275.400 um, 135,153 um2, aspect 1.78

Change after the freeze: stream port credit loop
------------------------------------------------

The first whole sign-off run of the top ("Top level: first build by make and whole sign-off run", sections Verdict and What follows) failed on the stream port registers. The 257 beat registers of ``u_link_in`` (main and skid) were enabled through ``beat_take``, which the distributor in the spine forms in the same cycle from its header list and the slice credits. The placer followed that one-cycle loop and pulled part of the registers about 120 um north into the spine, so their clock gate's branch spanned the slice row and they were clocked about 100 ps after the other registers, more at FF, where that branch is wire dominated. The run read a port-register skew of 106 ps against 62.5 ps, hold -32.6 ps at FF and setup -38.3 ps at SS, all on these registers. Holding the registers at the pins by placement failed twice, with a fence over the south strip and with a move into it ("Top level: closing setup after the clock tree", After the first whole sign-off run), so the loop is cut in the RTL instead.

Every signal between the south edge and the spine now starts and ends at a flop:

- ``dcmp_link_in`` (still ``u_link_in``) keeps only the port registers (``port_valid``, ``port_data``, ``port_first``), the ready register behind ``strm_ready`` and a credit counter at the south pins. ``strm_ready`` is still the ready register ANDed with the core reset, and ``strm_valid`` still enables no clock gate.
- The new ``dcmp_beat_buffer`` (``u_beat_buffer``) is a FIFO of ``LINK_DEPTH`` beats in the spine. The distributor reads its head as it read the old registers, and each pop is registered as ``credit_return``, which drives the counter at the south edge.
- The credit loop is 4 cycles, so ``LINK_DEPTH`` is 4 for one beat a cycle (derived in the specification, Budgets, Stream port and beat buffer). A beat reaches the distributor one cycle later than before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - With the beat buffer
   * - Top's own synthesized cells
     - 23,988
     - 26,388
   * - Cell area
     - 3,625.1 um2
     - 4,037.7 um2
   * - Flops
     - 7,523
     - 8,309
   * - Clock gates
     - 261
     - 264
   * - LVT share
     - 36.1%
     - 44.5%
   * - ``lane_pixels_per_kcycle`` (workload)
     - 1000
     - 1000
   * - ``stream_bits_per_kpixel`` (workload)
     - 7700
     - 7700

What was run on the changed RTL:

- ``make lint``: clean.
- ``make bench``: all 12 runs pass. Every run takes the same number of cycles as before except ``holds`` (22,688 to 22,692), and ``core_reset`` now cuts the stream at beat 409 instead of 407 and resumes with frame 1 at beat 787 as before.
- ``signoff run signoff/dcmp.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 43 s
    SIGNOFF PARTIAL dcmp (not signed off): 3 passed; not run: coverage, mutants, ...

- ``make sim-four-state``: pass (3 resets, no unknown control output).

Coverage and mutants were not run on the changed RTL, and neither was the layout, so the skew, hold and setup figures above are not yet shown to be fixed. Two scripts still name the old registers. The floorplan's south region pattern (``u_link_in.* beat_data*``) no longer matches the port data registers, which synthesis names ``port_data_reg``, ``port_valid_reg`` and ``port_first_reg`` after the wires they drive. The four-state self-test plants its fault on the reset of ``main_valid``, which no longer exists, so it fails to plant it. With ``ready_q`` in its place the planted fault is caught. The reset of ``port_valid`` cannot serve, because ``strm_ready`` already holds ``port_valid`` low during the reset.
