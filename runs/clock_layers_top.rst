Clock layers at the top: trunks on M6 and M7
============================================

At the top the yield rule puts every clock net above the last buffer level (889 trunk nets on the tree of the build of commit 2a39cb3, from ``clk_core`` and ``hclk``) on M6 and M7, and every leaf net (672) on M2 to M4. The nets into the slices' clock pins are trunk nets, and so are the nets into clock gates. The top has a clock-routing stage of its own, ``make clock-route-top``, between the clock tree and the route stage, and the route stage routes the signals around its wires. Both levels run one script body, ``flow/clock_route.tcl``, and ``flow/clock_route_slice.tcl`` and ``flow/clock_route_top.tcl`` hold only each level's settings. Since commit 516c551 the build routes the top from this stage, as it does the slice.

Built through make at 8 threads (commit 516c551, ``runs/clock_route_build.rst``), the stage routed all 889 trunk nets in seven rounds and the 673 leaf nets in the leaf pass, ended with no marker, and took 66.8 minutes. The route from it kept every clock wire and ended with 0 router violations, 0 trunk and 0 leaf shapes off their layers, setup +39.6 ps at SS and hold -14.0 ps at FF before the ECO. The ECO's own clock changes leave 47 trunk shapes off on the final database. The stage's earlier revision (commit 2bc72f8), run whole by hand from the tree of the build of commit 2a39cb3 at 6 threads, stopped with FLW-59 on one M6 short after 117.1 minutes (``Run 4, whole stage`` below), which the tear-up of FIXED neighbours (``Fixed neighbours torn up``) removed.

Cause
-----

On the build's route from the tree (commit 2a39cb3, 8 threads) the rule finds 3,730 trunk shapes and 112 leaf shapes off their layers. The causes are those of the slice (the slice's record, ``Clock layers in the slice: trunks on M5 and M6``, section ``Cause``). The detailed router has one layer range for all nets, so a short jog on M5 or a via stack beside a pin costs it less than a detour on M6 and M7.

The stage's first revision (section ``First revision`` below) left three faults of its own in its trunk wires:

- Jogs through other nets' windows. Its trunk rounds gave the global router M2 upwards for the trunk nets, and the router used the capacity that the windows leave on M2 to M5. On the slice's spaced placement it put 89 guides of 43 trunk nets below M5 away from their own windows, and none when the trunk nets had M5 and M6 alone. The detailed router follows its guides down into the windows.
- M7 spacing to the reserved tracks. The clock tree's double-spacing rule asks for 0.064 um on M7, and a wire on any free M7 track stands 0.046 um from a reserved track's obstruction (587 markers after the first round).
- Trunk wires in the gap between a VSS and a VDD strap. The M5 straps of the top's rows come in pairs 0.072 um apart and the M6 straps in pairs 0.096 um apart, and a wire needs 0.072 um from a strap (wide metal). A trunk pin whose window has no legal track beside such a pair gets its via stack in the gap (153 markers against VDD and VSS after the second round).

Method
------

The stage runs the slice's passes in child sessions: spacing, pins, trunk rounds and leaf pass, as described in the slice's record, section ``Method``. At the top the settings differ as follows:

- The trunk rounds block M2 to M5 outside the pin windows, and the leaf pass blocks M5 to M7 over the whole die. The detailed router works on M2 to M7.
- The clock network is traced from ``clk_core`` and ``hclk``. A slice's clock pin (M5, at the slice edge) ends a trunk net and gets a window, and so do the two clock ports (M4, west edge).
- The trunk rounds' global router keeps M8 in its range with no capacity and VIA12 to VIA67 as its default vias, as the route stage does. Without that it would take M7 away over the slices, where M7 is the only trunk layer left (the slice abstract obstructs M1 to M6).
- The spacing pass keeps every cell on its side of each slice's lower and upper edge. The stream port's exclusive region is gone from the database after placement, and this keeps the port's cells in the south strip and every other cell out of it. The slices' clock pins and the ports count as trunk pins already placed.
- Fill goes in only after routing at the top, so the pins pass finds the access points without it.
- The trunk rounds are at most 8, and the leaf pass stops after 12 router iterations.
- The route stage fixes every cell on a clock net in place and bars the flops from resizing during its repair, legalizes only the new cells, and stops with FLW-41 when the clock wires change, as the slice's route stage does.

