Release build
=============

Release 1.0 was built by ``make signoff`` in an empty build folder, in a clean clone of the repository, at the pinned 8 threads. The clone was made at commit e57412b at 17:49 UTC. At 20:37 UTC, while the top's ECO stage was running and before it had written its database, the clone was fast-forwarded to commit 35248da, which changes only the scripts of later stages and our own checks: the fix stage (hold at SS and flat input-port hold, ``runs/flat_hold.rst``), the final stage's report order, the views stage's LEF (open reserved M7 tracks) and the new LEF check. Every stage is stamped by the content of its inputs, and make read each later script when it reached its stage, so the build is the one that a clean checkout of 35248da gives. Every database up to the top's ECO is equal to the byte to that of the last build (commit 2a39cb3): the slice's final database and the top's ECO database were compared with ``cmp``. Other runs shared the machine at a lower priority.

Stage times
-----------

Each stage's time runs from the start of its content stamp to the start of the next stage, from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (min)
     - Top (min)
   * - Synthesis
     - 0.9
     - 0.5
   * - Floorplan and power grid
     - 0.7
     - 1.8
   * - Global placement and placement
     - 2.7
     - 6.7
   * - Clock tree
     - 1.6
     - 5.0
   * - Route
     - 20.3
     - 89.4
   * - ECO
     - 9.4
     - 53.7
   * - Fix (top only)
     - -
     - 26.4
   * - Final, GDS and views
     - 5.1
     - 5.0
   * - Sign-off run with ``--record``
     - 16 (6 cores, beside the top's build)
     - 27 (8 cores, after most of ``make checks``)

The slice took 41 minutes from synthesis to its GDS, and the top's build 3 hours 8 minutes from there to its views. ``make signoff`` ran from 17:49 to 22:11 UTC, 4 hours 22 minutes, and ended with exit status 2, since ``make -k checks`` failed on the two own checks below.

Slice
-----

::

    SIGNOFF PASS dcmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the last build: setup +70.1 ps, hold +7.5 ps, IR drop 0.39%, 31.4 mW (``runs/signoff.csv`` did not change).

Top
---

The ECO's report is that of the build before to the digit (setup -14.6 ps at SS and hold -12.5 ps at FF before the fix stage). The fix stage's report::

    port reference func SS: u_beat_buffer.entry_data[240]_reg/CLK at 545.2 ps, flat gen_slice[4].u_slice/gen_lane[0].u_lane.u_decode.escape_pattern_q[7]_reg/CLK at 542.8 ps (-2.4 ps), judged at 536.5 ps
    hold endpoints below 2.0 ps at FF or SS: 49, delay cells added: 49 (32 of them BUFx2)
      u_gatherer.gen_lane[2].entry[160]_reg/SI SS -1.3 ps, 1 HB1
    pins over 290.0 ps at SS after slew repair: 7 nets, buffers added: 7
    new or resized cells: 72, nets routed again: 145
    detailed route: 1 violations
    fixed          SS  setup WNS     4.5 TNS       0.0  hold WNS     3.9 TNS       0.0 ps
    fixed          FF  setup WNS   237.4 TNS       0.0  hold WNS     2.0 TNS       0.0 ps

These are the figures of the scratch run in ``runs/flat_hold.rst``, with the one HB1 at the gatherer entry that the flat view asks for.

``signoff run signoff/dcmp.toml -j 8 --record`` in ``make signoff``::

    PASS  electrical   13 of 13 items passed, 151 s
    PASS  slack        36 of 36 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  clocks       16 of 16 items passed, 350 s
    PASS  routing      6 of 6 items passed, 419 s
    PASS  ir           2 of 2 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 1580 s
    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the build before to the last digit but the cell area, which grows by the one HB1 (5,768.82 um2 against 5,768.77 um2): setup +4.5 ps at SS, hold +3.9 ps at SS and +2.0 ps at FF, no pin over 320 ps (worst 291.4 ps), port skew 33.5 ps (clk_core at SS) and 45.1 ps (hclk), clock slew 56.2 ps at TT, IR drop 1.21% on VDD and 1.35% on VSS, 257.1 mW.

Our own checks
--------------

``make -k checks`` on the final databases of both levels, beside the top's sign-off run (make started the checks first); the top's rule check was run by hand, since the slice's failure ends that recipe::


    FAIL  rules (slice): clock trunks (M5-M6) (244), clock leaves (M2-M4) (10)
    FAIL  rules (top): clock trunks (M6-M7) (3607), clock leaves (M2-M4) (69)
    PASS  outline (slice): utilization 57.2%
    PASS  outline (top): utilization 26.4%, aspect 1.78, channels up to 4.320 um
    PASS  four-state: 3 resets, 1875 clk_core and 469 hclk samples, 37 reads, 1 ERROR responses, 32 pixels, no unknown control output
    PASS  vt mix: SLVT slice 0.3%, top 0.5%, top + 8 x slice 0.3%, at most 32%
    PASS  scan shift (slice): 4 chains, 1059 to 1060 flops, flushed with zeros and ones and 256 pattern bits each
    PASS  scan shift (top): 40 chains, 117 to 1170 flops, flushed with zeros and ones and 256 pattern bits each
    PASS  clock insertion: 42166 pins at SS, window 545 to 645 ps
    PASS  flat timing (func, SS): setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
    PASS  flat timing (func, FF): setup WNS 228.1 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    PASS  flat timing (shift, SS): setup WNS 558.4 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
    PASS  flat timing (shift, FF): setup WNS 809.3 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    FAIL  liberty check: SS input setup +89.6 ps; SS input hold -84.0 ps; SS clock to output, late -13.8 ps; SS clock to output, early -36.7 ps; FF input setup +65.1 ps; FF input hold -60.9 ps; FF clock to output, late -15.4 ps; FF clock to output, early -23.7 ps
    PASS  lef tracks: 2555 of 2556 reserved tracks open over the whole height, 1 in part, every block M7 shape covered

The top's rule check also reports 10,740 padded cells with no pair closer than their padding and 2,556 reserved M7 tracks with 0 of the 72,567 M7 shapes on them. ``make -k checks-self-test`` on the same build, after the release runs had started: every own check failed on its planted fault (rules at both levels, outline, Vt mix, scan shift at both levels, four-state simulation, flat timing and clock insertion), but the Liberty check's self-test stopped without a verdict::

    FAIL  liberty check: cannot run: self-test: build/slice/dcmp_slice_SS.lib has no check table to shorten
    SELF-TEST FAIL: the check did not run to a verdict

Since commit 9a9dd0d the self-test also plants a shortened check table, which the scalar views that the build writes (``CHECK_TABLES=0``) do not have, so the self-test can only run on views with tables. That recipe line ended the target, and the LEF check's self-test, the line after it, was run by hand (``SELF_TEST=1 openroad -exit -no_init scripts/check_lef_tracks.tcl``)::

    self-test obstructed: FAIL  lef tracks: 1 misses
    self-test uncovered: FAIL  lef tracks: 9 misses
    self-test wide: FAIL  lef tracks: 2556 misses
    SELF-TEST PASS: every planted fault was caught (obstructed, uncovered, wide)

Flat timing passes in all four sessions now, so its row has left ``signoff/pending``. The clock-layer rule and the Liberty check fail with the last build's figures.

Release runs and hand-off
-------------------------

After ``make signoff``, the clone was fast-forwarded to commit 063fed7, which adds this build's ``runs/signoff.csv`` and the pending list without the flat timing row, and ``signoff run --release`` ran on each level of the same build with an out folder of its own::

    SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs apply the release bars and fail on any open item. They passed with the two rows of our own checks in ``signoff/pending``, whose keys name no check of ``signoff``. The slice's run took 12 minutes at 6 cores, the top's 26 minutes at 8 cores, beside ``make ci`` on a clean clone of the same commit.

``make handoff`` then gathered 22 views (492 MB) under ``build/handoff`` with ``MANIFEST``, which names commit 063fed7. The slice's views are its GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF and the SDC of both modes, and the top's the same under the block's name. The SPEF files of a level are one extraction, since the kit has one set of extraction rules.

What failed or went unchecked
-----------------------------

- The clone was fast-forwarded once during the run, as described above. No stage had started on a script that the fast-forward changed.
- The clock-layer rule fails at both levels, since neither level routes from its clock-routing stage, and the slice's Liberty views differ from flat timing by up to +89.6 ps. Both stay in ``signoff/pending``.
- The top's router leaves one violation, the clock root wire on M7 beside a reserved track's marker. The new LEF keeps the reserved track beside it closed along that wire.
- The slice's worst slew is 318.7 ps against 320 ps.
- The Liberty check's self-test cannot run on the scalar views that the build writes, as above. The check itself ran and failed on the build, as expected from its figures.
- The fix stage ran at 8 threads here and at 4 threads in its scratch run; both gave the same report.
