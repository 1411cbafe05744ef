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
