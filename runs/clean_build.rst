Build of commit 75b1e76 from an empty folder
============================================

This build is ``make signoff`` of commit 75b1e76, whose one change against the build of commit 0871037
(``runs/eco_clock_build.rst``) is that the top's ECO times each early leaf net again after its delay buffer and
adds another buffer in series while the net is still early. It is the first build since release 1.0 in which no
stage was continued or kept by hand.

How it was built
----------------

A clean clone at commit d07bc4b, with a new, empty build folder, at 8 threads for the slice and 12 for the top:

- ``make views-slice``, then ``make route-top``, at d07bc4b, while commit 75b1e76 was written and tested
  (below). These stages read nothing that 75b1e76 changes.
- The clone was then moved to 75b1e76, and ``make signoff`` ran whole from there: the slice's views (up to date),
  the slice's sign-off run with ``--record`` beside the top's ECO, fix, final and view stages, then the top's
  sign-off run with ``--record`` beside ``make checks``.

The stamps of all 20 stages up to the top's route stage were the same before and after ``make signoff``
(``md5sum`` of every ``*.sha256`` file at both levels, compared), so the build is the one that ``make signoff``
at 75b1e76 gives from an empty folder. A ``make ci`` of 10 minutes ran beside the slice's first stages, and a
second clone built a top on other views at 3 threads beside the top's stages (``runs/slice_liberty_tables.rst``).

.. list-table:: Stage times (wall clock)
   :header-rows: 1

   * - Stage
     - Time
   * - Slice: synthesis to views
     - 57 min (03:38 to 04:35)
   * - Top: synthesis to clock tree
     - 10 min
   * - Top: clock routing (spacing, pins, 8 trunk rounds, leaf pass)
     - 50 min
   * - Top: route
     - 25 min
   * - Top: ECO (its clock rounds included), beside the slice's sign-off run
     - 47 min
   * - Top: fix (two passes), final and views
     - 20, 7 and 3 min
   * - Top: sign-off run beside the own checks
     - 37 min, DRC 1,519 s and the mutant check 1,373 s of it

The ECO delay loop, as tested before the build
----------------------------------------------

On the build of commit 0871037 the two leaf nets behind the 30 clock pins that missed the insertion window were
``clknet_delay6942`` (20 registers) and ``clknet_leaf_13_clknet_root_regs`` (16 registers). Read with that build's
SPEF before the ECO (``eco_input.spef``) and after it (``final.spef``), in sessions of one corner, each of the 16
delayed nets gained 22.3 to 24.8 ps from its one BUFx8 or BUFx12; those two began at 514.0 to 522.1 ps and needed
about 30 ps.

A session on that build's ECO input, which inserted the BUFx8 on ``clknet_delay6942`` and timed the registers at
SS as the ECO does:

.. list-table::
   :header-rows: 1

   * - State
     - Registers, SS mean of early and late
   * - Before the delay buffer
     - 518.8 to 522.0 ps
   * - One buffer, the resizer's estimates on the two changed nets
     - 542.7 to 544.8 ps (the routed build read 542.5 to 545.5 ps)
   * - One buffer, after the routed SPEF was read again
     - 553.5 ps at every register
   * - Two buffers, the resizer's estimates
     - 582.9 to 584.9 ps (with the SPEF read once in between)

The routed SPEF, read again, still holds the driver's whole leaf wire on the driver's net, which now reaches one
buffer input, and reads about 11 ps late. So commit 75b1e76 times each net right after its buffer, before the
SPEF is read again, and adds another buffer of the same cell while the earliest register is below 550 ps, three at
most and while the latest stays 35 ps inside 645 ps. The ECO's clock balance, run alone on that build's ECO input
(a copy of the script that stops after it, 4 threads), gave both nets a second buffer: 518.8 to 522.0 -> 565.4 to
567.4 ps and 514.0 to 522.1 -> 561.3 to 568.8 ps; the other 14 nets kept one.

Slice
-----

