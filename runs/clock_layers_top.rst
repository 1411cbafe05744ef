Clock layers at the top: trunks on M6 and M7
============================================

At the top the yield rule puts every clock net above the last buffer level (889 trunk nets on the present tree, from ``clk_core`` and ``hclk``) on M6 and M7, and every leaf net (672) on M2 to M4. The nets into the slices' clock pins are trunk nets, and so are the nets into clock gates. The top now has a clock-routing stage of its own, ``make clock-route-top``, between the clock tree and the route stage, and ``make route-top ROUTE_FROM=clock_route`` routes the signals around its wires. Both levels run one script body, ``flow/clock_route.tcl``, and ``flow/clock_route_slice.tcl`` and ``flow/clock_route_top.tcl`` hold only each level's settings. The build still routes the top from the clock tree.

With two trunk rounds the stage leaves 989 trunk shapes off M6 and M7, on 90 nets, and no leaf shape off M2 to M4. The route stage on its database kept every clock wire, ended with no router markers, and gave more setup slack than the build's route but worse hold.

Cause
-----

On the top's first build the rule found 3,404 trunk shapes and 103 leaf shapes off their layers, and the route stage's own count on the present build's guides is 115 trunk nets off M6 and M7 and 7 leaf nets off M2 to M4. The causes are those of the slice (the slice's record, ``Clock layers in the slice: trunks on M5 and M6``, section ``Cause``). The detailed router has one layer range for all nets, so a short jog on M5 or a via stack beside a pin costs it less than a detour on M6 and M7.

Method
------

The stage runs the slice's passes in child sessions: spacing, pins, trunk rounds and leaf pass, as described in the slice's record, section ``Method``. At the top the settings differ as follows:

- The trunk rounds block M2 to M5 outside the pin windows, and the leaf pass blocks M5 to M7 over the whole die. The detailed router works on M2 to M7.
- The clock network is traced from ``clk_core`` and ``hclk``. A slice's clock pin (M5, at the slice edge) ends a trunk net and gets a window, and so do the two clock ports (M4, west edge).
- The trunk rounds' global router keeps M8 in its range with no capacity and VIA12 to VIA67 as its default vias, as the route stage does. Without that it would take M7 away over the slices, where M7 is the only trunk layer left (the slice abstract obstructs M1 to M6).
- The spacing pass keeps every cell on its side of each slice's lower and upper edge. The stream port's exclusive region is gone from the database after placement, and this keeps the port's cells in the south strip and every other cell out of it. The slices' clock pins and the ports count as trunk pins already placed.
- Fill goes in only after routing at the top, so the pins pass finds the access points without it.
- The leaf pass stops after 12 router iterations.
- The route stage fixes every cell on a clock net in place and bars the flops from resizing during its repair, legalizes only the new cells, and stops with FLW-41 when the clock wires change, as the slice's route stage does.

The reserved M7 tracks stay obstructed from the floorplan through every pass.

Run
---

The passes were run by hand in our own build folder at 6 threads, one session at a time, from the present build's ``cts.odb``, with the machine shared with other runs (load 12 to 21 on 15 cores). The second trunk round was made the last round, so it routed all 213 nets that the first round had torn up at once and tore up none. The stage's own loop would then have stopped with FLW-59, because the last round leaves markers between nets, so we took the leaf pass's database as the stage's database (``clock_route.odb``) by hand.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Shapes off their layers after it
     - Router markers at its end
     - Run time (min)
   * - Spacing pass
     - none
     - none
     - none
     - 0.4
   * - Pins pass
     - none
     - none
     - none
     - 0.5
   * - Trunk round 1
     - 889
     - 1,822 trunk shapes, 213 nets torn up
     - 1,359, 308 of them not against obstructions
     - 41.4
   * - Trunk round 2, the last
     - 213
     - 951 trunk shapes on 90 nets
     - 1,069, 248 of them not against obstructions
     - 39.7
   * - Leaf pass
     - 672
     - 0 leaf shapes
     - 0 after 3 iterations
     - 14.9

From the logs::

    [INFO FLW-0058] 1587 clock cells, 1047 moved apart, 17 without a free site in reach
    [INFO FLW-0060] pins pass: 95013 signal and 11661 clock access points on M1
    [INFO FLW-0061] 95013 signal access points: 94978 kept free with their track, 35 as the landing alone, 0 left open
    [INFO FLW-0051] trunk round 1: 889 nets routed, 1822 shapes off M6 and M7, 0 nets across signal access points, 1359 markers (308 not against obstructions), 213 nets torn up, 213 waiting
    [INFO FLW-0051] trunk round 2: 213 nets routed, 951 shapes off M6 and M7, 0 nets across signal access points, 1069 markers (248 not against obstructions), 0 nets torn up, 0 waiting
    [INFO FLW-0054] leaf pass: 0 violations

