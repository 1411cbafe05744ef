Third top build: stream port at the pins
=========================================

The first two top builds failed sign-off on one cause: the one-cycle loop from the distributor back into the stream registers' enables pulled part of those registers into the spine, so their clock gate's branch spanned the slice row and they were clocked about 100 ps late (``runs/top_signoff.rst``, ``runs/top_closure.rst``). This record follows the fix of that cause through a third build of the top, made by ``make views-top`` at 8 threads from the slice of ``runs/slice_signoff.rst``, and the other classes of failure that were fixed in the same build.

Stream port
-----------

The RTL change (``runs/rtl_freeze.rst``, commit d42e6f8, reviewed as R16 to R18 of the review table) keeps the port registers and a registered ``strm_ready`` at the south pins, with a credit count there, and moves the four-entry beat buffer into the spine with a registered credit return. Every signal between the south edge and the spine starts and ends at a flop. Nothing pulls the port registers north any more, but nothing holds them south either (R17), so ``flow/floorplan_top.tcl`` groups the 259 stream pins in one window at the middle of the south edge (57.9 um at first, 123.1 um once the global route showed that too narrow, below), and puts an inclusive region over the window with the port's 263 cells. Global placement keeps them there::

    [INFO GPL-0015] Region area:                   250.076 um^2
    [INFO GPL-1016] Region 'stream_port' placement finished at iteration 0
    [INFO FLW-0033] the stream port's 263 cells lie in their window

Three attempts failed on the way, each on its own cause:

- The first region kept one cell. The scan swap makes new instances of the flops after the floorplan had filled the group, so the port registers again landed in the spine (y 122 to 143 um). The group is now filled after the swap.
- Legalization with the region failed twice: first on 13 port input buffers more than 500 sites from any row outside the window (DPL-0036), then on a repair buffer in the window (DPL-0017, the legalizer's group placement). The region has done its work once global placement is over, so ``flow/place_top.tcl`` drops it before legalization and stops if a port cell ends more than 5 um outside the window.
- A second region over the north strip, for the pixel FIFOs (below), made global placement diverge (GPL-0305, overflow stuck at 0.996): only members may enter a region, and the FIFO's unnamed logic was pulled towards it. It was taken out again.

The clock tree with the 57.9 um window clocked the stream port's registers at 605.4 to 649.1 ps at SS (mean 607.7 ps), against 559.4 to 657.5 ps with part of them in the spine in the second build.

Pixel FIFO entries and pix_ready
--------------------------------

Three changes of synthesis's netlist and placement showed up in this build:

- 528 of ``pix_ready``'s loads now sit behind one inverter. ``flow/place_top.tcl`` built its distribution tree only to the 48 loads in front of it, the resizer followed the inverter with six buffers, and placement ended at -11.4 ps. The inverter now becomes an INVx5 beside the pin with a tree of its own (+4.7 ps after placement).
- A pixel FIFO entry is written from the spine and read at the north pins, so, like the port registers, its wire is equally long wherever it stands. With the 58 um stream window, the placer put 2,664 of the 4,224 entries in the spine, splitting lanes across the upper slice row behind one clock gate each, and the tree clocked them up to 754 ps. ``flow/cts_top.tcl`` now gives a gate whose registers fall into groups more than 40 um apart a copy for each further group (13 copies); each copy then moves to its registers.
- With the wider stream window (below), the placer kept each lane whole, but 16 of the 24 lanes in the spine. Such a lane's read select stands in the spine too, and ``pix_ready``, which synthesis merged into that select, crosses the slice row twice: setup -40.5 ps after placement, on ``pix_ready`` to ``pix_row``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Registers at SS (ps)
   * - Second build, clock tree (scripts of 446fa7b)
     - +7.6 / 0
     - -2.0
     - 559.4 to 633.7
   * - Third build, 58 um window, first tree
     - -22.3 / -289.4
     - -7.8
     - 536.8 to 753.9 (pixel FIFO entries split, ``half_data`` late)
   * - Third build, 58 um window, gates split
     - -17.9 / -336.7
     - -3.1
     - 565.0 to 663.7, mean 593.2

The global route on the tree with split gates did not converge: it was still ripping up after 15 extra rounds. A global route of that database alone, without rounds, left 60,262 overflow, most of it in the spine (82,000 summed over its cells), over the upper slices at x 300 to 350 um where split lanes crossed (32,000), and over the lower slices at the stream window (23,000). The global router counts 27% of M7's tracks over the slice row (its derated resources), so the 58 um window, sized at two tracks in three, held fewer tracks than the stream's 259 nets. The window is now twice as wide as that share needs, 123 um.

Holding the FIFOs in the north strip was tried three ways, each judged at placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Inclusive region over the strip with the FIFO registers
     - Global placement diverged (GPL-0305, overflow stuck at 0.996): the FIFOs' unnamed logic, outside the region, was pulled towards a strip that only members may enter
   * - Entries and two levels of their read select moved up at their own x after global placement
     - 2,816 entries and 4,224 cells moved; the strip overfilled where the lanes had gathered, and legalization in the tree stage failed (DPL-0036)
   * - The same, spread over 20 um around each lane's head register
     - Setup -61.2 ps after placement: the read pointers' logic stayed in the spine, and ``pix_ready`` now crossed to it
   * - Region with the registers and their logic found by connectivity
     - 12,128 cells of logic (the scan enable's tree among them) and 7 minutes of script; not run

The cause of the setup miss was not where the entries stand but that synthesis had merged ``pix_ready``'s select of the head's next value into the read select (an AO221 that took 121 ps to reach the head from the spine). ``flow/synth.tcl`` now keeps the read select's output (``next_pixel``) as a wire of its own, so that ABC cannot merge across it. ``pix_ready`` then reaches only the head's last select at the pins, with 48 loads and no inverter, while the placer keeps most entries in the spine (3,696 of 4,224) and only the read select's output crosses the upper slice row. Placement met the period again::

    worst slack max 9.7
    tns max 0.0
    [INFO FLW-0033] the stream port's 263 cells lie in their window

The clock tree on this placement failed (``make views-top``, commit fc9d0ae's scripts)::

    SS registers  8190 pins  min  255.3  mean  586.1  max  625.6 ps
    worst slack max -236.6
    tns max -5842.8

Ten registers of lane 23 (its pointers and head valid) and twelve clock gates hang on ``clone_1_clkbuf_root``, a copy of the tree's root buffer that the setup repair after the tree made beside them (``RSZ-0049 Cloned 13 instances``), so they are clocked at 255 ps, ahead of every other register. The repair started from -343 ps on those registers, so they were already early before it, and a scratch tree with the repair's gate cloning switched off (``repair_timing -skip_gate_cloning``) came out the same, with the same copy. So the copy does not come from that repair; no copy exists in the placed database, and the tree builder, which splits the root net into a macro tree and a register tree (``clknet_root`` 254 macro sinks, ``clknet_root_regs`` 417 register sinks), is the next suspect. The copy's input comes from the clock port through a chain of repair buffers, beside the root buffer rather than below it, so the tree stage's delay padding, which sought its branches from the root buffer's net, never saw its registers. It now seeks them from the port's net. A scratch tree from the same placement then gave::

    SS registers  8190 pins  min  497.3  mean  586.4  max  619.2 ps
    worst slack max -20.2
    tns max -198.5

Lane 23's registers still lie about 90 ps early (497 to 503 ps), as the padding's passes ran out, and the slice clock pins came out at 367 ps against their target of 347.2 ps (flat 615 ps). Both are open. The route stage was stopped. The picture in the README is drawn from this tree's database: the gatherer (purple) stands mostly in the spine, the stream port's registers in their window, and some beat buffer entries (green) along the south strip, where, like the FIFO entries, their wires are equally long.


Power grid
----------

DRC at the first build failed on V8 spacing and width in the M8 to M9 arrays. The cause was our own via stacks from M6 to M9: where a stack fell inside an M8 strap of its own net, its single V8 cut overlapped pdngen's V8 array there. Such stacks now end on the strap without a V8 cut. No V8 cut of ours lies within 57 nm of a pdngen array in the new grid (a scan of the power-grid database; sign-off's DRC has not yet run on it).

IR drop at the first build was 2.21% on VDD and 2.80% on VSS against the top's 2%, worst at the centre of slice 0. Sign-off draws each slice's current at its centre, on the supply pin nearest it, and the slices' M6 pins carry it sideways at 1.3 ohm/um to the nearest stack; the nearest VSS strap was 8 um away. The M9 straps now stand a sixth of the slice columns' pitch apart (19.944 um) with a VSS and a VDD strap straddling every column's centre line, 2.0 um wide (the layer's widest). The bump points move with the straps and were pasted again into ``signoff/dcmp.toml``. A scratch analysis of the power-grid database alone, with the same resistances, bumps and the slices at their own run's 31.4 mW, reproduced the old figures and gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - First build (1.6 um straps every 20 um)
     - 2.21%
     - 2.80%
   * - Straps straddling the column centres, 1.6 um
     - 1.30%
     - 1.47%
   * - The same, 2.0 um
     - 1.31%
     - 1.34%

Electrical
----------

- Every port now gets a buffer (``buffer_ports`` in ``flow/place_top.tcl``, with the test inputs' case analysis lifted as for repair): 342 input and 627 output buffers. 31 ports had none.
- The slices' Liberty views give their inputs no slew limit, so the top's long nets into the slices reached 1,131 ps at SS unseen by sign-off (``make check-liberty`` on the first build: 1,484 of 2,504 slice inputs over 320 ps). The top's constraints now set the cells' 320 ps limit on the whole design, which the flow's repairs and sign-off both read.

ECO
---

``flow/eco_top.tcl`` now holds the slow corner alone in its main session and judges hold in a child session with the fast corner alone, as sign-off does: with both corners in one session, FF hold read tens of ps better. A path that starts at a slice's output counts 20 ps less, since the slice's view has only the late clock-to-output arc (up to 17.8 ps early at FF against flat timing). If the router stops on a pin without an access point (DRT-1231), every signal net is routed again from its guides, since routing only the stopped net again left 9,466 violations in the second build.

What failed or went unchecked
-----------------------------

- No routed database of the third build exists. The route stage ran on two of its trees and was stopped each time: on the 58 um window its global route did not converge, and the next tree clocked lane 23's registers at 255 ps. The tree with the padding's branches sought from the port was made in a scratch folder only.
- So the ECO changes (one corner a session, the slice-output margin, the DRT-1231 fallback) ran only in parts: the FF hold session was run alone on the second build's routed database (FF hold -45.2 ps, 2,868 endpoints below 5 ps), and the main session not at all.
- The power grid changes were judged by a scratch analysis of the power-grid database and a scan of its vias, not by sign-off's IR and DRC checks.
- Registers whose only input comes from one place and whose only output goes to another float in placement: the stream port registers (held by their window), the pixel FIFO entries (16 to 21 of 24 lanes in the spine) and some beat buffer entries (in the south strip). Only the first is constrained. Holding the others needs the gatherer and the beat buffer kept as placement groups, which needs their logic cells to keep their hierarchy through synthesis.