``SIGNOFF PASS`` with ``--record``, 28 checks, with the figures of the build of 0871037 (setup +63.4 ps, hold
+8.0 ps). The slice's clock-routing, route and final databases and its Liberty views are equal to the byte to that
build's: the slice repeats exactly at 8 threads.

Top, by stage
-------------

The top's place stage, with the same stamp as the build of 0871037, wrote another database: the mirroring step
(``optimize_mirroring``) ended at 414,236.8 um of HPWL against 414,236.5 um there, from the same 417,648.5 um. The
top therefore does not repeat to the byte at 12 threads, and its later figures differ from that build's by a few
ps. Tree stage: setup +5.3 ps and hold -1.7 ps on estimates, as there.

Clock-routing stage: 1,573 clock cells, 1,129 moved apart; the 8 trunk rounds and the leaf pass came out with the
same counts as that build's (874 nets in round 1 with 62 markers, 1 not against the round's obstructions; 0 markers
from round 5 on; leaf pass 0 violations).

Route stage::

    global route   SS  setup WNS    -5.1 TNS      -5.1  hold WNS  -108.4 TNS   -4859.1 ps
    cells locked for legalization: 22777
    repaired       SS  setup WNS     1.0 TNS       0.0  hold WNS     0.8 TNS       0.0 ps
    clock layers: 0 trunk nets off M6 and M7, 0 leaf nets off M2 to M4
    detailed route: 0 violations
    detailed route SS  setup WNS    43.1 TNS       0.0  hold WNS   -17.0 TNS     -29.9 ps
    detailed route FF  setup WNS   254.9 TNS       0.0  hold WNS   -11.3 TNS    -584.0 ps