Both trunk rounds ran seven router iterations, and the markers fell slowly (3,423, 1,973, 1,894, 1,655, 1,513, 1,412 and 1,359 in the first round). A round takes about 40 minutes at 6 threads on the shared machine, even for 213 nets, since every iteration runs over the whole die.

Trunk markers
-------------

Most markers of both rounds are M7 spacing between a trunk wire and the reserved tracks' obstructions (587 in the first round, 589 in the second). Every one of them that we looked up (45 nets) is on a net with the clock tree's double-spacing rule, which asks for 0.064 um on M7. Every free M7 track lies beside a reserved one, and a wire there stands 0.046 um from the reservation, which is more than the layer's 0.032 um but less than the rule's 0.064 um. A net with the rule therefore cannot use M7 without such a marker. The stage accepts them, as it accepts every marker against obstructions, but they do not go away with the stage's own obstructions as the others do.

Of the 248 markers between nets at the end of the second round, 153 are between a trunk wire and VDD or VSS (116 on M6, 22 on M7, 13 on M5 and 2 on M4), 89 between two clock nets and 6 against a slice's abstract on M6, for example::

    violation type: Metal Spacing
    	srcs: net:VDD net:clknet_leaf_16_clknet_root_regs
    	bbox = (317.6050, 144.4160) - (317.6750, 144.4480) on Layer M6

They stay in the FIXED wires. The route stage's router reported none of them (0 markers at its end), so they would first show up in sign-off DRC.

Off-layer shapes
----------------

After the second round 90 nets have shapes off M6 and M7: 846 on M5, 90 on M4, 8 on M3 and 7 on M2. Half of them are 0.054 um or shorter (via landings), and one in ten is longer than 0.47 um. The ones we looked at lie in the spine, far from their own nets' pins, for example ``hclk`` on M5 at (75.312, 131.844) um, 13 um and more from each of its pins. We take them for jogs through other nets' windows, as in the slice's first round, but did not check them shape by shape. Such a jog cannot be blocked per net, and the slice's cure is to route the torn-up nets in later rounds, each with only nets whose pin boxes, grown by 2 um, do not overlap. The rounds below try it.

Later rounds
------------

After the route stage we went on from the second round's trunk database. A session of its own applied the stage's tear-up rule to it, as a second round that is not the last would have done, and tore up 126 nets: 90 with shapes off their layers and 64 named in markers against other nets (28 have both). Writing that session, we found that a round compared the net names of the marker report, which escapes brackets (``gen_lane\[5\]``), with the database's names, so it never tore up a net with brackets in its name for a marker alone. The rounds now drop the escapes, and the first two rounds ran without that fix.

