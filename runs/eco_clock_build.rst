Build with the top's ECO clock rounds
=====================================

This build is the first whole build since the top's tree stage gives far groups of a leaf net their own leaf buffer (commit d0df071), the tree and the ECO take the slice's insertion as seen flat (commit 35fca1f), the route stage legalizes with unchanged cells locked (commit e50ba5d), and the ECO routes the trunk nets that it changes in the clock-routing stage's own trunk rounds (commit 37ecf5c). Its top leaves no clock shape off its layers (the rule check passes at both levels for the first time), passes flat timing in all four sessions, and misses sign-off on one routing marker and on 0.65 ps of clock slew at TT, both from the ECO's clock work. The fixes for both, and for four registers 2.8 ps below the insertion window, are in commits c5e5bf8 and 0871037, and the top's ECO and later stages were built again on them (second part below).

How it was built
----------------

``make signoff`` in a clean clone at commit 5daf359, with a new, empty build folder, at 8 threads for the slice and 12 for the top (``THREADS_TOP``, commit 60592ea). The machine ran nothing else but a ``make ci`` of 9 minutes during the slice's first stages.

- The slice's stages, its views and its sign-off run with ``--record``, and the top up to its route stage, ran at 5daf359.
- The top's ECO stopped on EST-0104 (below). The clone was moved to commit 7076afa, which fixes it, and the rest was run as the last two steps of ``make signoff`` run it: ``make views-top``, then ``make -k -j 2 signoff-top checks``. ``make signoff`` itself was not restarted, since it reruns the slice's sign-off run (a phony target) beside the top's ECO. A first restart was stopped a minute after it began, and with it that slice run, which emptied the slice's sign-off folder; the top's ``levels`` check below fails for that reason alone.

Stamps follow content, so every stage before the top's ECO has the same inputs at 5daf359 and 7076afa, and this build is the one that ``make signoff`` at 7076afa gives for them.

.. list-table:: Stage times (wall clock)
   :header-rows: 1

   * - Stage
     - Time
   * - Slice: synthesis to clock tree
     - 5 min
   * - Slice: clock routing, route, ECO and final, views and GDS
     - 16, 12, 11 and 3 min
   * - Top: synthesis to clock tree
     - 10 min
   * - Top: clock routing (spacing, pins, 8 trunk rounds, leaf pass)
     - 48 min
   * - Top: route
     - 21 min
   * - Top: ECO, second start (its clock rounds 25 min of it)
     - 55 min
   * - Top: fix (two passes), final and views
     - 25, 6 and 3 min
   * - Top: sign-off run beside the own checks
     - 27 min, the mutant check 1,535 s of it

With the ECO's stop and restart (about 8 minutes) left out, ``make signoff`` comes to about 4 hours, where the release build took 4 hours 22 minutes at 8 threads without the clock-routing stages.

Slice
-----

``SIGNOFF PASS`` with ``--record``, 28 checks. Its figures are equal to those of the clock-routing build (commit 113b7b7): setup +63.4 ps, hold +8.0 ps, 163,870 um of wire, 31.4 mW. ``runs/signoff.csv`` came out unchanged.

Top, by stage
-------------

Tree stage: setup +5.2 ps and hold -1.7 ps on estimates, registers 560.6 to 614.8 ps at SS (mean 588.2 ps), slice clock pins 359.6 to 360.0 ps against a target of 372.1 ps (582.5 to 582.9 ps as seen flat). These are the figures of the previous build of the same scripts at 8 threads: the top's placement and tree came out the same at 12 threads.

