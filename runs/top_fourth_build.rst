Fourth top build: the south strip held for the stream port
==========================================================

The third build (``runs/top_third_build.rst``) met the period after placement but had no routed database: its clock tree left lane 23's registers early and the slice pins late, and its global route did not converge. This build is ``make views-top`` at 8 threads from the same slice, with the changes below to the clock tree, the floorplan and the ECO.

Clock tree
----------

The third build's last tree, made again from its placement in a scratch folder, showed two causes:

- Ten registers of lane 23 (its pointers and head valid) hang directly on a branch that also drives clock gates. The branch's delay stops when its latest unit reaches the target, so the gates' registers were on time and the ungated ones 90 ps early (529 to 533 ps late arrival, against 598 to 658 ps for the rest). A branch's ungated registers now form a group of their own for the delay padding.
- Each slice pin got its own BUFx4 chain, three buffers at the far end of the half column's wire, which took the pins 20 ps past their target, with 132 ps of slew at SS on the pin. The pair buffer of each two columns now drives an end buffer (BUFx16f) beside each of its four pins, and the slices' delay goes ahead of the whole slice trunk in BUFx12s, since the eight pins lie within 2 ps of each other.

From the third build's placement, in a scratch folder (late arrivals at SS, SS corner alone)::

    before:  registers 529 to 658 ps, slice pins 389.8 ps late arrival, 132.1 ps slew, setup -20.2 ps
    after:   registers 590 to 680 ps, slice pins 364.5 ps late arrival,  17.6 ps slew, setup +6.0 ps, TNS 0

Stream port region
------------------

The route stage on that tree did not converge in global routing. A scratch global route of three rounds ended at 77,615 overflow, 48,353 of it horizontal over the lower slice row at x 140 to 220 um, where no horizontal layer is free, and most of the rest in the south strip at the same place. The strip is 4.32 um high. Along it, west of the stream window, stood 129 beat buffer entries (x 44 to 126 um) and the port registers' input multiplexers, with repair buffers on their long nets: 340 um2 of cells in a strip that was meant for the stream port alone. A beat buffer entry is written from the port registers and read in the spine, so its wires are equally long anywhere in between, and the inclusive region over the window held the port's own cells but nothing else.

Three ways of closing the rest of the strip failed:

- Placement blockages over the strip beside the window. The global placer counts every blockage as fixed area of the window's region (1,536 um2 in a region of 532 um2), even with a gap of 1 um, and then diverged (GPL-0305).
- Rows cut out of the strip beside the window. The global placer still put 524 cells there, and legalization failed on 156 of them (DPL-0036).
- An inclusive region over the whole strip. The port's named cells stayed at the window, but 217 other cells were still placed in the strip west of it, among them the input multiplexers, 180 um from their registers.

The floorplan now puts an exclusive region over the whole south strip, which keeps every other cell out, with the stream pins in their window. Its members are the port's 263 cells by name and the 587 cells that feed only them, three levels deep, which takes in the input multiplexers::

    [INFO FLW-0041] stream port region: 263 cells by name, 587 that feed only them
    [INFO FLW-0033] the stream port's 850 cells lie in the south strip

The beat buffer's 1,045 entries are all in the spine (x 207 to 315 um, 10th to 90th percentile), and the port registers at the window (x 208 to 313 um). The placer draws some of the port's cells up to 40 um west of the window, so the stray check of the place stage now holds them to the strip and no longer to the window.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after placement (ps)
     - Global route overflow
   * - Third build, inclusive region over the window
     - +9.7
     - 77,615 after three rounds (scratch), not converged
   * - Fourth build, exclusive region over the strip
     - +86.8
     - 0, after 17 extra rounds

Route
-----