The rounds from the third on route only nets whose pin boxes, grown by 2 um, do not overlap (the slice's method):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Shapes off their layers after it
     - Router markers at its end
     - Nets torn up, nets waiting
     - Run time (min)
   * - Trunk round 3
     - 19
     - 0
     - 56, 12 of them not against obstructions
     - 5, 112
     - 16.7
   * - Trunk round 4
     - 17
     - 0
     - 64, 14 of them not against obstructions
     - 5, 100
     - 15.7
   * - Trunk round 5
     - 14
     - 0
     - 70, 8 of them not against obstructions
     - 5, 91
     - 22.5

::

    [INFO FLW-0051] trunk round 3: 19 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 56 markers (12 not against obstructions), 5 nets torn up, 112 waiting
    [INFO FLW-0051] trunk round 4: 17 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 64 markers (14 not against obstructions), 5 nets torn up, 100 waiting
    [INFO FLW-0051] trunk round 5: 14 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 70 markers (8 not against obstructions), 5 nets torn up, 91 waiting

None of the 50 nets routed apart left its layers, which supports the cause given under ``Off-layer shapes``. The markers that tear nets up in these rounds are M6 spacing and shorts between two clock nets and M7 spacing to the power grid. A round routes so few nets because the 2 um margin is taken around each net's whole pin box, and most trunk nets run along the spine. At 14 to 19 nets and 16 to 23 minutes a round, the 91 nets left would need about six more rounds, and then the leaf pass and the route stage again. These rounds' databases were not routed further.

Results
-------

``scripts/check_rules.tcl`` on ``clock_route.odb``::

    clock trunks (M6-M7)   miss  889 routed and 0 guided of 889 nets, 989 shapes off their layers (hclk on M5 at (75.312, 131.844); hclk on M5 at (75.312, 132.533); hclk on M5 at (75.312, 131.829))
    clock leaves (M2-M4)   ok    672 routed and 0 guided of 672 nets, 0 shapes off their layers
    padding                ok    10740 padded cells, 0 pairs closer than their padding
    reserved M7 tracks     ok    2556 reserved tracks, 0 without their obstruction, 75212 M7 shapes, 0 on reserved tracks

The rule check counts 989 trunk shapes where the stage counted 951, because it also counts the router's patches.

Route stage
-----------

The route stage ran at 6 threads as ``ROUTE_FROM=clock_route`` on that database, in 53.2 minutes. Its global route skipped the 1,561 routed clock nets and ended without overflow after 2 extra rounds. The repair at global route ran with the 10,102 cells on clock nets fixed in place, found 3 slew violations and 45 hold endpoints, and its legalization placed the new cells only. The detailed router ended with no markers after its seventh iteration (16,402, 1,495, 735, 24, 1, 1 and 0). From ``route.rpt``::

    clock nets routed: 1561, cells fixed for the repair: 10102
    repaired       SS  setup WNS     4.7 TNS       0.0  hold WNS     1.8 TNS       0.0 ps
    repaired       FF  setup WNS   235.6 TNS       0.0  hold WNS     0.2 TNS       0.0 ps
    detailed route: 0 violations
    clock wires before global routing: M2 11853 M3 14616 M4 3011 M5 3063 M6 3526 M7 1885 via 48858
    clock wires after detailed routing: M2 11853 M3 14616 M4 3011 M5 3063 M6 3526 M7 1885 via 48858
    detailed route SS  setup WNS    55.8 TNS       0.0  hold WNS   -51.2 TNS    -209.2 ps
    detailed route FF  setup WNS   259.3 TNS       0.0  hold WNS   -27.3 TNS   -1484.0 ps

The rule check gives the same counts on the routed database as on the stage's (989 trunk shapes, 0 leaf shapes, padding and reserved tracks clear).

The reference is the present build's route, from ``cts.odb`` at 8 threads. Its rule counts are from ``scripts/check_rules.tcl`` on its ``route.odb``, and its timing from its own ``route.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build (route from ``cts.odb``)
     - Route from ``clock_route.odb``
   * - Trunk shapes off M6 and M7
     - 3,730
     - 989 (90 nets)
   * - Leaf shapes off M2 to M4
     - 112
     - 0
   * - Global route overflow, extra rounds
     - 0, 16
     - 0, 2
   * - Global route, before repair, SS setup / FF hold (ps)
     - -75.0 / -80.4
     - +4.7 / -27.1
   * - Repair at global route: slew nets, hold buffers
     - 80, 367
     - 3, 45
   * - Global route, after repair, SS setup / FF hold (ps)
     - +16.6 / 0.0
     - +4.7 / +0.2
   * - Detailed-route markers
     - 1 after 12 iterations
     - 0 after 7 iterations
   * - Extracted, SS setup WNS (ps)
     - +19.9
     - +55.8
   * - Extracted, hold WNS SS / FF (ps)
     - -28.7 / -17.8 (FF TNS -778.4)
     - -51.2 / -27.3 (FF TNS -1,484.0)
   * - Wire length after detailed routing (um)
     - 494,914
     - 477,111
   * - Run time
     - about 70 min at 8 threads
     - 53.2 min at 6 threads

The worst hold path at SS is a scan input into a gatherer entry, with the capture clock at 645.5 ps against 535.4 ps for the port's reference, so it comes from the spread of the register clocks and not from the data path. Hold after routing is the ECO's to repair, and the ECO was not run. The repair at global route found far fewer slew violations than the build's, and we have not looked into why the estimates differ this much. The slew and capacitance of the routed database were not checked.

What failed or was not run
--------------------------

- The trunk rule is not met on the routed database: 989 shapes on 90 nets after two rounds. Rounds 3 to 5 with nets kept apart left no shape off, but 91 nets still wait, and the rounds after them, the leaf pass and the route stage on their result were not run for lack of time.
- The stage was not run as one ``make clock-route-top``. Run by the script's own loop, it would stop with FLW-59 after the rounds, since the last round keeps markers between nets.
- The 248 markers between nets after the last round, 153 of them against the power grid, are left in the FIXED wires of the stage's database. Sign-off DRC was not run to see them.
- The clock tree's double-spacing rule cannot be met on M7 beside the reserved tracks. Whether the rule should leave M7 out has not been decided.
- The spacing pass moved 1,047 of the 1,587 clock cells, by up to 60 sites and 6 rows, and the clock tree was not balanced again after the moves.
- The slice settings of the shared script were not run again. For the slice the body now also opens a window at the clock port, counts the port as a placed trunk pin in the spacing pass, and tears up nets with brackets in their names for markers, and otherwise its passes are those of the slice's record.
- ECO, final and sign-off were not run on this route.
