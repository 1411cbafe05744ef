Physical runs
=============

Each row is one run that decided something. Setup is at SS and hold at FF, in ``func``, in ps. Overflow is the global router's, DRC the detailed router's or sign-off's markers, and area the level's own cells and macros. A dash means that the stage does not give the figure. The record named in the last column gives the scripts, the commit and the causes.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2) and utilization
     - Run and record
   * - Slice, placement
     - +112.7
     - 0
     - -
     - -
     - -
     - 7,129, 54.4%
     - ``make place-slice``, commit 086c509, this table
   * - Slice, routed and filled (sign-off)
     - +70.1
     - 0
     - +7.5
     - 0
     - 0
     - 7,435, 57.2%
     - ``signoff run signoff/dcmp_slice.toml``, ``runs/slice_signoff.rst`` and ``runs/slice_layout.rst``
   * - Top, placement at 8 threads
     - +16.6
     - 0
     - -
     - -
     - -
     - 4,344 of its own, 83% of the rows
     - synthesis to placement with the scripts of commit 98612e5, this table
   * - Top, placement at 4 threads
     - +1.7
     - 0
     - -
     - -
     - -
     - 4,361 of its own
     - scratch run of ``flow/*_top.tcl`` at 4 threads, ``runs/top_route.rst``
   * - Top, clock tree
     - -160.4
     - -2,792
     - -2.2
     - -
     - -
     - 4,860 of its own
     - scratch run, ``runs/top_route.rst``
   * - Top, global route after repair
     - -184.9
     - -5,306
     - +0.6 (SS) / 0.0 (FF)
     - 0
     - -
     - -
     - scratch run, ``runs/top_route.rst``
   * - Slice, whole flow from an empty build folder (sign-off, ``--record``)
     - +70.1
     - 0
     - +7.5
     - 0
     - 0
     - 7,435, 57.2%
     - ``make views-slice``, commit 922085e; ``SIGNOFF PASS``, ``runs/slice_signoff.rst``
   * - Top, clock tree (make, 8 threads)
     - +7.6
     - 0
     - -2.0 (SS)
     - -
     - -
     - 5,020 of its own
     - ``make views-top``, scripts of commit 6759a9b, ``runs/top_closure.rst``
   * - Top, global route after repair
     - -2.9
     - -8.1
     - -7.0
     - 0
     - -
     - -
     - same run
   * - Top, detailed route, extracted
     - +46.2
     - 0
     - -58.5
     - 0
     - 0
     - 5,066 of its own, 83% of the rows
     - same run, ``runs/top_signoff.rst``
   * - Top, ECO and final, one session a corner
     - -38.8
     - -97.9
     - -34.9
     - -
     - 177 (router); 800 V8 markers (sign-off DRC)
     - 5,222 of its own
     - same run; ``SIGNOFF FAIL``, ``runs/top_signoff.rst``
   * - Top, third build, placement (58 um stream window)
     - +4.7
     - 0
     - -
     - -
     - -
     - 111,765 with the slices, 83%
     - ``make views-top``, scripts of commit 4ff67e6, ``runs/top_third_build.rst``
   * - Top, third build, clock tree with split gates (58 um window)
     - -17.9
     - -336.7
     - -3.1
     - 60,262 (global route, no rounds)
     - -
     - -
     - same run; global route still ripping up after 15 rounds, stopped
   * - Top, third build, placement (123 um window)
     - -40.5
     - -508.8
     - -
     - -
     - -
     - -
     - ``make views-top``, scripts of commit f593a5d, ``runs/top_third_build.rst``
   * - Top, third build, placement (123 um window, read select kept apart)
     - +9.7
     - 0
     - -
     - -
     - -
     - -
     - ``make views-top``, scripts of commit fc9d0ae, ``runs/top_third_build.rst``
   * - Top, third build, clock tree of that placement
     - -236.6
     - -5,842.8
     - -2.0
     - -
     - -
     - -
     - same run; lane 23's registers on a copy of the root buffer at 255 ps, stopped
   * - Top, third build, clock tree with branches sought from the port (scratch)
     - -20.2
     - -198.5
     - -2.0
     - -
     - -
     - -
     - scratch run from the same placement; registers 497.3 to 619.2 ps, slice pins 367 ps
   * - Top, third build, clock tree with end buffers at the slice pins and ungated registers padded (scratch)
     - +6.0
     - 0
     - -
     - -
     - -
     - -
     - scratch run from the same placement, SS alone; registers 590 to 680 ps late arrival, slice pins 364.5 ps, ``runs/top_fourth_build.rst``
   * - Top, third build, global route of the tree of commit 251cb99 (scratch, three rounds)
     - -
     - -
     - -
     - 77,615
     - -
     - -
     - scratch run; 48,353 of it over the lower slice row beside the stream window, ``runs/top_fourth_build.rst``
   * - Top, fourth build, placement
     - +86.8
     - 0
     - -
     - -
     - -
     - -
     - ``make views-top``, scripts of commit 4efa860, ``runs/top_fourth_build.rst``
   * - Top, fourth build, clock tree
     - +7.1
     - 0
     - -3.1
     - -
     - -
     - -
     - same run; registers 561.3 to 625.3 ps (mean 579.9), slice pins 326.5 ps (574.3 ps flat), 2,620 hold buffers
   * - Top, fourth build, global route, after repair
     - +16.6
     - 0
     - 0.0
     - 0
     - -
     - -
     - same run; -75.0 ps setup and -80.4 ps FF hold before the repair
   * - Top, fourth build, detailed route, extracted (both corners in one session)
     - +19.9
     - 0
     - -17.8
     - 0
     - 1
     - 112,336, 84%
     - same tree, route stage with the router capped at 12 iterations (this commit); the uncapped run was stopped at iteration 60 with 1 violation
   * - Top, fourth build, ECO before its router (SS alone; FF alone for hold)
     - +33.1
     - 0
     - -17.4 before, 2,253 delay cells
     - -
     - -
     - -
     - ``make views-top``, scripts of commit cbaded5; the router stopped on DRT-1231 and the whole-block fallback was stopped, ``runs/top_fourth_build.rst``
   * - Top, fourth build, ECO routed again as a whole, extracted (one corner a session)
     - -25.2
     - -37.9
     - +2.0
     - -
     - 1
     - -
     - ``make views-top``, scripts of commit 498bb25; 47 min of detailed routing at 8 threads, ``runs/top_fourth_build.rst``
   * - Top, fourth build, sign-off
     - -25.2
     - -
     - +1.6
     - -
     - 0 judged
     - 135,153 die
     - ``signoff run signoff/dcmp.toml --record`` on commit 498bb25: SIGNOFF FAIL, open slack, clocks (clock slew 75.2 ps at TT) and electrical (57 slew pins); IR and DRC pass, ``runs/top_fourth_build.rst``
   * - Top, fourth build, second ECO (one corner a session), then sign-off without ``--record``
     - -14.6
     - -20.1
     - -12.5
     - -
     - 1
     - -
     - ``make views-top``, scripts of commit d3d95e6; sign-off open slack and electrical (7 slew pins), clocks pass, ``runs/top_fourth_build.rst``
   * - Top, fourth build, fix stage on the second ECO's routed database (one corner a session)
     - +5.1
     - 0
     - 0.0
     - -
     - 1
     - -
     - ``flow/eco_fix_top.tcl`` by hand at 8 threads in a scratch folder (scripts of commit d4566cf); 2 delay cells out, 16 in, 4 slew pins left; final stage and sign-off not run, ``runs/top_fourth_build.rst``. Void: the stage left its new nets without wires, so they were timed as ideal (``runs/clean_signoff.rst``)
   * - Slice, ``make signoff`` from an empty build folder (sign-off)
     - +70.1
     - 0
     - +7.5
     - 0
     - 0
     - 13,329 die
     - ``make signoff``, commit 2a39cb3: SIGNOFF PASS, 28 checks, every figure as before, ``runs/clean_signoff.rst``
   * - Top, ``make signoff`` build, fix stage after its mend (one corner a session, every net routed)
     - +4.5
     - 0
     - +2.0
     - -
     - 1
     - -
     - ``make views-top`` with the fix stage of commit 88757b4 on the ECO database of commit 2a39cb3's build; 48 delay cells (32 BUFx2), 7 slew buffers, 143 nets routed again, ``runs/clean_signoff.rst``
   * - Top, same build, sign-off
     - +4.5
     - -
     - +2.0
     - -
     - 0 judged
     - 135,153 die
     - ``signoff run signoff/dcmp.toml --record``: SIGNOFF PASS, 29 checks, IR drop 1.35%, 257.1 mW, ``runs/clean_signoff.rst``
   * - Top, fourth build's tree, clock-routing stage of two trunk rounds, then detailed route, extracted (both corners in one session)
     - +55.8
     - 0
     - -27.3
     - 0
     - 0
     - 112,265, 84%
     - passes and route stage (``ROUTE_FROM=clock_route``) by hand at 6 threads; 989 trunk shapes off M6 and M7, 0 leaf shapes; the build still routes from the tree, ``runs/clock_layers_top.rst``
   * - Top, tree of commit 2a39cb3, whole clock-routing stage (eight trunk rounds), then detailed route, extracted (both corners in one session)
     - +41.3
     - 0
     - -9.9
     - 0
     - 0
     - 112,265, 84%
     - stage (commit 2bc72f8) and route stage (``ROUTE_FROM=clock_route``) by hand at 6 threads; 0 trunk and 0 leaf shapes off; the stage stopped with FLW-59 on one M6 short between two clock nets, left in the FIXED wires; the build still routes from the tree, ``runs/clock_layers_top.rst``
   * - Top, fix stage with hold at SS and input-port hold judged flat (one corner a session), then final stage (scratch)
     - +4.5
     - 0
     - +2.0
     - -
     - 1
     - -
     - ``flow/eco_fix_top.tcl``, final and views stages by hand at 4 threads on a copy of the ECO database of commit 2a39cb3's build; 49 delay cells (32 BUFx2), one HB1 more at ``u_gatherer.gen_lane[2].entry[160]_reg/SI``; flat timing passes with SS hold +3.9 ps in both modes, sign-off's slack, clocks and electrical pass, ``runs/flat_hold.rst``
   * - Slice, release build (sign-off)
     - +70.1
     - 0
     - +7.5
     - 0
     - 0
     - 13,329 die
     - ``make signoff`` from an empty build folder, scripts of commit 35248da: SIGNOFF PASS, 28 checks with ``--record``, 29 with ``--release``; final database equal to the byte to that of commit 2a39cb3's build, ``runs/release_build.rst``
   * - Top, release build, fix stage and sign-off
     - +4.5
     - 0
     - +2.0
     - -
     - 1 routed, 0 judged
     - 135,153 die
     - same ``make signoff``: 49 delay cells (32 BUFx2), SIGNOFF PASS, 29 checks with ``--record``; flat timing passes (SS hold +3.9 ps), ``runs/release_build.rst``
   * - Slice, routed from the clock-routing stage, ECO in two passes (sign-off)
     - +63.4
     - 0
     - +8.0
     - 0
     - 0
     - 7,497, 57%
     - ``make THREADS=4 views-slice`` from an empty build folder with the slice's route from ``clock_route.odb``, then ``signoff run signoff/dcmp_slice.toml -j 4``: 28 checks passed, SIGNOFF FAIL on ``record`` alone (wire length 2.4% below the recorded tree-routed build, 2% allowed); 0 trunk and 0 leaf shapes off, worst slew 290.6 ps, ``runs/clock_layers.rst``
   * - Slice, clock-routing build, 8 threads (sign-off)
     - +63.4
     - 0
     - +8.0
     - 0
     - 0
     - 7,497, 57%
     - ``make signoff``, commits 1eda776 and 516c551: SIGNOFF PASS with ``--record``, 28 checks, 0 trunk and 0 leaf shapes off, ``runs/clock_route_build.rst``
   * - Top, route from the tree on that slice
     - -1,491.2
     - -27,499.7
     - -180.5
     - 0
     - 1
     - 112,268, 84%
     - ``make signoff`` at commit 1eda776: 94 nets routed round the die by the incremental global route, ECO stopped on GRT-0703, ``runs/top_route_detours.rst``
   * - Top, route from its clock-routing stage
     - +39.6
     - 0
     - -14.0
     - 0
     - 0
     - 112,204, 83%
     - ``make signoff`` at commit 516c551: 0 trunk and 0 leaf shapes off, ``runs/clock_layers_top.rst``
   * - Top, clock-routing build, ECO, fix and sign-off
     - +41.1
     - 0
     - -47.9
     - 0
     - 0
     - 112,204, 83% after routing
     - ``make signoff`` at commit 113b7b7 on the same route: SIGNOFF FAIL on ``slack`` (one FF hold endpoint) and ``clocks`` (5 pins at 66.3 ps of slew at TT), 47 trunk shapes off, ``runs/clock_route_build.rst``
   * - Top, the same with hold cells kept through the fix stage's slew repair
     - +39.9
     - 0
     - -3.6
     - 0
     - 0
     - 112,204, 83% after routing
     - ``make signoff`` at commit 5307e95 from the same ECO database: SIGNOFF OPEN, ``slack`` and ``clocks`` on the pending list, ``runs/clock_route_build.rst``
   * - Top, the same with the fix stage in two passes
     - +28.3
     - 0
     - +2.0
     - 0
     - 0
     - 112,204, 83% after routing
     - ``make signoff`` with the fix stage of commit 5ffecc0 from the same ECO database: ``slack`` passes but for its stale pending row, ``clocks`` open on the same 5 TT pins, flat timing passes, ``runs/clock_route_build.rst``
   * - Top, clock tree with leaf-net groups and the slice insertion as seen flat
     - +5.3
     - 0
     - -1.7
     - -
     - -
     - -
     - ``make signoff`` in a build folder of its own with the scripts of commit 35fca1f on the fix stage of 5ffecc0: tree stage (3 leaf-buffer copies, 6 moves, 216 dummy loads) and clock-routing stage (0 shapes off), then the route stage stopped on DPL-0011 after incremental legalization, fixed in commit e50ba5d; ``runs/clock_insertion.rst``
   * - Slice, build of the ECO clock rounds, 8 threads (sign-off)
     - +63.4
     - 0
     - +8.0
     - 0
     - 0
     - -
     - ``make signoff`` from an empty build folder at commit 5daf359: ``SIGNOFF PASS`` with ``--record``, 28 checks, figures equal to the clock-routing build's; ``runs/eco_clock_build.rst``
   * - Top, route stage with unchanged cells locked for legalization, 12 threads
     - +46.1
     - 0
     - -11.3
     - 0
     - 0
     - -
     - the same build: 22,777 cells locked, placement check passed, 0 clock nets off their layers; ``runs/eco_clock_build.rst``
   * - Top, ECO with its own clock rounds, fix and sign-off
     - +42.8
     - 0
     - +3.0
     - 0
     - 1
     - 112,243, 84% after the route stage
     - the same build from the ECO on at commit 7076afa (the ECO first stopped on EST-0104): ``SIGNOFF FAIL`` on one M5 spacing marker of an ECO clock buffer, TT clock slew 60.654 ps (3 pins) and ``levels`` (the slice's run folder had been emptied); rule check passes at both levels, flat timing passes, 4 pins 2.8 ps below the insertion window; ``runs/eco_clock_build.rst``
   * - Top, the ECO again with c5e5bf8 and 0871037, fix and sign-off
     - +43.3
     - 0
     - +2.8
     - 0
     - 0
     - -
     - the same build folder from the ECO on at commit 0871037: ``SIGNOFF PASS``, 29 checks, with ``--record`` (after the stale TT slew row was removed from the pending list), clock slew 53.9 ps at TT, rule check and flat timing pass, clock insertion misses on 30 pins (539.5 to 545.0 ps); ``runs/eco_clock_build.rst``
   * - Slice, build of commit 75b1e76 from an empty folder, 8 threads (sign-off)
     - +63.4
     - 0
     - +8.0
     - 0
     - 0
     - 13,329 die
     - ``make views-slice`` at d07bc4b, then ``make signoff`` at 75b1e76: ``SIGNOFF PASS``, 28 checks with ``--record``; clock-routing, route and final databases equal to the byte to those of the build of 0871037; ``runs/clean_build.rst``
   * - Top, the same build, 12 threads (sign-off)
     - +41.3
     - 0
     - +2.6
     - 0
     - 1
     - 112,423, 84% after the final stage
     - ``make route-top`` at d07bc4b, then ``make signoff`` at 75b1e76 (ECO delay loop): ``SIGNOFF FAIL`` on one M3 corner-to-corner marker (routing and drc) between a signal net and a FIXED leaf clock wire, which neither router counted; every other check passes (port skew 27.2 ps, clock slew 53.6 ps at TT, IR 1.35%); own checks: clock insertion passes (550.4 to 599.7 ps), rules, flat timing and the rest pass, Liberty fails (scalar views); ``runs/clean_build.rst``

The trial global route of the top from the previous placement (185,969 overflow, mostly on M3) is explained in ``runs/top_route.rst``: the router took M7 away over the slices, so every crossing went through the channels. Synthesis counts and the lane choice are in ``runs/trial_synthesis.rst``.

Slice placement
---------------

``make place-slice`` on commit 086c509 gave the slice's placed database. The core is 114.48 um square at the outline's 52% target, and legalized placement with scan flops and padding comes to 54.4%::

    worst slack max 112.7
    tns max 0.0
    Design area 7129 um^2 54% utilization.

The worst path is the stage-A loop of lane 2, from the aligner's bit register through the length compares back to the register (1,070 ps of arrival against 1,183 ps required). Nothing was changed on its account.

Top placement
-------------

The top was synthesized and placed with the committed scripts of commit 98612e5 at the Makefile's 8 threads, in a folder of its own (the slice views were those of the slice's final database), while the slice's build folder was in use by another run. It met the period with 16.6 ps to spare::

    worst slack max 16.6
    tns max 0.0
    Design area 110977 um^2 83% utilization.

    Macro 8 (106,633 um2), tap cells 3,457, timing repair buffers 2,252, sequential 7,523, clock gates 261,
    combinational 9,218, inverters 4,542: 27,293 instances

The scratch run of ``runs/top_route.rst`` placed the same netlist with 4 threads and reached +1.7 ps. The difference is the thread count alone, which changes the placer's result. ``make place-top`` itself was not run on this commit.