Clock-routing stage::

    1573 clock cells, 1129 moved apart, 24 without a free site in reach, 9 moved up to 240 sites and 16 rows for a landing clear of the straps
    pins pass: 94106 signal and 11642 clock access points on M1
    trunk round 1: 874 nets routed, 273 shapes off M6 and M7, 0 nets across signal access points, 62 markers (1 not against the round's obstructions), 59 nets torn up, 59 waiting
    trunk round 2: 31 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 28 waiting
    ...
    trunk round 8: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 0 waiting
    leaf pass: 0 violations

Route stage, the first run of the legalization with unchanged cells locked (commit e50ba5d)::

    global route   SS  setup WNS    -5.1 TNS      -5.1  hold WNS  -108.4 TNS   -4859.1 ps
    cells locked for legalization: 22777
    cells mirrored to fit their rows: 0
    repaired       SS  setup WNS     1.0 TNS       0.0  hold WNS     0.8 TNS       0.0 ps
    clock layers: 0 trunk nets off M6 and M7, 0 leaf nets off M2 to M4
    detailed route: 0 violations
    detailed route SS  setup WNS    46.1 TNS       0.0  hold WNS   -15.8 TNS     -30.0 ps
    detailed route FF  setup WNS   253.9 TNS       0.0  hold WNS   -11.3 TNS    -597.8 ps

The placement check after the repair passed, where the build before stopped with DPL-0011.

ECO, first start: it stopped at its first early-net delay buffer::

    [ERROR EST-0104] inconsistent parasitics state
    ... "rsz::insert_buffer_before_loads_cmd $net $loads $buffer_cell $x $y $has_loc ..."
        (procedure "insert_buffer" line 59)

The resizer refuses a command while its estimator holds nets changed outside its own commands, and the routed nets keep their SPEF. Here ``replace_cell`` of the clock balance had changed them; the ECO's later steps also move cells between the resizer's commands. Commit 7076afa sets the parasitics up again (placement estimates, then the routed SPEF over them) before each of the resizer's commands that follow such changes, and makes each loop's own database changes (clock net types, new places) after its last ``insert_buffer``. A scratch session with the error's stack (``catch`` around the script) found the command. The build's ``eco.rpt`` lines of the second start::

    clock balance: mean register arrival 575.0 ps at SS
    clock balance: 9 cells strengthened, 16 early leaf nets delayed, 0 slice delay buffers, mean now 572.1 ps
    hold endpoints below 5.0 ps: 2710, delay cells added: 2710
    new or resized cells: 2792, nets routed again: 5577
    clock rounds: 29760 wires destroyed, 309887 guides kept, 19 changed trunk nets
      trunk round 1: 19 nets routed, 0 shapes off M6 and M7, ..., 7 markers (5 not against the round's obstructions), 3 nets torn up, 3 waiting
      trunk round 4: 1 nets routed, 0 shapes off M6 and M7, ..., 2 markers (1 not against the round's obstructions), 0 nets torn up, 0 waiting
    clock rounds end with markers (FLW-70)
    route session: 1566 FIXED clock wires kept, 19 changed trunk nets among them routed in the clock rounds, 0 changed leaf clock nets routed on M2 to M4
    detailed route of all 29760 routed nets again: 0 violations
    eco            SS  setup WNS    42.8 TNS       0.0  hold WNS     3.4 TNS       0.0 ps
    eco            FF  setup WNS   253.1 TNS       0.0  hold WNS    -1.9 TNS      -1.9 ps

The clock-slew step found no clock pin over 57 ps at TT on the routed database before the ECO, so it changed nothing. The last trunk round's marker not against its obstructions is an M5 spacing between VDD and ``clknet_delay6944``; commit 5daf359 turned FLW-70 into a warning, so the ECO went on.

Fix stage::

    pass 1: hold endpoints below 2.0 ps at FF or SS: 2, delay cells added: 2 (0 of them BUFx2)
    pins over 290.0 ps at SS after slew repair: 0 nets, buffers added: 0
    pass 1 detailed route 1 stopped on u_distributor.entry_list\[70\]_reg/SE, whose net net6718 is routed again
    pass 1 detailed route 2 stopped on u_gatherer.gen_lane\[4\].entry\[134\]_reg/SE, whose net net6657 is routed again
    pass 1 detailed route: 0 violations
    pass 1 fixed   SS  setup WNS    42.8 TNS       0.0  hold WNS     8.1 TNS       0.0 ps
    pass 1 fixed   FF  setup WNS   253.1 TNS       0.0  hold WNS     3.0 TNS       0.0 ps
    pass 2: no delay cells, the first pass's database is kept

Top sign-off
------------

::

    fail slew/func/TT: 60.654 ps (at most 60), u_cfg_bridge.core_down_reg/CLK; 3 of 8309 pins over
    fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VDD and clknet_delay6944 at 105.444 146.175 um
    fail dcmp_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dcmp (not signed off): 26 passed; failed: routing, levels; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup +42.8 ps at SS, hold +3.0 ps at FF (+8.1 ps at SS), port skew 33.3 ps, 476,704 um of wire, DRC 0 in 280 of 1,400 windows, LVS and electrical pass. The power (6.0 mW) and IR drop (0.35%) of this run leave out the slices, whose sign-off run was missing, and are not the design's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rules, slice and top
     - pass at both levels: 0 trunk and 0 leaf shapes off their layers, padding and the reserved M7 tracks clear (the clock-routing build: 47 trunk shapes at the top)
   * - Outline, Vt mix, four-state, LEF tracks
     - pass (2,556 of 2,556 reserved tracks open over the whole height)
   * - Scan shift
     - pass: slice 4 chains of 1,059 to 1,060 flops, top 40 chains of 117 to 1,170 flops
   * - Flat timing
     - pass in all four sessions: func SS setup +43.3 ps and hold +9.2 ps, func FF hold +3.0 ps, shift likewise
   * - Clock insertion, flat, SS
     - fail: 4 of 42,166 pins outside, at 542.2 to 542.4 ps; registers 542.2 to 599.3 ps, SRAMs 570.2 to 581.8 ps (the clock-routing build: 20,856 pins below the window)
   * - Liberty against flat
     - fail, as before: input setup +86.6 ps and hold -80.6 ps at SS (scalar views)

Causes of the three misses
--------------------------

Read from the build's databases in sessions of their own (clock path at SS and TT, the net of each pin before and after the ECO):

- Clock slew at TT: ``u_cfg_bridge.core_down_reg`` sits on a leaf of 16 registers from x = 187 to 243 um. Before the ECO a BUFx8 leaf buffer drove it, at 43.6 ps of slew at TT. The ECO's early-net step put a BUFx4 delay buffer in front of all 16, and the slew rose to 60.7 ps. The clock-slew step had judged the routed database before the ECO and could not see it.
- Clock insertion: ``cfg_req[5]_reg`` and three neighbours share a leaf of 20 registers. The early-net step moved the 15 below 550 ps behind a delay buffer, and the leaf buffer, left with 5 loads (4.6 fF instead of 15.5 fF), drove them 9 ps faster: 586.2 to 577.1 ps late at SS, 542.2 to 542.4 ps as the mean of early and late.
- Routing marker: the ECO's new delay buffer ``eco_clock_delay_149501`` was legalized with its input pin under a VDD strap. The clock-routing stage's spacing pass keeps every tree cell's trunk pins where they have a landing clear of the straps, but the ECO's clock rounds did not run it.

Fixes:

- Commit 0871037: an early leaf net's delay buffer takes all registers of the net, unless one would then come within 35 ps of the window's end, and it is as strong as the net's buffer driver (a BUFx8 for more than 8 registers behind a clock gate).
- Commit c5e5bf8: the ECO's clock rounds start with a new pass of the clock-routing stage, ``eco_space``, which moves each clock buffer or inverter whose nets are all changed clock nets to a site where its trunk pins have landings clear of the straps, with the spacing pass's search, and keeps every other cell where it stands. On this build's ECO database it moved 16 of 20 such cells, among them ``eco_clock_delay_149501`` (0.8 um down and into the next row). The stage's own passes are unchanged: the slice's clock-routing stage run at c5e5bf8 in a scratch folder wrote a ``clock_route.odb`` equal to the byte to this build's.

Second part: the ECO again at commit 0871037
--------------------------------------------

In the same build folder, at commit 0871037 (with c5e5bf8), ``make -o build/slice/clock_route.sha256 -o build/top/clock_route.sha256 views-top`` ran the top's ECO, fix, final and view stages again. ``-o`` kept the clock-routing stages of both levels, whose stamps change with ``flow/clock_route.tcl``; the scratch run above shows the slice's stage equal to the byte, and the slice's stage, run again in the build folder by ``make signoff-slice``, wrote the same database, so no later slice stage ran. The top's clock-routing stage was not run again at c5e5bf8. ``make signoff-slice`` gave ``SIGNOFF PASS`` with 28 checks again, and then ``make -k -j 2 signoff-top checks`` ran.

ECO::

    clock balance: 9 cells strengthened, 16 early leaf nets delayed (16 with all their registers), 0 slice delay buffers, mean now 572.0 ps
    hold endpoints below 5.0 ps: 2708, delay cells added: 2708
    new or resized cells: 2790, nets routed again: 5573
    [INFO FLW-0071] ECO spacing: 25 clock cells on changed trunk nets, 21 moved apart, 2 without a free site in reach, 1 moved up to 240 sites and 16 rows for a landing clear of the straps
    clock rounds: 29762 wires destroyed, 309937 guides kept, 23 changed trunk nets
      trunk round 1: 23 nets routed, 9 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 1 nets torn up, 1 waiting
      trunk round 2: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 0 waiting
      leaf pass: 0 violations
    detailed route of all 29762 routed nets again: 0 violations
    eco            SS  setup WNS    43.7 TNS       0.0  hold WNS     3.9 TNS       0.0 ps
    eco            FF  setup WNS   268.8 TNS       0.0  hold WNS     2.8 TNS       0.0 ps

Fix stage: pass 1 put one delay cell in, the router ended with 0 violations, setup +43.3 ps and hold +8.9 ps at SS, hold +2.8 ps at FF; pass 2 found nothing below its margin.

Own checks on this build: the rule check passes at both levels again, and flat timing in all four sessions (func SS setup +42.6 ps, hold +9.3 ps; FF hold +2.8 ps); outline, Vt mix, four-state, scan shift at both levels and the LEF's tracks pass. Clock insertion fails on 30 of 42,166 pins at 539.5 to 545.0 ps, all top-level registers (among them registers of the leaf of ``clkbuf_leaf_13_clknet_root_regs`` that carried the slew miss, whose delay buffer is now a BUFx8 like that driver); the SRAMs lie at 570.4 to 582.3 ps. The delay buffers, now as strong as their nets' drivers, delay their nets less than the BUFx4 did, and the ECO does not time the nets again after adding them; that is the next work on this check. The Liberty check fails as before (input setup +84.9 ps and hold -79.0 ps at SS).

Top sign-off of the second part
-------------------------------

The run of ``make -k -j 2 signoff-top checks`` failed on one item alone, the pending row of the TT clock slew, under which nothing failed any more::

    fail pending/slew/*/TT: nothing fails under the pending row dcmp:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL dcmp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

With that row and the rule check's row removed from ``signoff/pending`` (commit 6c2e40a), ``signoff run signoff/dcmp.toml -j 6 --record --out build/signoff2/dcmp`` on the same databases gave::

    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +43.3 ps at SS, hold +2.8 ps at FF (+8.9 ps at SS), port skew 29.3 ps, clock slew 53.9 ps at TT, IR drop 1.35%, 257.1 mW, 476,730 um of wire, 0 router violations, DRC 0, LVS and levels pass. ``runs/signoff.csv`` takes the top's rows of this run. It is the first top sign-off pass since release 1.0, and the first with the clock-layer rule met at both levels. Our own checks still fail on clock insertion (30 pins) and the Liberty views, which stay in ``signoff/pending``, so the build is not yet one ``make signoff`` that passes everything, and it was built in the two parts described above rather than in one run.
