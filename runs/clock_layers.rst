Clock layers in the slice: trunks on M5 and M6
==============================================

The slice's yield rule puts every clock net above the last buffer level (trunk nets, 160 in the slice) on M5 and M6 and every leaf net (375) on M2 to M4. ``scripts/check_rules.tcl`` counts the wire shapes of each clock net that lie off its layers. A shape off its layers still passes as pin access when the whole shape, a segment widened by half the layer's width on each side and at each end or the metal of a via, lies inside the bounding box of a pin of the same net grown by 0.5 um on every side. A guide cell of a net that is not yet routed passes when it touches a pin of the net.

On the routed database of ``make route-slice`` the rule failed with 244 trunk shapes on 78 nets and 10 leaf shapes on two nets. The clock nets are now routed in a stage of their own, ``flow/clock_route_slice.tcl`` (``make clock-route-slice``), between the clock tree and the route stage, and the route stage reads its database and routes the signals around them. With the fix below, the route stage on its database ends with no markers and both rules hold on the routed slice. The slice's build now routes from the clock-routing stage's database, after the ECO was made to run in passes and the route stage to mirror its new cells to their rows (section ``Slice build from the clock-routing stage``). ``make route-slice ROUTE_FROM=cts`` routes from the clock tree's database as before.

Cause
-----

The off-layer trunk shapes were M4 (147), M3 (47) and M2 (50), and 201 of the 244 lay outside the net's own guide on that layer.

- The global router sent two trunk nets below M5 away from their pins: the root of lane 0's predictor clock gate and the root of a replay gate in lane 2 (51 shapes, 60.2 um).
- The detailed router made the rest. It has one layer range for all nets, and a short jog on M4 from one M5 track to the next, or an M2 or M3 link between two sinks a micron apart, costs it less than a via stack to M5.
- The 10 leaf shapes were M5 jogs of two leaf nets of the slice input's entry gates, outside their M2 to M4 guides.

Method
------

The stage runs four kinds of OpenROAD session, each started from the stage's own session with ``exec`` and handing its database on through a file. One session cannot do it, because a second ``detailed_route`` in a session keeps the design and obstructions of the first, and the database cannot be read again once nets have wires (DRT-0415).

- Spacing pass. Clock cells are moved apart (below) and the placement is written as ``clock_spaced.odb``.
- Pins pass. With fill placed as the route stage will place it, ``pin_access`` finds the router's preferred access point of every pin, and the points on M1 are written to ``clock_access.txt``, signal and clock apart (93,214 signal and 5,520 clock points).
- Trunk rounds. The first round opens a window at every trunk pin, blocks M2 to M4 everywhere else, and routes all trunk nets. A window is the pin's bounding box grown by 0.4 um, and two windows that would touch are cut back to a blocked strip of 0.03 um halfway between the pins, so a net can leave M5 only within reach of its own pins. Each later round first marks the wires already routed as FIXED, then routes only the nets that the round before tore up, with windows at their own pins alone. Nets whose pins lie within 2 um of each other's are routed in different rounds, and the last round takes whatever is left.
- Leaf pass. The trunk wires are FIXED, the leaf nets are globally routed on M2 to M4, and M5 and M6 are blocked for the detailed router.
- Route stage. The clock nets are the only nets with wires when it starts, with FIXED paths, so the global router routes around them and the detailed router never rips them up.

In every trunk round and in the leaf pass, each signal access point is kept free on M2 by an obstruction: the M2 landing of the kit's VIA12 (0.028 by 0.018 um) with one M3 pitch (0.036 um) of its track on either side. Where that box would come within 0.036 um along the track, or 0.017 um across it, of a clock pin's landing or a trunk wire already routed, the landing alone is kept free, and where the landing too is that close, the point is left open (4 of 93,214 in the last run).

A round tears up a net that is left with a shape off M5 and M6 beyond 0.5 um of its pins, that has M2 across a signal pin's landing, or that is named in a marker against another net. Markers against the obstructions alone are accepted: the obstructions count as wide metal, which needs 0.072 um of spacing on M4, so a few window edges keep markers that no iteration clears, and they disappear with the obstructions. Each round therefore stops after six router iterations.

