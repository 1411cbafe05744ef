Clock layers in the slice: trunks on M5 and M6
==============================================

The slice's yield rule puts every clock net above the last buffer level (trunk nets, 160 in the slice) on M5 and M6 and every leaf net (375) on M2 to M4. ``scripts/check_rules.tcl`` counts the wire shapes of each clock net that lie off its layers. A shape off its layers still passes as pin access when the whole shape, a segment widened by half the layer's width on each side and at each end or the metal of a via, lies inside the bounding box of a pin of the same net grown by 0.5 um on every side. A guide cell of a net that is not yet routed passes when it touches a pin of the net.

On the routed database of ``make route-slice`` the rule failed with 244 trunk shapes on 78 nets and 10 leaf shapes on two nets. The clock nets can now be routed in a stage of their own, ``flow/clock_route_slice.tcl`` (``make clock-route-slice``), between the clock tree and the route stage, and a route stage that reads its database routes the signals around them. The stage's output meets both layer rules. A route stage after it stopped at 13 router markers that did not clear, so the rule is not yet shown on a routed database, and the slice's build still routes from the clock tree's database: the stage is in the Makefile on its own, and the route stage's changes that read its output (a count of the clock wires before and after, the clock cells held FIRM during repair) were not taken into ``flow/route_slice.tcl``.

Cause
-----

The off-layer trunk shapes were M4 (147), M3 (47) and M2 (50), and 201 of the 244 lay outside the net's own guide on that layer.

- The global router sent two trunk nets below M5 away from their pins: the root of lane 0's predictor clock gate and the root of a replay gate in lane 2 (51 shapes, 60.2 um).
- The detailed router made the rest. It has one layer range for all nets, and a short jog on M4 from one M5 track to the next, or an M2 or M3 link between two sinks a micron apart, costs it less than a via stack to M5.
- The 10 leaf shapes were M5 jogs of two leaf nets of the slice input's entry gates, outside their M2 to M4 guides.

Method
------

The stage runs three kinds of OpenROAD session, each started from the stage's own session with ``exec`` and handing its database on through a file. One session cannot do it, because a second ``detailed_route`` in a session keeps the design and obstructions of the first, and the database cannot be read again once nets have wires (DRT-0415).

- Trunk rounds. The first round moves clock cells apart (below), opens a window at every trunk pin, blocks M2 to M4 everywhere else, and routes all trunk nets. A window is the pin's bounding box grown by 0.4 um, and two windows that would touch are cut back to a blocked strip of 0.03 um halfway between the pins, so a net can leave M5 only within reach of its own pins. Each later round first marks the wires already routed as FIXED, then routes only the nets that the round before tore up, with windows at their own pins alone. Nets whose pins lie within 2 um of each other's are routed in different rounds, and the last round takes whatever is left.
- Leaf pass. The trunk wires are FIXED, the leaf nets are globally routed on M2 to M4, and M5 and M6 are blocked for the detailed router.
- Route stage. The clock nets are the only nets with wires when it starts, with FIXED paths, so the global router routes around them and the detailed router never rips them up.

A round tears up a net that is left with a shape off M5 and M6 beyond 0.5 um of its pins, or that is named in a marker against another net. Markers against the obstructions alone are accepted: the obstructions count as wide metal, which needs 0.072 um of spacing on M4, so a few window edges keep markers that no iteration clears, and they disappear with the obstructions. Each round therefore stops after six router iterations.

In the first round, most of the shapes left off M5 were jogs that a net took through another net's window: a V4 down, 0.12 um of M4 and a V4 up, in the window of a neighbouring tree buffer. Such a jog cannot be blocked per net, which is why the torn-up nets are routed again with only their own windows open.

Clock cells are moved apart before the windows are made. Each cell with a trunk pin goes, where needed, to the nearest free site (within 60 sites and 6 rows) at which each of its trunk pins lies at least 0.3 um from the trunk pins of the cells already placed. A moved cell keeps one free site on each side and takes its new row's orientation, so the placement stays legal and the padding rule holds, and ``check_placement`` checks it. Without the move, the windows of tree buffers placed side by side were cut down too far to reach M5 without markers.