ECO::

    clock balance: mean register arrival 574.9 ps at SS
      clknet_delay6942                   20 registers, 519.2 to 522.5 -> 565.5 to 567.6 ps, 2 delay buffers
      clknet_leaf_13_clknet_root_regs    16 registers, 514.1 to 522.1 -> 561.4 to 568.9 ps, 2 delay buffers
    clock balance: 9 cells strengthened, 16 early leaf nets delayed (16 with all their registers) by 18 buffers, 0 slice delay buffers, mean now 572.0 ps
    hold endpoints below 5.0 ps: 2726, delay cells added: 2726
    new or resized cells: 2809, nets routed again: 5609
      ECO spacing: 27 clock cells on changed trunk nets, 23 moved apart, 2 without a free site in reach, 1 moved up to 240 sites and 16 rows for a landing clear of the straps
      trunk round 1: 25 nets routed, 9 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 1 nets torn up, 1 waiting
      trunk round 2: 1 nets routed, 0 shapes off M6 and M7, 0 nets across signal access points, 0 markers (0 not against the round's obstructions), 0 nets torn up, 0 waiting
      leaf pass: 0 violations
    detailed route of all 29745 routed nets again: 0 violations
    eco            SS  setup WNS    41.6 TNS       0.0  hold WNS     3.4 TNS       0.0 ps
    eco            FF  setup WNS   267.6 TNS       0.0  hold WNS     2.7 TNS       0.0 ps

The clock-slew step found no clock pin over its mark at TT on the routed database before the ECO.

Fix stage: pass 1 put one delay cell in, and its router ended with 0 violations; setup +41.3 ps and hold +6.5 ps
at SS, hold +2.6 ps at FF. Pass 2 found no endpoint below its margin and kept pass 1's database. The final stage's
timing, one session a mode and corner: func setup +41.3 ps (SS), hold +6.5 ps (SS), +7.5 ps (TT), +2.6 ps (FF);
shift hold +5.6 ps at FF.

Top sign-off
------------

``signoff run signoff/dcmp.toml -j 8 --record``, from ``make signoff``::

    FAIL  routing      5 of 6 items passed, 382 s
            fail rules/Corner_Spacing/M3: 1 in .../signoff/dcmp/routing/violations.txt: clknet_1_0__leaf_u_gatherer.gen_lane[17].gen_entry[0].entry_clk and net6732 at 143.055 142.497 um
    FAIL  drc          3 of 4 items passed, 1519 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (143.06, 142.50) in dcmp; stock blocks have none
    SIGNOFF FAIL dcmp (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

Both misses are one marker: the corner of a via's M3 enclosure on the signal net ``net6732`` and the corner of an
M3 shape of a leaf clock net, about 19.7 nm apart against 20 nm. Every other check passes: setup +41.3 ps at SS,
hold +2.6 ps at FF, port skew 27.2 ps, clock slew 53.6 ps at TT, IR drop 1.21% (VDD) and 1.35% (VSS), 257.1 mW,
476,681 um of wire, LVS, and 93.3% of the mutants (28 of 30, survivors 4 and 14 as before). ``runs/signoff.csv``
keeps the rows of the last passing run (the build of commit 0871037), since this run is not signed off.

Where the marker came from, read with the router's own check (``drt::check_drc``) on a 6 by 5 um box around it,
in sessions of their own: absent on the route stage's database, present on the ECO's and the fix stage's. The
ECO's route session, which routes every signal net again with the clock wires FIXED, reported 0 violations, and so
did the fix stage's router. The marker is against a FIXED clock wire, and neither router's count showed it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rules, slice and top
     - pass at both levels: 0 trunk and 0 leaf shapes off their layers, padding and the reserved M7 tracks clear
   * - Clock insertion, flat, SS
     - pass: all 42,166 pins inside 545 to 645 ps, registers 550.4 to 599.7 ps (mean 574.4 ps), SRAMs 570.1 to
       581.7 ps (the build of 0871037: 30 pins at 539.5 to 545.0 ps)
   * - Flat timing
     - pass in all four sessions: func SS setup +42.1 ps and hold +10.0 ps, func FF hold +2.6 ps, shift SS hold
       +8.1 ps, shift FF hold +2.6 ps
   * - Outline, Vt mix, four-state, scan shift at both levels, LEF tracks
     - pass (top 40 chains of 117 to 1,170 flops; 2,556 of 2,556 reserved tracks open)
   * - Liberty against flat
     - fail, as before (scalar views): SS input setup +84.8 ps, hold -78.9 ps, clock to output late -14.2 ps and
       early -36.6 ps; FF input setup +61.3 ps, hold -57.6 ps, clock to output early -18.4 ps

Second part: the fix stage's marker check, at commit 710b590
------------------------------------------------------------

Commit c7929ed gives the fix stage's route session a check after its detailed route: the router's own check of
the whole database (``drt::check_drc``), and each signal net in a marker with a clock net torn up and routed
again, three times at most. Commit 710b590 took the marker's rows out of ``signoff/pending``. The clone was moved
to 710b590 and ``make signoff`` ran again in the same folder. The stamps of every stage before the top's fix stage
were unchanged, so the slice's views, the top's ECO and everything before it were kept; the slice's sign-off run
(phony) ran again and gave ``SIGNOFF PASS`` with ``--record``, 28 checks, the same figures.

Fix stage, pass 1 (``reports/eco_fix.rpt``)::

    pass 1 route check 1: 143 markers, 2 between a signal net and a clock net, signal nets in them: u_gatherer.gen_lane\[6\].next_pixel\[4\], _05462_
    pass 1 route check 2: 142 markers, 1 between a signal net and a clock net, signal nets in them: _05462_
    pass 1 route check 3: 142 markers, 1 between a signal net and a clock net, signal nets in them: _05462_
    pass 1 route check 4: 142 markers, 1 between a signal net and a clock net, signal nets in them: _05462_

Pass 2 found no hold endpoint below its margin and kept pass 1's database; setup +41.3 ps and hold +6.5 ps at SS,
hold +2.6 ps at FF, as in the first part. The check did not name net6732, and the top's sign-off run failed again
on its marker::

    FAIL  routing      5 of 6 items passed, 364 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_1_0__leaf_u_gatherer.gen_lane[17].gen_entry[0].entry_clk and net6732 at 143.055 142.497 um

The same check in a session of its own on the fix stage's written database (``eco_fix.odb``, a 6 by 5 um box
around the marker) found it, as it had on the first part's database. So the check in the route session, run on
the router's database in memory right after the detailed route, does not see this marker, and a check in a session
that reads the written database does. The marker that the in-session check found on ``_05462_`` came back after
each of three routes of that net; sign-off did not report it in either part. The marker on ``net6732`` lies at the same place
as in the first part; the two routes of the net were not compared shape by shape.

When it was stopped, 24 checks of that run had passed, ``routing`` had failed, and ``drc``, ``mutants``,
``levels`` and ``goals`` had not ended. The run and ``make checks`` beside it were stopped at that point, since the same marker would fail
``drc`` as in the first part, to free the machine for the next change. Commit ac95b50 moves the check into a
session of its own that reads the written database, and routes the signal nets of its markers again from the
routed database.

Third part: the marker check in a session of its own, at commit ac95b50
------------------------------------------------------------------------

In the same folder, at commit ac95b50, ``make views-top`` ran the top's fix, final and view stages again (the
stamps before the fix stage unchanged), then ``make -k -j 2 signoff-top checks``. Fix stage, pass 1::

    pass 1 detailed route: 0 violations
    pass 1 route check 1: 144 markers, 3 between a signal net and a clock net, signal nets in them: net6732, u_gatherer.gen_lane\[6\].next_pixel\[4\], _05462_
    pass 1 detailed route after route check 1: 0 violations
    pass 1 route check 2: 142 markers, 1 between a signal net and a clock net, signal nets in them: _05462_
    pass 1 detailed route after route check 2: 0 violations
    pass 1 route check 3: 142 markers, 1 between a signal net and a clock net, signal nets in them: _05462_
    pass 1 detailed route after route check 3: 0 violations
    pass 1 route check 4: 142 markers, 1 between a signal net and a clock net, signal nets in them: _05462_