In the first round, most of the shapes left off M5 were jogs that a net took through another net's window: a V4 down, 0.12 um of M4 and a V4 up, in the window of a neighbouring tree buffer. Such a jog cannot be blocked per net, which is why the torn-up nets are routed again with only their own windows open.

Each cell with a trunk pin goes, where needed, to the nearest free site (within 60 sites and 6 rows) at which each of its trunk pins lies at least 0.3 um from the trunk pins of the cells already placed. A moved cell keeps one free site on each side and takes its new row's orientation, so the placement stays legal and the padding rule holds, and ``check_placement`` checks it. Without the move, the windows of tree buffers placed side by side were cut down too far to reach M5 without markers.

The route stage reads ``clock_route.odb``. The incremental global router tears up the wires of any net whose pins move, so during the repair at global route every cell on a clock net is fixed in place and every flop cell is barred from use, which keeps the resizer from sizing flops. The resizer leaves clock nets alone by itself. Setting the flops untouchable instead stopped the hold repair at once, because it cannot put a buffer in front of an untouchable flop's SI pin (RSZ-3009). Legalization after the repair places the new cells only (``detailed_placement -incremental``), because a plain ``detailed_placement`` turns every mirrored cell back to its row's orientation (9,448 cells), which moves their pins away from the access points that the clock stage kept free. The stage counts the clock segments and vias by layer before global routing and after detailed routing, and stops with FLW-41 when they differ.

Route stage markers
-------------------

The first route stage on ``clock_route.odb`` stopped at 13 markers that did not clear. To read them we ran the same stage up to detailed routing, wrote that database, and routed it again for six iterations with the marker report written at the end (31.9 min at 4 threads). Its figures up to that point are those of the stopped run (11,719 markers after the first iteration, 1,336 after the second). Of the 18 markers at the end, 12 were M2 shorts between a signal net and a leaf clock net, for example::

    violation type: Short
    	srcs: net:_08821_ net:clknet_1_0__leaf_u_code_tables.gen_limit\[9\].limit_clk
    	bbox = (14.9170, 44.8920) - (14.9630, 44.9100) on Layer M2

The others were three M3 spacing markers of signal nets to the rails, one of them on a net of the shorts, and three end-of-line markers between two signal nets, which later iterations clear.

In each of the 12 shorts the signal's V1 lands on the M2 track of a FIXED leaf wire that runs across the pin. In the example the leaf wire runs 2.1 um along the track through the pin's preferred access point at (14.931, 44.901) um. For the NAND2 ``_35214_`` the preferred point lay under the leaf of one entry gate and the point that the router took under the leaf of the other. The leaf pass routes with no signal net present, so nothing keeps its M2 off signal pins, and once its wires are FIXED a pin whose access points are all covered can only be reached through a short. On the route stage's placement, 2,062 of 97,571 preferred signal access points had their landing on a clock M2 wire, and the router found another way for all but these 12. On the routed database after the fix none has (0 of 97,567).

While looking at the places we found that the route stage's legalization after the repair had turned 9,448 cells back from their mirrored orientation (MY to R0, R180 to MX), so their pins moved after the clock wires were routed. Four of the 12 cells were among them, about the share of the whole design, so the flip did not make these shorts, but it would undo any care that the clock stage takes of signal pins. The route stage now legalizes the new cells only.

The fix keeps the clock wires off the signal pins' access points while they are routed:

- A pins pass finds the router's preferred access points before the first trunk round, on the spaced placement, and writes them to a file. The cell move therefore became a pass of its own ahead of it.
- The trunk rounds and the leaf pass put an M2 obstruction on every signal point, the landing with one M3 pitch of track on either side (``Method`` above).
- A trunk round tears up a net whose M2 crosses a signal landing, so that a later round routes it again with the obstructions.

The access points are stored as offsets from the instance's lower left corner, already in the instance's orientation. Our first version mirrored them once more for mirrored cells, and the obstructions of those cells stood on the mirror image of their points. With it, two runs still stopped at 4 M2 shorts, listed in ``Trials that failed``.

Run
---