The route stage reads ``clock_route.odb``. The incremental global router tears up the wires of any net whose pins move, so during the repair at global route every cell on a clock net is fixed in place and every flop cell is barred from use, which keeps the resizer from sizing flops. The resizer leaves clock nets alone by itself. Setting the flops untouchable instead stopped the hold repair at once, because it cannot put a buffer in front of an untouchable flop's SI pin (RSZ-3009). The stage counts the clock segments and vias by layer before global routing and after detailed routing, and stops with FLW-41 when they differ.

Run
---

The stage was run by hand in a scratch build folder at 4 threads, from ``build/slice/cts.odb`` of the current build, and the route stage after it. The sessions were started one by one, with the round and the round count set by hand as the stage sets them. The first round came from an earlier revision of the script, which stopped after five router iterations and left the tear-up to a separate step with the same rule. Rounds 2 and 3 ran as rounds of three, so round 3 took all 15 remaining nets and tore up nothing. Its one net with a jog was torn up by the same separate step and routed in round 4, as the last of four rounds, which is the count that the stage now sets. The leaf pass is the script's own.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Shapes off their layers after it
     - Router markers at its end
     - Run time (min)
   * - Trunk round 1
     - 160
     - 98 trunk shapes on 23 nets, all torn up
     - 16, all against obstructions
     - 17.3
   * - Trunk round 2
     - 8
     - 0
     - 0
     - 8.3
   * - Trunk round 3
     - 15
     - 3 (one M4 jog), torn up after it
     - 0
     - 9.4
   * - Trunk round 4
     - 1
     - 0
     - 0
     - 8.1
   * - Leaf pass
     - 375
     - 0 trunk and 0 leaf shapes
     - 0
     - 9.2

From the logs::

    [INFO FLW-0058] 540 clock cells, 303 moved apart, 13 without a free site in reach
    [INFO FLW-0051] trunk round 2: 8 nets routed, 0 shapes off M5 and M6, 0 markers (0 not against obstructions), 0 nets torn up, 15 waiting
    [INFO FLW-0051] trunk round 4: 1 nets routed, 0 shapes off M5 and M6, 0 markers (0 not against obstructions), 0 nets torn up, 0 waiting
    [INFO FLW-0054] leaf pass: 0 violations

Results
-------

``scripts/check_rules.tcl`` on the stage's output, ``clock_route.odb``::

    clock trunks (M5-M6)   ok    160 routed and 0 guided of 160 nets, 0 shapes off their layers
    clock leaves (M2-M4)   ok    375 routed and 0 guided of 375 nets, 0 shapes off their layers
    padding                ok    9098 padded cells, 0 pairs closer than their padding

The route stage then ran on it at 4 threads. Its global route skipped the 535 clock nets (27,200 nets routed, against 27,735 in the build), and the repair at global route ran with the 4,986 cells on clock nets fixed in place. The reference is the build's routed database, ``route.odb`` with ``route.spef``, which we timed again with the route stage's own corner report, because that build's ``route.rpt`` had since been overwritten empty by a later trial. Its global-route figures are those of ``runs/slice_layout.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build (route stage from ``cts.odb``)
     - Clock-routing stage, then route stage
   * - Trunk shapes off M5 and M6
     - 244 on 78 nets
     - not measured (route stopped)
   * - Leaf shapes off M2 to M4
     - 10 on 2 nets
     - not measured (route stopped)
   * - Global route, before repair, SS setup / FF hold (ps)
     - +57.0 / -4.1
     - +42.1 / +0.3
   * - Global route, after repair, SS setup / FF hold (ps)
     - +39.6 / -3.6
     - +38.7 / +6.0
   * - Detailed-route markers
     - 0
     - 13 after 13 iterations, stopped
   * - Extracted, SS setup WNS (ps)
     - +70.2
     - not reached
   * - Extracted, hold WNS SS / FF (ps)
     - +11.8 / -6.1 (TNS -9.0)
     - not reached
   * - Run time
     - 48.7 min at 8 threads
     - 61 min at 4 threads up to the stop, 58 of them in detailed routing