The check in its own session found the marker on ``net6732``, and one route of the three nets removed it. The
marker on ``_05462_`` came back after every route, as in the second part; the last three routes (about 8 minutes
each) changed nothing. Pass 2 kept pass 1's database: setup +41.2 ps and hold +6.5 ps at SS, hold +2.6 ps at FF.

Top sign-off of the third part (``signoff run signoff/dcmp.toml -j 8 --record``)::

    PASS  routing      6 of 6 items passed, 291 s
    PASS  drc          3 of 3 items passed, 1645 s
    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +41.2 ps at SS, hold +2.6 ps at FF, port skew 27.2 ps, clock slew 53.6 ps at TT, IR drop 1.35%, 257.1 mW,
476,680 um of wire, LVS, mutants 93.3%. The slice's run of the second part (``SIGNOFF PASS``, 28 checks) stands
for the same slice. Own checks beside it: rules, clock insertion (all 42,166 pins), flat timing in all four
sessions (func SS setup +43.3 ps, hold +10.0 ps; FF hold +2.6 ps), outline, Vt mix, four-state, scan shift at
both levels and LEF tracks pass; Liberty fails as before (scalar views, SS input setup +84.7 ps, hold -78.8 ps).
This build came in three parts in one folder; a single ``make signoff`` from an empty folder at ac95b50 was not run.

What this build did not check, and weaknesses seen
--------------------------------------------------

- During the top's route stage (05:36, between its first global route and its detailed route) a file of 158
  bytes appeared in the clone's working folder under a name of unprintable bytes. It holds the one overflow of
  ``reports/congestion.rpt`` (net6753, vertical, before the global router's extra iterations, which end with 0
  overflow). ``flow/route_top.tcl`` gives a report file to its first global route and to ``-end_incremental``, not
  to ``-start_incremental``; which call wrote it was not traced. The build of 0871037 left no such file. It was
  deleted by hand after the build.
- After the delay loop the ECO reads the routed SPEF again, so its later steps (slew, setup and hold repair) still
  see each delayed net's driver with its whole old leaf wire, about 11 ps late. The fix stage works on the ECO's
  own extraction and does not carry this.