The stage was run by hand in our own build folder at 4 threads, from ``build/slice/cts.odb`` of the current build, and the route stage after it. Trunk rounds 1 to 4 are those of the earlier revision of the script, without obstructions at signal points, whose final trunk database we kept. The pins pass ran on it (its placement is the spaced one), the nine trunk nets whose M2 crossed a signal landing were torn up by the stage's rule in a session of their own, and round 5 routed them as the last round. The leaf pass and the stage's report are the script's own. The spacing pass as a session of its own, and the stage as one ``make`` run, were not run.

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
   * - Pins pass
     - none
     - none
     - none
     - 1.0
   * - Trunk round 5, the nine nets across signal landings
     - 9
     - 0
     - 0
     - 9.1
   * - Leaf pass
     - 375
     - 0 trunk and 0 leaf shapes
     - 0
     - 8.0

From the logs::

    [INFO FLW-0060] pins pass: 93214 signal and 5520 clock access points on M1
    [INFO FLW-0061] 93214 signal access points: 93183 kept free with their track, 27 as the landing alone, 4 left open
    [INFO FLW-0051] trunk round 5: 9 nets routed, 0 shapes off M5 and M6, 0 nets across signal access points, 0 markers (0 not against obstructions), 0 nets torn up, 0 waiting
    [INFO FLW-0054] leaf pass: 0 violations

A whole stage from ``cts.odb`` would take about an hour at 4 threads by these sessions, most of it router set-up, since every round needs 7 to 9 minutes even for a few nets.

Results
-------

``scripts/check_rules.tcl`` on the stage's output, ``clock_route.odb``, and on the route stage's ``route.odb`` after it, both with the same three lines::

    clock trunks (M5-M6)   ok    160 routed and 0 guided of 160 nets, 0 shapes off their layers
    clock leaves (M2-M4)   ok    375 routed and 0 guided of 375 nets, 0 shapes off their layers
    padding                ok    9098 padded cells, 0 pairs closer than their padding

The route stage ran at 4 threads as ``ROUTE_FROM=clock_route``. Its global route skipped the 535 clock nets, the repair at global route ran with the 4,986 cells on clock nets fixed in place, and the detailed router ended with no markers after its sixth iteration. The clock wires came out as they went in::

    detailed route: 0 violations
    clock wires before global routing: M2 5208 M3 5937 M4 859 M5 925 M6 507 via 18103
    clock wires after detailed routing: M2 5208 M3 5937 M4 859 M5 925 M6 507 via 18103

The reference is the build's routed database, ``route.odb`` with ``route.spef``, timed with the route stage's own corner report. Its global-route figures are those of ``runs/slice_layout.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build (route stage from ``cts.odb``)
     - First route from ``clock_route.odb``
     - Route from ``clock_route.odb`` with the fix
   * - Trunk shapes off M5 and M6
     - 244 on 78 nets
     - not measured (route stopped)
     - 0
   * - Leaf shapes off M2 to M4
     - 10 on 2 nets
     - not measured (route stopped)
     - 0
   * - Global route, before repair, SS setup / FF hold (ps)
     - +57.0 / -4.1
     - +42.1 / +0.3
     - +42.7 / +0.3
   * - Global route, after repair, SS setup / FF hold (ps)
     - +39.6 / -3.6
     - +38.7 / +6.0
     - +42.7 / +6.0
   * - Detailed-route markers
     - 0
     - 13 after 13 iterations, stopped
     - 0 after 6 iterations
   * - Extracted, SS setup WNS (ps)
     - +70.2
     - not reached
     - +47.1
   * - Extracted, hold WNS SS / FF (ps)
     - +11.8 / -6.1 (TNS -9.0)
     - not reached
     - +4.6 / -8.0 (TNS -15.5)
   * - Run time
     - 48.7 min at 8 threads
     - 61 min at 4 threads up to the stop
     - 34.1 min at 4 threads

The rule now holds on a routed database, but the slice's timing at the route stage is worse than the build's: 23.1 ps less setup slack at SS and 1.9 ps more hold violation at FF. The worst setup path runs inside lane 2's aligner (``bits_q[125]`` to ``bits_q[119]``), with the launch clock at 257.7 ps and the capture clock at 231.7 ps, and the repair at global route did not move the SS setup figure (+42.7 ps before and after). The flops were barred from resizing during that repair, so the launching flop's QN drives its 10.8 fF at 143.9 ps of slew. We have not measured how much of the loss comes from the clock wires and how much from the repair, so the cause is open. The hold violations at FF are those that the ECO stage mends (below 8 ps, with a delay cell each).