The reserved M7 tracks stay obstructed from the floorplan through every pass.

Against the three faults the stage now works as follows, at both levels unless a level is named:

- The trunk rounds' global router routes the trunk nets on their own layers (``set_routing_layers -clock M6-M7``, M5-M6 in the slice) and adds pin access below them at their own pins only.
- The first round routes every trunk net. Each later round routes only waiting nets of which no two conflict, where two nets conflict when a guide of one overlaps a window of the other. The nets with the fewest conflicts are taken first, the others lose their guides, so the detailed router leaves them alone, and their windows stay shut. The last round routes every net that still waits.
- A round tears up a net that leaves its layers beyond pin access or lies with M2 across a signal landing, and one net of each marker that is not against the round's own obstructions, the one with the smaller pin box. Markers against the reserved tracks or the power grid are therefore real. The marker report spells net names with escaped brackets as the database does (``gen_lane\[5\]``), and a round stops with FLW-62 on a name that the database does not hold. Fed a one-marker report on the slice's tree with the escapes taken out, the check stopped with FLW-62 on ``u_code_tables.gen_limit[12].limit_clk``, and with the escapes kept it returned the marker.

- At the top the spacing pass moves the 82 trunk nets that carry the tree's ``clock_trunk`` rule to a rule of the stage, ``clock_trunk_route``: width 0.032 um on M6 and M7, double spacing (0.064 um) on M6 and the layer's own 0.032 um on M7. The database keeps it for the route stage.
- The spacing pass also requires a landing for every trunk pin on each strap layer (M5 and M6 at the top, none in the slice): a track of that layer within 0.1 um of the pin that is more than the straps' spacing plus half a wire away from every strap beside the pin, on the pin's own side of the cut between two trunk pins of the cell, and at least 0.1 um inside the pin's window, since the obstruction outside counts as wide metal (0.072 um on M5) and the VIA56 landing on M5 reaches 0.027 um along the track. A cell with no such site within 60 sites and 6 rows is searched for again within 240 sites and 16 rows. A cell that stays keeps its orientation, and its pins are checked as they stand.
- In the trunk rounds only the signal access obstructions within 0.1 um of a window are made (18,175 instead of 95,013 at the top), since M2 is blocked elsewhere anyway. The leaf pass keeps all of them.

Every change was judged on the first round of a run from the tree (``Runs`` below), and each run after the first was started from the tree again.

Runs
----

Every run was made by hand in our own build folder at 6 threads, with the stage's script run as a whole (``openroad -threads 6 flow/clock_route_top.tcl``, not through make), from ``build/top/cts.odb`` of the build of commit 2a39cb3. The machine ran the build and, until 13:51 UTC, the slice's stage beside it. Runs 1 to 3 were stopped in a later round once their first round had shown the next fault. Each round writes its markers to ``reports/clock_trunk_N_drc.rpt`` and its off-layer shapes, each with the net whose window holds it, to ``reports/clock_trunk_N_off.rpt``.

.. list-table::
   :header-rows: 1

   * - Run, scripts
     - Cells moved, left in place, moved far
     - Round 1 shapes off M6 and M7
     - Round 1 markers, not against obstructions
     - Of these, against VDD or VSS
     - Round 1 nets torn up, run time (min)
   * - 1, commit eaf06a3
     - 1,100, 31, not searched
     - 376 on 95 nets
     - 300, 72
     - 64 (49 on M5, 11 on M6)
     - 136, 16.9
   * - 2, commit 1d0d57d
     - 1,114, 25, 6
     - 364 on 84 nets
     - 222, 57
     - 53 (49 on M5, 4 on M6)
     - 121, 20.0
   * - 3, commit 76f4b43
     - 1,124, 29, 9
     - 302 on 72 nets
     - 141, 13
     - 13 (all on M5)
     - 85, 24.1
   * - 4, commit 2bc72f8
     - 1,131, 28, 11
     - 295 on 71 nets
     - 94, 1
     - 1 (M5)
     - 72, 17.4

No first round had a marker on M7 (587 in the first revision). Every off-layer shape of every first round lies inside a window of another trunk net, so jogs are the one cause of off-layer shapes left in the first round, with 295 to 376 shapes against the first revision's 1,822.