The detailed router's markers by iteration were 11,719, 1,336, 855, 77, 19, 18, 18 and then 13 for six iterations, against 10,435 after the first iteration in the build. The last table before the stop::

    Viol/Layer          M2     M3
    Metal Spacing        0      2
    Short               11      0

The run was stopped there, in its 14th iteration, with the router's memory grown to 13 GB, so the stage wrote no ``route.odb``, and neither the rule on the routed database nor the extracted timing was measured. The markers themselves were not read, because the router writes its report only at its end. The likely cause is the leaf pass. It routes the leaf nets on M2 to M4 with no other net present, so its M2 wires run over the M1 pins of signal cells, and once those wires are FIXED a signal pin whose every access point lies under one can only be reached through a short. On ``clock_route.odb``, 4,179 of the 97,531 signal pins have a clock M2 wire across their whole width (most of them keep other access points on the same pin).

Trials that failed
------------------

The trunk pass alone, all 160 nets in one round, on the clock-tree database:

.. list-table::
   :header-rows: 1

   * - Windows
     - Trunk shapes off M5 and M6
     - Markers
   * - 0.4 um, cut apart only between pins at least 0.4 um apart
     - 202 on 41 nets, most of them M3 and M4 spilling into a neighbour's merged window
     - 0 after 6 iterations (9.6 min)
   * - 0.4 um, every pair cut apart, cells not moved
     - not measured
     - 491 after the first iteration, 107 after the fifth, stopped
   * - 0.4 um, every pair cut apart, cells moved apart
     - 98 on 23 nets, jogs through other nets' windows
     - 24 after the third iteration and 16 after the fifth, all against obstructions

- ``set_nets_to_route`` found none of the 100 trunk nets whose names hold escaped brackets, so only 60 were routed in the first try. The passes use ``grt::add_net_to_route`` instead.
- Setting the obstructions' effective width to the layer's minimum width changed nothing, and the detailed router kept the wide-metal spacing.
- A leaf pass with M4 as the top routing layer stopped at once with DRT-0415 on ``clk_core``, because the router then routes the ports on M5 and M6 itself.

Open points
-----------

- The stage was not run as one session. Its own orchestration (child sessions, round loop, report, ``clock_route.odb``) was run only with stand-in child sessions that copied finished databases, and ``make clock-route-slice route-slice`` was not run, so the stamps and the pinned 8 threads are untried. A whole stage from ``cts.odb`` takes about 50 minutes at 4 threads by the sessions above, most of it router set-up, since every round needs 8 to 9 minutes even for one net.
- With four rounds the third round of a whole stage routes only a clear subset of its 15 nets, not all of them as here, so its figures will differ.
- The windows, the 0.3 um spacing and the 2 um clearance between the nets of a round are single trials. 13 clock cells found no free site within reach and kept their places.
- The route stage did not reach its end, so the ECO and final stages were not run, and neither was sign-off.
- The next step is to keep the leaf pass off signal pins: an M2 obstruction over every signal pin's access points during the leaf pass (or leaves on M3 and M4 away from their own pins), so that no FIXED clock wire covers a pin that the route stage must reach. Judging it takes a leaf pass (about 9 minutes) and a route stage (about an hour at 4 threads).
- The global route's timing differs from the build's (+42.1 against +57.0 ps of setup at SS before repair). Whether the estimate gives the routed clock nets their wire parasitics was not checked.
- The global route at the repair wrote its congestion report (one overflow at (98.6, 10.3) um on two clock nets' usage) into the working folder under the name ``-placement -global_routing``, not to ``congestion_repair.rpt``. The file was removed, and the cause was not looked into.

The top needs the same stage with M2 to M5 blocked in the trunk rounds (trunks on M6 and M7), a window at each slice's clock pin on M5, and the reserved M7 tracks kept as obstructions throughout. The top has 894 trunk nets, many of them short nets between delay buffers and into clock gates and slice pins, so the rounds there would be many more and each takes about 8 minutes of router set-up and iteration even for one net. Whether the double spacing on M6 and M7 converges beside the reserved tracks is not known.