The ECO and final stages ran after it at 4 threads (13.5 and 2.6 min). The ECO put a delay cell in front of 523 endpoints (403 in the build), its detailed router ended with no markers, and the rule holds on ``eco.odb`` and on ``final.odb`` with the same three lines as above. From the final stage's own sessions (``final_timing.rpt``, ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Build, setup / hold WNS
     - Route from ``clock_route.odb``, setup / hold WNS
   * - func SS
     - +70.1 / +15.1
     - +47.2 / +15.2
   * - func TT
     - +321.7 / +10.7
     - +329.5 / +11.1
   * - func FF
     - +398.4 / +7.5
     - +405.3 / +5.3
   * - shift SS
     - +1139.7 / +26.6
     - +1139.9 / +26.8
   * - shift FF
     - +1194.3 / +8.2
     - +1194.3 / +8.0

Every TNS is 0. The hold at FF after the ECO (+5.3 ps) is below the 6 ps that the slice keeps for flat timing.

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
- ``pin_access`` no longer takes ``-bottom_routing_layer`` (DRT-0511). The pins pass sets the layers with ``set_routing_layers``.

Two runs of the fix stood the obstructions of mirrored cells on the mirror image of their access points (``Route stage markers`` above). The route stage after each was run at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stage
     - Route stage markers by iteration
     - Outcome
   * - Obstructions in the leaf pass only, trunk wires of the first run kept
     - leaf pass 8.6 min, 0 violations
     - 10,973, 1,316, 799, 36, 7, 7, then 4 M2 shorts up to the 10th iteration
     - stopped in iteration 11, counted from 0 as the router counts (about 33 min of detailed routing), no marker report
   * - Obstructions in the leaf pass and a fifth trunk round for the four trunk nets that crossed a (mirrored) signal landing
     - round 5 7.1 min and leaf pass 7.1 min, 0 violations
     - 10,777, 1,346, 787, 23, 10, 10, 4
     - stopped in iteration 8; the same database routed again for seven iterations (35.5 min) gave the report below

All four shorts were at the A pin of an XNOR2x2 placed R180 or MX, for example::

    violation type: Short
    	srcs: net:_00516_ net:clknet_1_1__leaf_gen_lane\[2\].u_lane.u_predict.f_clk
    	bbox = (102.8110, 65.6820) - (102.9470, 65.7000) on Layer M2

The signal's V1 is at (102.933, 65.691) um, and the mirrored point (102.861, 65.799) um lies outside the pin. With the extra mirror, 40,249 of the 71,334 preferred points of mirrored cells fell outside their pin's bounding box, and none does without it.

Whole stage
-----------

The stage's script was later run as a whole for the first time, by hand in our own build folder at 4 threads, from ``build/slice/cts.odb`` of the build of commit 2a39cb3, with the scripts of commit 1d0d57d. The machine ran the top's clock-routing stage and another build beside it. By then the shared body had the top's changes (``runs/clock_layers_top.rst``, section ``Method``): the trunk rounds' global router routes the trunk nets on M5 and M6 alone, the first round routes every trunk net, later rounds route together only nets whose guides cross no other waiting net's window, and one net of each marker between two nets is torn up. The landing check between supply straps that came after that commit applies only to a level that names strap layers, and the slice names none, so it leaves the slice's passes as they were.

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
     - 0.1
   * - Pins pass
     - none
     - none
     - none
     - 1.1
   * - Trunk round 1
     - 160
     - 53 trunk shapes on 14 nets (50 on M4, 3 on M3), 15 nets torn up
     - 12, 1 of them not against obstructions (M5 spacing of a replay clock net to VDD)
     - 16.2
   * - Trunk round 2
     - 10 of the 15
     - 0
     - 0
     - 9.5
   * - Trunk round 3
     - 5
     - 0
     - 0
     - 9.8
   * - Leaf pass
     - 375
     - 0 trunk and 0 leaf shapes
     - 0
     - 15.1

The whole stage took 51.7 minutes. Every one of the 53 shapes of the first round lies in a window of another trunk net, and none of the 15 nets routed apart in the later rounds left its layers. ``scripts/check_rules.tcl`` on the stage's ``clock_route.odb``::

    clock trunks (M5-M6)   ok    160 routed and 0 guided of 160 nets, 0 shapes off their layers
    clock leaves (M2-M4)   ok    375 routed and 0 guided of 375 nets, 0 shapes off their layers
    padding                ok    9098 padded cells, 0 pairs closer than their padding