The power markers of runs 1 to 3 were all at pins of their own nets and none in a jog. Each run showed why the landing check of the one before had passed those pins:

- Run 1. The check took a cell that stays with its row's orientation while the cell kept a mirrored one, so 17 cells were left with trunk pins that had no landing beside a strap pair, among them the clock gates of ``u_gatherer.gen_lane[7].gen_entry[3]`` and ``[7]``, whose nets kept M6 markers in the gap in rounds 1 and 2.
- Run 2. The check counted lines off the track grid, tracks at exactly the straps' spacing, and tracks on the far side of the cut between a cell's input and output windows. At ``clkdelay7077`` the only clean track of output Y was at x = 355.548 um, in the input's window, while Y's window began at 355.606 um.
- Run 3. The check counted tracks 0.01 um or less from the window's edge. At the input of ``clkbuf_0_u_gatherer.gen_lane[5].gen_entry[0].entry_clk`` the clean track at x = 148.764 um left 0.009 um to the window's edge, and the router put its M5 at 148.668 um, 0.024 um from VDD::

    violation type: Metal Spacing
    	srcs: net:u_gatherer.gen_lane\[5\].gen_entry\[0\].entry_clk net:VDD
    	bbox = (148.6320, 129.1190) - (148.6560, 129.2030) on Layer M5

Run 1 also took the nets with the most conflicts first in its second round, which routed 36 of 136 waiting nets. On its first round's database the fewest-conflicts order takes 62, so the stage takes the fewest first in every later run, and in run 1 from its third round on (its script was changed between rounds). The seven M2 shorts between two clock nets of run 1's first round were torn up with one net each and did not come back.

Run 4, whole stage
------------------

Run 4 is the stage of commit 2bc72f8 from the tree to the leaf pass. Later commits change only comments and records.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Shapes off M6 and M7 after it
     - Router markers at its end, not against obstructions
     - Nets torn up, nets waiting
     - Run time (min)
   * - Spacing pass
     - none
     - none
     - none
     - none
     - 0.9
   * - Pins pass
     - none
     - none
     - none
     - none
     - 0.7
   * - Trunk round 1
     - 889
     - 295 on 71 nets (270 on M5, 25 on M4)
     - 94, 1 (M5 spacing to VSS)
     - 72, 72
     - 17.4
   * - Trunk round 2
     - 35 of 72 (109 conflicting pairs)
     - 0
     - 0, 0
     - 0, 37
     - 11.6
   * - Trunk round 3
     - 20 of 37 (41 pairs)
     - 0
     - 0, 0
     - 0, 17
     - 11.6
   * - Trunk round 4
     - 11 of 17 (14 pairs)
     - 0
     - 0, 0
     - 0, 6
     - 12.5
   * - Trunk round 5
     - 4 of 6 (4 pairs)
     - 0
     - 2, 2 (M6 spacing between clock nets)
     - 1, 3
     - 12.7
   * - Trunk round 6
     - 2 of 3 (1 pair)
     - 0
     - 2, 2 (the same)
     - 1, 2
     - 12.8
   * - Trunk round 7
     - 1 of 2 (1 pair)
     - 0
     - 2, 2 (the same)
     - 1, 2
     - 12.4
   * - Trunk round 8, the last
     - 2
     - 0
     - 1, 1 (M6 short between clock nets)
     - none, 0
     - 12.1
   * - Leaf pass
     - 672
     - 0 trunk and 0 leaf shapes
     - 0 after 3 iterations
     - none
     - 12.4

