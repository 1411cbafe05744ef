Clock layers in the slice: why trunks leave M5 and M6
=====================================================

``scripts/check_rules.tcl`` fails the slice's trunk rule: 244 wire shapes of 78 trunk nets lie off M5 and M6 more than 0.5 um from a pin of their net (about 141 um of wire), and 10 shapes of two leaf nets lie on M5 and M6. This record gives the cause, measured on the routed database of ``make route-slice`` (commit 922085e scripts), and a method that was tried and did not finish. No script was changed by it.

Cause
-----

The off-layer shapes by layer: M4 147 shapes (76.9 um), M3 47 (36.7 um), M2 50 (27.8 um). 201 of the 244 lie outside the net's own global-route guide on that layer.

- Global routing is a small part of it. Only two trunk nets have guides below M5 away from their pins: the root of lane 0's predictor clock gate (86 guide cells on M3 and M4 and one on M5) and the root of a replay gate in lane 2 (33 cells on M4). Together they give 51 shapes and 60.2 um. Every other trunk net has its guides on M5 and M6 and the via stack in its pins' cells.
- Detailed routing makes the rest. It has one layer range for all nets, and leaving a guide costs it no more than the extra wire, so it takes short cuts that are cheaper than a via stack: 98 short M4 pieces where a trunk jogs from one M5 track to the next (for example on ``clknet_3_5_0_clk_core_regs`` at (16.61, 102.62) um, 4 um from its nearest pin, in a cell where the net has M5 and M6 guides), and M2 or M3 links between neighbouring sinks (an M2 wire between two tree buffers' inputs 1.3 um apart).
- The 10 leaf shapes are M5 and M6 jogs of two leaf nets of the slice input's entry gates near (109 to 111, 4 to 6) um, outside their M2 to M4 guides.

Method tried
------------

The trunk nets (160) were routed first in a detailed-routing pass of their own, with every other net's guides set aside and M2 to M4 blocked except in windows around the trunk pins; then the leaf nets alone on M2 to M4; then the rest. Results of the trunk pass alone, on the database before detailed routing, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Trunk pass
     - Trunk shapes off M5 and M6 after it
   * - Bottom routing layer M5
     - no route: the pins on M1 have no path (DRT-0255)
   * - M3 and M4 blocked, 0.4 um windows
     - 106, 52 of them on M2
   * - M2 to M4 blocked, 0.4 um windows
     - 80 on 55 nets, 0 violations, about 10 minutes
   * - M2 to M4 blocked, 0.25 um windows, whole stage
     - stopped after 5 iterations with 14 spacing markers against the blockages

The whole stage failed: a second ``detailed_route`` in one OpenROAD session reuses the design that the first one read, blockages included, so the leaf pass still saw the trunk blockages, pushed leaves onto M5 and ended its first iteration with 31,958 violations. Reading the database again for the router's pin access is refused once nets have routes (DRT-0415).

What follows
------------

- The clock passes need OpenROAD sessions of their own: a clock-routing stage between the tree and the route stage, or a child session started by the route stage.
- About 80 trunk shapes would still remain, from links between neighbouring pins whose windows merge (a clock gate and its delay buffer about 1 um apart). Smaller windows, or tree buffers placed at least about 1 um apart, would be needed for those.
- The same method would serve the top with M2 to M5 blocked in the trunk pass (trunks on M6 and M7), windows at every trunk pin including the slices' clock pins on M5, and the reserved M7 tracks kept. Whether the top's 894 trunk nets converge with double spacing on M6 and M7 is not known; a global route of its own for them stalled detailed routing at 66 violations in the trial (``runs/top_route.rst``).

The rule stays failing at both levels until then.