An earlier run with the scripts of commit eaf06a3, all but the list of off-layer shapes, before the spacing pass kept the orientation of cells that stay (303 cells moved, 13 without a site), gave the same rounds, shapes and tear-ups (16 markers after the first round) in 40.3 minutes on a less loaded machine. The route stage, ECO and final stage were not run on either database.

Slice build from the clock-routing stage
----------------------------------------

The slice's build now routes from the clock-routing stage's database (``ROUTE_FROM_slice`` in the Makefile), and the top's still from its tree. The slice was built through make from an empty build folder at 4 threads (``make THREADS=4 ROUTE_FROM=clock_route`` up to the ECO, then ``make THREADS=4 views-slice`` with the new default), on a machine that ran two other builds beside it. Synthesis to the clock tree gave the same reports as the build of commit 2a39cb3 at 8 threads. The clock-routing stage took 43.7 minutes through ``make clock-route-slice`` and gave the rounds, shapes and markers of ``Whole stage`` above, and the route stage took 34.0 minutes and ended with no markers and the clock wires unchanged::

    clock wires before global routing: M2 5096 M3 5937 M4 845 M5 903 M6 486 via 18037
    clock wires after detailed routing: M2 5096 M3 5937 M4 845 M5 903 M6 486 via 18037
    detailed route SS  setup WNS    63.3 TNS       0.0  hold WNS     3.0 TNS       0.0 ps
    detailed route FF  setup WNS   400.7 TNS       0.0  hold WNS    -9.0 TNS     -20.1 ps

Two faults stood between this database and a signed-off slice: FF hold below the 6 ps that the slice keeps after the ECO, and five delay cells of the route stage that face the wrong way.

Hold at FF
~~~~~~~~~~

The ECO of the first run put a delay cell in front of each of the 547 endpoints below 8 ps at FF (403 in the build) and still ended at +5.2 ps::

    eco            FF  setup WNS   405.0 TNS       0.0  hold WNS     5.2 TNS       0.0 ps

Three endpoints were below the margin after the ECO, one of them within 0.1 ps of it. The other two, ``gen_lane[0].u_lane.pix_row[3]_reg/D`` (+5.2 ps) and ``pix_row[8]_reg/D`` (+7.4 ps), had +9.1 and +8.5 ps on the routed database and so got no cell. The launch register of the first, ``u_predict.e_row_q[3]``, also drives the scan input of lane 2's ``code_escape_reg``, which got a delay cell. With the scan pin and its wire replaced by the delay cell's input, the QN net fell from 6.2 to 5.1 fF, the clock-to-output delay at FF from 43.0 to 40.6 ps and the inverter after it from 12.6 to 11.2 ps, so the path lost 3.9 ps that the ECO never saw. The second lost 1.1 ps with no change to its own nets, and we did not trace it further.

The larger number of endpoints comes from the clock tree, whose arrival times moved when its nets were routed on their own layers. At FF on the extracted route databases (scratch OpenSTA sessions, late arrival at each register clock pin):