From the logs::

    [INFO FLW-0063] 82 trunk nets moved from the clock tree's spacing rule to clock_trunk_route (-spacing {M6 0.064 M7 0.032} -width {M6 0.032 M7 0.032})
    [INFO FLW-0058] 1587 clock cells, 1131 moved apart, 28 without a free site in reach, 11 moved up to 240 sites and 16 rows for a landing clear of the straps
    [INFO FLW-0061] 95013 signal access points: 94970 kept free with their track, 43 as the landing alone, 0 left open, 18175 obstructions
    [INFO FLW-0051] trunk round 1: 889 nets routed, 295 shapes off M6 and M7, 0 nets across signal access points, 94 markers (1 not against the round's obstructions), 72 nets torn up, 72 waiting
    [INFO FLW-0064] trunk round 2: 35 of 72 waiting nets routed, 109 conflicting pairs
    [INFO FLW-0051] trunk round 8: 2 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 1 markers (1 not against the round's obstructions), 0 nets torn up, 0 waiting
    [INFO FLW-0054] leaf pass: 0 violations

The rounds from the second on routed 73 nets with no shape off their layers, so keeping apart the nets whose guides cross each other's windows removed the jogs, and it let half of the waiting nets into each round. The first round still leaves its jogs (295 shapes), and they tear up 71 of its 72 nets.

Rounds 5 to 8 turned on one net, ``clknet_delay6987``, which carries the trunk rule. In rounds 5, 6 and 7 it came out each time with the same two M6 spacing markers, 0.032 um from the FIXED M6 wires of ``clknet_0_u_gatherer.gen_lane[0].gen_entry[6].entry_clk`` and ``u_gatherer.gen_lane[0].gen_entry[3].entry_clk`` at (88.31, 128.93) um. That meets the layer's spacing but not the rule's 0.064 um, and the tear-up rule can only tear up the net of the round, never the FIXED neighbour. The last round routed it once more and ended with a short::

    violation type: Short
    	srcs: net:clknet_0_u_gatherer.gen_lane\[0\].gen_entry\[6\].entry_clk net:clknet_delay6987
    	bbox = (88.5010, 129.0240) - (88.5700, 129.0560) on Layer M6

The stage therefore stopped with FLW-59 after the leaf pass, and we took the leaf pass's database as ``clock_route.odb`` by hand, as for the first revision.

A round after the first takes 11.6 to 12.8 minutes even for one net, because the detailed router's first two iterations run over every tile of the die. The whole stage took 117.1 minutes at 6 threads, against about 90 that we aimed at, and the four rounds for the last six nets took 50 of them.

Cause of the M6 short
~~~~~~~~~~~~~~~~~~~~~

We read the geometry from run 4's ``clock_route.odb`` and its round reports, without a new run. ``clknet_delay6987`` drives the CLK pins of 20 clock gates, among them ``u_gatherer.gen_lane[0].gen_entry[3].u_gate.u_icg`` (ICGx1, MX, pin box 87.925 to 88.461 um by 128.864 to 128.944 um). Two FIXED M6 wires of round 1 cross that pin's window:

- ``u_gatherer.gen_lane[0].gen_entry[3].entry_clk``, the gate's own output, on the M6 track at y = 128.912 um from x = 85.82 to 88.68 um.
- ``clknet_0_u_gatherer.gen_lane[0].gen_entry[6].entry_clk`` on the track at y = 129.040 um from x = 84.33 to 90.34 um.

Neither carries the trunk rule. The only track between them stands 0.032 um from both, which the layer allows and the rule's 0.064 um does not, and that is where rounds 5 to 7 put the net's M6 landing (the two spacing markers). Round 8 put the landing on the track at y = 129.040 um, which is the short. ``clknet_delay6987`` had been torn up in round 1 for three M5 shapes in the window of ``clknet_delay6986`` near (91.36, 138.2) um, far from this pin, while both neighbours were fixed as round 1 had left them. The windows block only M2 to M5, so nothing keeps a trunk net's M6 and M7 off another net's landing.

Fixed neighbours torn up
~~~~~~~~~~~~~~~~~~~~~~~~

A round now tears up, besides one of its own nets, every trunk net with a FIXED wire of an earlier round that a real marker names together with a net of the round. Such a net gets the names of the round's nets of the marker as a property (``clock_route_after``), and later rounds leave it waiting, out of the conflict count, until each of those nets has its wire again. The last round routes every waiting net, these too. A wider rule that tears up every FIXED trunk net with M6 or M7 inside a torn net's pin windows was not tried, because on the spine it would tear up many nets for each one.

We tried the change on the case itself before a whole run. From run 4's ``clock_trunk.odb`` (after its eighth round, at commit 2bc72f8) we took the wire of ``clknet_delay6987`` away and ran the trunk pass of commit 8927563 by hand as rounds 2, 3 and 4 of 8, at 5 threads beside the two builds::

    [INFO FLW-0051] trunk round 2: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 1 markers (1 not against the round's obstructions), 2 nets torn up, 2 waiting
    [INFO FLW-0064] trunk round 3: 1 of 2 waiting nets routed, 0 conflicting pairs, 1 nets waiting for a net that they were torn up for
    [INFO FLW-0051] trunk round 3: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 1 waiting
    [INFO FLW-0051] trunk round 4: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 0 waiting

Round 2 put the net's landing on a third FIXED M6 wire, ``clknet_0_u_gatherer.gen_lane[0].gen_entry[0].entry_clk`` (a short at (88.31, 129.15) um), and tore that net up with it. Round 3 routed ``clknet_delay6987`` alone, clean, and round 4 routed the neighbour around it, clean. The rounds took 9.5, 11.1 and 6.6 minutes of detailed routing.

On the slice the change alters nothing: no round of the slice's stage after the first has a marker, and in the first every trunk net is in the round. The slice's ``clock_route.odb`` of the build at commit 516c551 is byte-identical to that of the build at 1eda776 (both at 8 threads).

In the build
~~~~~~~~~~~~

The build of commit 516c551 ran the stage through make at 8 threads on its own tree. One marker of round 2 (a short on M6 between ``clknet_0_u_gatherer.gen_lane[4].gen_entry[4].entry_clk`` and the FIXED wire of ``...gen_entry[5].entry_clk``) tore up the FIXED net as well, and round 3 routed the waiting net alone, clean::

    [INFO FLW-0058] 1586 clock cells, 1149 moved apart, 26 without a free site in reach, 9 moved up to 240 sites and 16 rows for a landing clear of the straps
    trunk round 1: 889 nets routed, 297 shapes off M6 and M7, 0 nets across signal access points, 75 markers (1 not against the round's obstructions), 71 nets torn up, 71 waiting
    trunk round 2: 32 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 1 markers (1 not against the round's obstructions), 2 nets torn up, 41 waiting
    [INFO FLW-0064] trunk round 3: 21 of 41 waiting nets routed, 43 conflicting pairs, 1 nets waiting for a net that they were torn up for
    trunk round 7: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 0 waiting
    leaf pass: 0 violations

The first round took 16.4 minutes of detailed routing and each later one 6.0 to 7.2, beside two other builds. The route stage from its database took 28.8 minutes, against about 89 for the route from the tree, and its detailed router ended after five iterations (15,989, 1,310, 755, 28 and 0 violations), with the clock wires as they came in and four new cells mirrored to fit their rows::

    clock nets routed: 1562, cells fixed for the repair: 10106
    cells mirrored to fit their rows: 4
    clock layers: 0 trunk nets off M6 and M7, 0 leaf nets off M2 to M4
    detailed route: 0 violations
    detailed route SS  setup WNS    39.6 TNS       0.0  hold WNS   -36.2 TNS     -89.0 ps
    detailed route FF  setup WNS   260.4 TNS       0.0  hold WNS   -14.0 TNS   -1057.4 ps

The same stage on the tree of a build with other slice views (commit 3c318f4) stopped with FLW-59 on an M2 short between a trunk net and the SE pin of a scan flop beside its pin, in rounds 5 to 8 (``runs/clock_route_build.rst``).

Results
-------

``scripts/check_rules.tcl`` on the stage's database (``clock_leaf.odb``, copied to ``clock_route.odb``)::

    clock trunks (M6-M7)   ok    889 routed and 0 guided of 889 nets, 0 shapes off their layers
    clock leaves (M2-M4)   ok    672 routed and 0 guided of 672 nets, 0 shapes off their layers
    padding                ok    10740 padded cells, 0 pairs closer than their padding
    reserved M7 tracks     ok    2556 reserved tracks, 0 without their obstruction, 74653 M7 shapes, 0 on reserved tracks
    PASS  rules (top): clock trunks (M6-M7), clock leaves (M2-M4), padding, reserved M7 tracks

.. list-table::
   :header-rows: 1

   * - Figure
     - First revision, after 2 rounds
     - Run 4, whole stage
   * - Trunk shapes off M6 and M7 (rule check)
     - 989 on 90 nets
     - 0
   * - Leaf shapes off M2 to M4 (rule check)
     - 0
     - 0
   * - Markers left in the FIXED clock wires
     - 248: 153 against VDD and VSS, 89 between clock nets, 6 against a slice
     - 1 M6 short between two clock nets
   * - Markers against the reserved M7 tracks, first round
     - 587
     - 0
   * - Trunk rounds, nets in the rounds after the first
     - 2, 213 at once
     - 8, 35, 20, 11, 4, 2, 1 and 2
   * - Stage run time at 6 threads
     - 96.9 min for spacing, pins, 2 rounds and leaf
     - 117.1 min

Route stage
-----------

The route stage ran at 6 threads as ``ROUTE_FROM=clock_route`` on run 4's database, by hand in our own build folder beside the build's ECO, in 55.2 minutes. Its global route skipped the 1,561 routed clock nets and ended without overflow after 3 extra rounds. The repair at global route ran with the 10,102 cells on clock nets fixed in place, buffered 3 slew nets and 45 hold endpoints, and its legalization placed the new cells only. The detailed router ended with no markers after its seventh iteration (16,091, 1,370, 752, 20, 2, 2 and 0), and the clock wires came out as they went in. From ``route.rpt``::

    clock nets routed: 1561, cells fixed for the repair: 10102
    global route   SS  setup WNS     4.6 TNS       0.0  hold WNS   -10.7 TNS     -38.9 ps
    global route   FF  setup WNS   235.4 TNS       0.0  hold WNS   -27.1 TNS    -201.4 ps
    repaired       SS  setup WNS     4.6 TNS       0.0  hold WNS     1.4 TNS       0.0 ps
    repaired       FF  setup WNS   235.4 TNS       0.0  hold WNS     0.2 TNS       0.0 ps
    clock layers: 0 trunk nets off M6 and M7, 0 leaf nets off M2 to M4
    detailed route: 0 violations
    clock wires before global routing: M2 11614 M3 14511 M4 2911 M5 2608 M6 2983 M7 1642 via 47392
    clock wires after detailed routing: M2 11614 M3 14511 M4 2911 M5 2608 M6 2983 M7 1642 via 47392
    detailed route SS  setup WNS    41.3 TNS       0.0  hold WNS   -29.0 TNS    -141.7 ps
    detailed route FF  setup WNS   267.0 TNS       0.0  hold WNS    -9.9 TNS   -1033.5 ps

``scripts/check_rules.tcl`` on its ``route.odb`` gives the same PASS as on the stage's database (0 trunk and 0 leaf shapes off, padding and reserved tracks clear, 77,599 M7 shapes). The router reported no marker although the M6 short of the last trunk round is still in the FIXED wires, as the first revision's route did not report the markers of its FIXED wires either.

The reference is the build's route of the same tree (commit 2a39cb3, from ``cts.odb`` at 8 threads), with its rule counts from ``scripts/check_rules.tcl`` on its ``route.odb`` and its timing from its own ``route.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build (route from ``cts.odb``)
     - First revision (2 rounds)
     - Route from run 4's ``clock_route.odb``
   * - Trunk shapes off M6 and M7
     - 3,730
     - 989 (90 nets)
     - 0
   * - Leaf shapes off M2 to M4
     - 112
     - 0
     - 0
   * - Global route, before repair, SS setup / FF hold (ps)
     - -75.0 / -80.4
     - +4.7 / -27.1
     - +4.6 / -27.1
   * - Repair at global route: slew nets, hold buffers
     - 80, 367
     - 3, 45
     - 3, 45
   * - Global route, after repair, SS setup / FF hold (ps)
     - +16.6 / 0.0
     - +4.7 / +0.2
     - +4.6 / +0.2
   * - Detailed-route markers
     - 1 after 12 iterations
     - 0 after 7 iterations
     - 0 after 7 iterations
   * - Extracted, SS setup WNS (ps)
     - +19.9
     - +55.8
     - +41.3
   * - Extracted, hold WNS SS / FF (ps)
     - -28.7 / -17.8 (FF TNS -778.4)
     - -51.2 / -27.3 (FF TNS -1,484.0)
     - -29.0 / -9.9 (FF TNS -1,033.5)
   * - Wire length after detailed routing (um)
     - 494,914
     - 477,111
     - 476,572
   * - Run time
     - about 82 min at 8 threads
     - 53.2 min at 6 threads
     - 55.2 min at 6 threads

The first revision's column is from the fourth build's tree, which gave the same build figures as the present one. Hold after routing is the ECO's to repair, and the ECO was not run. The slew and capacitance of the routed database were not checked.

First revision
--------------

The stage's first revision was run by hand, one session at a time at 6 threads, from the fourth build's ``cts.odb`` on a machine at load 12 to 21. Its global router had M2 upwards for the trunk nets, the tree's double spacing held on M7, and its later rounds routed together only nets whose pin boxes, grown by 2 um, did not overlap.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Shapes off their layers after it
     - Router markers at its end
     - Run time (min)
   * - Trunk round 1
     - 889
     - 1,822 trunk shapes, 213 nets torn up
     - 1,359, 308 of them not against obstructions
     - 41.4
   * - Trunk round 2, made the last
     - 213
     - 951 trunk shapes on 90 nets
     - 1,069, 248 of them not against obstructions
     - 39.7
   * - Leaf pass
     - 672
     - 0 leaf shapes
     - 0 after 3 iterations
     - 14.9
   * - Trunk rounds 3 to 5, from round 2's database with its tear-up applied, nets kept apart
     - 19, 17 and 14
     - 0
     - 56, 64 and 70 (12, 14 and 8 not against obstructions)
     - 16.7, 15.7 and 22.5

Most markers of the first two rounds were M7 spacing to the reserved tracks' obstructions (587 and 589). Of the 248 markers between nets after the second round, 153 were against VDD or VSS (116 on M6, 22 on M7, 13 on M5 and 2 on M4), 89 between two clock nets and 6 against a slice's abstract on M6. The 951 off-layer shapes were 846 on M5, 90 on M4, 8 on M3 and 7 on M2, and the ones we looked at lay in the spine far from their own nets' pins. Rounds 3 to 5 routed so few nets because most trunk nets run along the spine, where the grown pin boxes overlap, and 91 nets still waited after them.

We took the leaf pass's database after round 2 as ``clock_route.odb`` by hand, since the stage's own loop would have stopped with FLW-59 on the markers between nets. ``scripts/check_rules.tcl`` counted 989 trunk shapes on it and on the route from it (the check also counts the router's patches), 0 leaf shapes, and the padding and reserved tracks clear. The route stage (``ROUTE_FROM=clock_route``, 6 threads, 53.2 min) kept every clock wire, ended with no markers after seven iterations, and gave setup +55.8 ps at SS and hold -51.2 ps at SS and -27.3 ps at FF after extraction. The 153 markers against the power grid stayed in its FIXED wires, and the route stage's router did not report them.

What failed or was not run
--------------------------

- The ECO changes clock nets after this stage (delay buffers for early registers, buffers moved or added for clock slew). Its route session keeps the stage's wires and routes the changed leaf nets on M2 to M4, but changed trunk nets get no windows, and 47 trunk shapes on 11 such nets end off M6 and M7 (``runs/clock_route_build.rst``).
- A trunk pin's window can hold another cell's M2 pin shape, which the stage does not guard. On one tree it ended with FLW-59 on such a short.
- The clock tree is not balanced again after the spacing pass, which moved 1,149 of the 1,586 clock cells in the build. In the build the slices' registers came out 20 to 25 ps early in flat timing at SS (``runs/clock_route_build.rst``).
- The landing check's margins (0.1 um of reach and of clearance from the window's edge) and the conflict rule of the later rounds are single trials, each judged on one first round. The order of the later rounds was judged on run 1's database only.
- The trunk rule leaves the tree's double spacing off M7, where it cannot hold beside the reserved tracks. Whether the clock nets need more than the layer's spacing there has not been decided.
- Runs 1 to 4 were made by hand. Run 4's database still holds its M6 short, and no ECO or sign-off was run on it. The build's route, ECO and sign-off (DRC and LVS pass) are in ``runs/clock_route_build.rst``.
- The top's route stage now mirrors new cells left against their rows, as the slice's does (four cells in the build). In run 4's route three HB4xp67 cells had been left so.