The route stage met the period at global route once its repair had run (-75.0 ps before it, from slew on long nets; +16.6 ps after, hold 0.0 ps at FF), with 0 overflow after 17 extra rounds. The detailed router reached one violation in its 7th iteration. With no cap it went on to its 60th iteration without clearing it, the last iterations on a single thread for over 13 minutes each, and that run was stopped after 2 hours 20 minutes of detailed routing (its log is kept as ``reports/route_uncapped.log``). The route stage now stops the router after its 12th iteration and leaves what is left to the ECO, whose router checks the whole block again. The same run with the cap, from the same tree::

    detailed route: 1 violations
    detailed route SS  setup WNS    19.9 TNS       0.0  hold WNS   -28.7 TNS    -133.1 ps
    detailed route FF  setup WNS   150.8 TNS       0.0  hold WNS   -17.8 TNS    -778.4 ps

These figures come from a session with both corners loaded. The ECO judges hold with each corner alone, as sign-off does.

ECO
---

The ECO stage ran on that database with the slow corner alone in its main session. Its figures before its router ran (``reports/eco.rpt``)::

    routed         SS  setup WNS    21.4 TNS       0.0  hold WNS   -29.3 TNS    -133.7 ps
    clock balance: mean register arrival 589.2 ps at SS
    slew repaired  SS  setup WNS    36.5 TNS       0.0  hold WNS   -29.3 TNS    -133.7 ps
    setup repaired SS  setup WNS    36.5 TNS       0.0  hold WNS   -29.3 TNS    -133.7 ps
    FF alone before the delay cells: hold WNS -17.4 TNS -1191.3 ps
    hold endpoints below 5.0 ps: 2253, delay cells added: 2253
    left without a delay cell: ahb_hreadyout -3.9 ps
    hold repaired  SS  setup WNS    33.1 TNS       0.0  hold WNS     5.4 TNS       0.0 ps
    new or resized cells: 2356, nets routed again: 4702

The routed database had 15 pins over the 320 ps slew limit on the output port buffers' inputs and a few gates along the north strip (up to 823 ps), which the slew repair cleared with setup improving to +36.5 ps. The slices' clock pins read 589.9 to 620.6 ps flat at SS (the west column's four slices 30 ps later than the east's), inside the 545 to 645 ps window, so the clock balance changed nothing.

The ECO's router stopped after two of its iterations (4,276 and then 293 violations) on a pin without an access point::

    [ERROR DRT-1231] Pin u_gatherer.gen_lane\[17\].entry\[152\]_reg/SI does not have access point

and the stage's fallback then destroyed the wires of all 32,498 routed nets and began to route the whole block again, with no cap on the router's iterations. That run was stopped, since it could not reach sign-off within the session.

A scratch run of the stage from the same routed database, at 6 threads, with every pin's access points computed (``pin_access``) just before the router, stopped in the same way: 4,276 and 293 violations, then DRT-1231 on the same pin. So that change was taken out again. A third scratch run wrote the database just before the router. The pin's cell (SDFHx1, MX, at x 152.172 um, y 143.910 um) has no new or resized cell within 2 um in its own row or the rows beside it; the nearest delay cell stands 1.2 um away, one row up. Its SI pin is an M1 shape with an M2 strip, and its net (``_03878_``) was not touched by the ECO. The cause is not found. The next step is to route the ECO in sessions of its own and, on each DRT-1231, destroy the named pin's net as well and route again from the same database, as a fresh session.

What failed or went unchecked
-----------------------------

- The first run of the route stage, without the cap, was stopped, so it wrote no database.
- The one router violation was not looked at; its report is written only at the end of the route stage.
- The route stage's guides still put 115 trunk nets off M6 and M7 and 7 leaf nets off M2 to M4; the top has no clock-routing stage.
- The ECO's router stopped on DRT-1231, so the fourth build has no ECO database, no final database, no views and no sign-off run. Its FF report session has not run.
- The cause of DRT-1231 is not found (above).
- The ECO's slew repair and setup repair ran; its setup repair found nothing to do at 5 ps of margin.
- ``ahb_hreadyout`` is 3.9 ps short of hold at FF against its output budget; the ECO does not repair ports.