.. list-table::
   :header-rows: 1

   * - Registers
     - Build, route from ``cts.odb`` (ps)
     - Route from ``clock_route.odb`` (ps)
   * - All 4,240, min / mean / max
     - 141.9 / 153.3 / 168.8
     - 144.2 / 153.8 / 170.7
   * - 1,613 on the ungated tree, mean
     - 153.4
     - 151.7
   * - 2,627 behind clock gates, mean
     - 153.2
     - 155.1
   * - Leaf nets, mean shift of each net's registers
     - -
     - -8.5 to +6.1 over 374 nets
   * - Worst clock pin slew (lane 1's ``hold_clk`` leaf)
     - 47.6
     - 57.3

The tree stage balanced the gated branches to the ungated registers on its estimate with M5's wire. With trunks on M5 and M6 and every leaf on M2 to M4, the ungated leaves came out up to 8.5 ps earlier and the branches behind the replay, hold and unpack gates up to 6.1 ps later, which eats into the hold of every path from an ungated register into a gated one. The cell moves of the spacing pass account for little of it: on placement estimates with the same wire, the 306 moved cells shift the register arrivals by -2.0 to +6.5 ps (median +1.0). The worst leaf, the ``hold_clk`` branch of lane 1, spans 18 um from its BUFx12 at one end, and the spacing pass moved that buffer 1.7 um further away (8.9 to 11.3 fF of wire). The route stage's repair at global route works on estimates and reads +6.0 ps at FF, where extraction of the routed database gives -9.0 ps.

The fix is in the ECO. After its extraction it counts the endpoints still below the margin and, if it added cells and some remain, runs again from its own database in a new session, up to three passes. The second pass gave three endpoints a cell and ended with none below 8 ps::

    pass 1: endpoints below 8.0 ps after extraction: 3
    endpoints below 8.0 ps: 3, delay cells added: 3, nets routed again: 6
    detailed route: 0 violations
    eco pass 2     FF  setup WNS   405.0 TNS       0.0  hold WNS     8.0 TNS       0.0 ps
    pass 2: endpoints below 8.0 ps after extraction: 0

Delay cells against their rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on that first build failed ``grid`` and ``lvs``, and we stopped the run after five minutes::

    FAIL  grid         5 of 7 items passed, 49 s
            fail connected/VDD: 10 pins and shapes are cut off: hold3902/VDD, hold3904/VDD, hold3914/VDD, hold3903/VDD, hold3909/VDD and 5 more
    FAIL  lvs          5 of 7 items passed, 113 s
            fail shorts: 2 shorts: VDD to VSS, VDD to VSS

The five cells are HB4xp67 delay cells of the route stage's hold repair, left in R0 on rows whose orientation is MX, so their VDD pin lies on the VSS rail and their VSS pin on the VDD rail. The route stage legalizes only the new cells below routed clock nets (``detailed_placement -incremental``), and that leaves a cell that needs no move in the resizer's R0. ``check_placement`` does not check orientation. The route stage now mirrors every movable core cell whose orientation does not fit its row in place, before the incremental global route ends, and reports the count. The ECO's own cells are placed by a plain ``detailed_placement`` and were all in their rows' orientation. The top's route stage has the same incremental legalization, and its route from the clock-routing stage (``runs/clock_layers_top.rst``) holds three HB4xp67 cells in R0 on MX rows.

Results
~~~~~~~

The second build reran the route stage with the mirror step, then the ECO in passes, the final stage and the views, through ``make THREADS=4 views-slice``. The route stage mirrored the five cells (``cells mirrored to fit their rows: 5``) and otherwise gave the figures of the first build, and the ECO again took 547 delay cells in its first pass and 3 in its second. The route stage took 28.6 minutes, the ECO's two passes 17.8 minutes, and the final stage and views 8.3 minutes. ``scripts/check_rules.tcl`` on ``final.odb``, as ``make check-rules`` runs it for the slice::

    clock trunks (M5-M6)   ok    160 routed and 0 guided of 160 nets, 0 shapes off their layers
    clock leaves (M2-M4)   ok    375 routed and 0 guided of 375 nets, 0 shapes off their layers
    padding                ok    9098 padded cells, 0 pairs closer than their padding
    PASS  rules (slice): clock trunks (M5-M6), clock leaves (M2-M4), padding

Timing is from the final stage's own sessions (``final_timing.rpt``, one mode and corner each), slews from scratch sessions on ``final.odb`` and ``final.spef`` in the same order, and the clock pin slew from ``final_clock.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of commit 2a39cb3 (route from ``cts.odb``, 8 threads)
     - This build (route from ``clock_route.odb``, 4 threads)
   * - Trunk shapes off M5 and M6, leaf shapes off M2 to M4
     - 244 and 10
     - 0 and 0
   * - Route stage, extracted, SS setup / FF hold (ps)
     - +70.2 / -6.1
     - +63.3 / -9.0
   * - Endpoints below 8 ps at FF before the ECO, delay cells
     - 403, 403
     - 547, 550 (547 and 3)
   * - ECO, FF hold after the first pass / the last (ps)
     - +7.5 / one pass
     - +5.2 / +8.0
   * - func SS, setup / hold (ps)
     - +70.1 / +15.1
     - +63.4 / +14.9
   * - func TT
     - +321.7 / +10.7
     - +330.0 / +10.5
   * - func FF
     - +398.4 / +7.5
     - +406.2 / +8.0
   * - shift SS
     - +1139.7 / +26.6
     - +1139.9 / +26.6
   * - shift TT
     - +1176.0 / +15.2
     - +1176.1 / +15.2
   * - shift FF
     - +1194.3 / +8.2
     - +1194.3 / +8.0
   * - Worst slew (ps, limit 320), at FF on ``_38793_/B1``
     - 318.7
     - 290.6, no pin over 300 in either mode at any corner
   * - Clock pin slew at TT (ps, limit 60)
     - 48.0
     - 57.6
   * - Register clock arrival at SS, min / mean / max (ps)
     - 231.0 / 247.6 / 267.3
     - 232.4 / 249.0 / 270.9
   * - Design area
     - 7,435 um2, 57.2%
     - 7,497 um2, 57%
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL on ``record`` alone, 28 checks passed

``signoff run signoff/dcmp_slice.toml -j 4 --out build/signoff_clk2``, without ``--record``, passed 28 checks and failed one::

    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 1.6387e+05, recorded as 1.6785e+05 (within 3.36e+03)
    SIGNOFF FAIL dcmp_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check holds the run's figures to those of the last recorded run in ``runs/signoff.csv``, the build of commit 2a39cb3 routed from the tree. The wire length fell by 2.4% where the check allows 2%, since the signals are now routed around clock wires on their own layers. Every other recorded figure stayed within its tolerance. The slice is therefore not signed off until a run with ``--record`` writes this build's figures. Among the checks that passed: setup +63.4 ps (func, SS), hold +8.0 ps (FF, both modes), IR drop 0.39%, port skew 16.2 ps, clock slew 57.6 ps at TT, 0 DRC markers in the judged rules, LVS and routing clean, 31.4 mW, and 26 of 30 mutants caught (86.7%).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The build ran at 4 threads. The Makefile pins 8, and a build at 8 threads routes differently, so ``make signoff`` will not give exactly these figures, and it was not run. No run with ``--record`` was made.
- The top was not built on these views, so flat timing across the levels, the clock insertion window and the Liberty check were not run on this slice.
- The clock pin slew of the ``hold_clk`` leaf of lane 1 keeps 2.4 ps to sign-off's 60 ps at TT. Splitting that leaf needs the tree stage and the clock-routing stage run again, and was not tried.
- The route stage's repair at global route works on estimates, which on this database read FF hold 15 ps better than extraction. The ECO mends the difference, and the estimate was not improved.
- The ECO stops after three passes or after a pass that adds no cell, and the endpoints that it leaves are listed in ``eco.rpt``. Only two passes have run.

Open points
-----------

- The stage ran through ``make clock-route-slice`` at 4 threads only (``Slice build from the clock-routing stage``), so the pinned 8 threads are untried.
- The route stage from ``cts.odb``, which the build uses, was not run again. Its commands change only when the database holds routed nets, and it reads no other input.
- The FF hold lost at the route stage comes from the clock arrivals of the routed tree (``Slice build from the clock-routing stage``). The setup loss (+63.3 ps against +70.2 ps after extraction) was not traced.
- Only the preferred access point of each signal pin is kept free. Four points were left open beside clock pins' landings, and the router found other points for them. A signal pin whose every point is covered would again end in a short that no iteration clears.
- The obstructions use the kit's VIA12 landing and the M2 end-of-line spacing as fixed numbers. The windows, the 0.3 um spacing and the 2 um clearance between the nets of a round are single trials. 13 clock cells found no free site within reach and kept their places.
- The route stage's new cells and the ECO's delay cells are placed after the clock wires, and nothing keeps their pins clear of them. In this run the routers found a way to all of them.
- The route stage of the earlier runs wrote a congestion report into the working folder under the name ``-placement -global_routing``, with the one overflow at (98.6, 10.3) um on two clock nets' usage. We removed it after every run. The builds through make wrote none, and the cause was not looked into.

The top needs the same stage with M2 to M5 blocked in the trunk rounds (trunks on M6 and M7), a window at each slice's clock pin on M5, and the reserved M7 tracks kept as obstructions throughout. The top has 894 trunk nets, many of them short nets between delay buffers and into clock gates and slice pins, so the rounds there would be many more and each takes about 8 minutes of router set-up and iteration even for one net. Whether the double spacing on M6 and M7 converges beside the reserved tracks is not known.
