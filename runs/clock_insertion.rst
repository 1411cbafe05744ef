Slice insertion as seen flat
============================

Our clock insertion check failed on the clock-routing build (``make signoff`` at commit 113b7b7, fix stage onward again at commit 5307e95)::

    FAIL  clock insertion: 20856 pins outside and 0 without a clock arrival of 42166 pins at SS, window 545 to 645 ps (each pin in build/checks/flat_timing/insertion_SS.txt)

In the per-pin list that the build folder holds, the slices' 33,976 register and SRAM clock pins lie at 523.9 to 567.5 ps, with means of 540.7 to 545.4 ps a slice, and the top's 8,190 at 544.2 to 610.1 ps; nearly all pins below the window are slice pins. The ECO's clock balance had read the same slices at 566.2 to 569.9 ps (its slice pin arrival plus the 247.8 ps that the top's scripts carried for the slice's insertion), above its 560 ps mark, and added no delay buffer in front of them.

Cause
-----

We timed one register, ``base[0]_reg`` of slice 0, in the slice alone (``sta``, the slice's final netlist and extraction, ``constraints/dcmp_slice_func.sdc``, SS) and flat (``scripts/flat_design.tcl`` in func at SS on the same build's final databases), with ``report_checks -from`` and the clock path expanded. Late arrivals, with the 1.05 derate:

.. list-table::
   :header-rows: 1

   * - Point
     - Slice alone (ps)
     - Flat (ps)
   * - ``clk_core`` at the slice port
     - 22.7 (slew 51.6)
     - 338.3 at ``clkbuf_slices_4/Y`` (slew 17.6), beside the pin
   * - ``delaybuf_6_clk_core``, the slice's first buffer
     - +36.2
     - +34.5
   * - ``base[0]_reg/CLK``
     - 252.7
     - 566.1
   * - Insertion behind the pin
     - 252.7
     - 227.8

The slice's constraints drive every input, ``clk_core`` too, from a BUFx4 (``set_driving_cell``). Its delay into the pin's 10.3 fF, 22.7 ps late or 21.6 ps as the mean of early and late, is part of every arrival that the slice's final clock report counts, and its 51.6 ps slew makes the first buffer 1.7 ps slower. In the chip the top's end buffer drives the pin and its delay is already in the top's arrival at the pin, so the 247.8 ps counted it twice. Across the eight slices the flat means lie 24.5 to 25.5 ps below the ECO's reading, 24.9 ps on the mean.

Fix
---

``flow/cts_top.tcl`` and ``flow/eco_top.tcl`` carry the insertion behind the pin as seen flat, 247.8 - 24.9 = 222.9 ps, so the tree stage aims the slice pins at 595 - 222.9 = 372.1 ps and the ECO judges them with the same figure. The slice's own report and constraints are unchanged. The figure has to follow the slice whenever the slice's tree changes, as the old one did. A rule that derived it from the slice's report less the port's driving-cell delay was not written.

On the tree of the next build (``make signoff`` in a build folder of its own, see ``runs/runs.rst``) the tree stage put the slice pins at 359.6 to 360.0 ps against 372.1 ps (582.5 to 582.9 ps flat by the new figure), with the top's registers at 560.6 to 614.8 ps, mean 588.2 ps (estimates).

Not checked here: whether the figure holds at TT and FF, where the insertion check does not look; the slice's SRAM clock pins were counted with the registers.
