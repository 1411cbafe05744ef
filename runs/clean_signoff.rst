Whole sign-off from an empty build folder
=========================================

We ran ``make signoff`` in an empty build folder on a new machine, with the RTL and scripts of commit 2a39cb3, at the pinned 8 threads. The slice's sign-off run now goes beside the top's build and our own checks beside the top's run (commit 2a39cb3), so the whole run takes about the top's build plus its sign-off run. Other runs shared the machine at a lower priority. Two commits to the top's fix stage landed while the run was in its earlier stages, and make took them up when it reached that stage (cc84bb6, a BUFx2 where setup cannot take an HB1).

Stage times
-----------

Each stage's time runs from the start of its content stamp to the start of the next stage, from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (min)
     - Top (min)
   * - Synthesis
     - 0.8
     - 0.6 (beside the slice)
   * - Floorplan and power grid
     - 0.6
     - 1.4
   * - Global placement and placement
     - 1.9
     - 6.1
   * - Clock tree
     - 1.5
     - 5.4
   * - Route
     - 16.0
     - 81.9
   * - ECO
     - 7.9
     - 64.0
   * - Fix (top only)
     - -
     - 32.6
   * - Final, GDS and views
     - 4.8
     - 6.0
   * - Sign-off run
     - 16 (6 cores, beside the top's build)
     - 39 (8 cores, beside make checks)

The slice took 34 minutes from synthesis to its views, and the top's build 3 hours 50 minutes from the slice's views to its own. Every figure of both levels up to the top's ECO equals that of the fourth build (``runs/top_fourth_build.rst``): the slice's final timing (setup +70.1 ps, FF hold +7.5 ps), the top's tree (+7.1 ps, hold -3.1 ps), its global route after repair (+16.6 ps) and its ECO (setup -14.6 ps, FF hold -12.5 ps). The flow repeats exactly at a fixed thread count.

Slice
-----

::

    SIGNOFF PASS dcmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures in ``runs/signoff.csv`` are those of the run before, to the last digit, but power (31.394 mW against 31.397 mW).

Top: the fix stage left its new nets without wires
--------------------------------------------------

The fix stage ran under make for the first time. Its report read as in the scratch run::

    hold endpoints below 2.0 ps at FF: 48, delay cells added: 48 (32 of them BUFx2)
    pins over 290.0 ps at SS after slew repair: 7 nets, buffers added: 7
    new or resized cells: 71, nets routed again: 143
    detailed route: 1 violations
    fixed          SS  setup WNS     5.0 TNS       0.0  hold WNS     3.2 TNS       0.0 ps
    fixed          FF  setup WNS   236.9 TNS       0.0  hold WNS     1.4 TNS       0.0 ps

Our flat timing and Liberty checks then refused to run on the final database::

    FAIL  flat timing: cannot run: 70 drivers with loads have no parasitics and 5 have them in part, e.g. eco_fix_hold_012681/Y eco_fix_hold_1012691/Y eco_fix_hold_1112692/Y

The final database had 70 nets of two or more pins without a wire, all 55 new nets of the delay and slew cells among them, where the route and ECO databases had none. The stage started the incremental global router after its changes, and the router learns only of nets that change after it starts, so the new nets got no guides and the detailed router left them alone. Its timing therefore saw these nets as ideal wires, and so did the scratch run of the fourth build, whose figures (+5.1 ps setup, 0.0 ps FF hold) are void for the same reason. The sign-off run on this database was stopped, since routing and LVS could not pass.

Started before every change, the incremental router stopped with ``GRT-0703`` at the removal of the two delay cells that break setup. The stage now starts it after that removal, disconnects each net that the removal changed from one pin and connects it again so that the router routes it, and its route session fails when a net of two or more pins has no wire (commit 88757b4). The guard found 70 such nets on the first final database and none on the route and ECO databases.

The fix, final and views stages then ran again under make on the same ECO database (``make views-top``, 33, 3.5 and 2.5 minutes)::

    hold endpoints below 2.0 ps at FF: 48, delay cells added: 48 (32 of them BUFx2)
    new or resized cells: 71, nets routed again: 143
    detailed route: 1 violations
    fixed          SS  setup WNS     4.5 TNS       0.0  hold WNS     3.9 TNS       0.0 ps
    fixed          FF  setup WNS   237.4 TNS       0.0  hold WNS     2.0 TNS       0.0 ps

No net is left without a wire. The 32 BUFx2 cells went in at stream port registers whose setup could not take an HB1 (commit cc84bb6), which the scratch run had left at FF hold below 2 ps.

``signoff run signoff/dcmp.toml -j 8 --record`` on this database::

    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 439 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 2329 s
    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Fourth build, second ECO (commit d3d95e6)
     - This build, fix stage (commit 88757b4)
   * - Setup at SS
     - -14.6 ps
     - +4.5 ps
   * - Hold at FF
     - -12.5 ps
     - +2.0 ps
   * - Slew over 320 ps
     - 7 pins, worst 392.2 ps
     - 0 pins, worst 291.4 ps at SS
   * - Port skew, clk_core at SS / clock slew at TT
     - passes
     - 33.5 ps / 56.2 ps
   * - IR drop VDD / VSS
     - passes
     - 1.21% / 1.35%
   * - Power, workload at TT
     - 257.1 mW
     - 257.1 mW

The run's notes say what it did not judge: the DRC deck ran on 280 of the die's 1,400 windows and set aside 114,410 markers in 20 rules that stock blocks break too, LVS traced metal and vias to the cells' pins without a device deck, and the routing check held nets with a non-default rule to the LEF's spacing.

Our own checks
--------------

``make -k checks`` on the final databases of both levels, beside the top's sign-off run; the top's rule check was run by hand, since the slice's failure ends that recipe::

    FAIL  rules (slice): clock trunks (M5-M6) (244), clock leaves (M2-M4) (10)
    FAIL  rules (top): clock trunks (M6-M7) (3607), clock leaves (M2-M4) (69)
    PASS  outline (slice): utilization 57.2%
    PASS  outline (top): utilization 26.4%, aspect 1.78, channels up to 4.320 um
    PASS  vt mix: SLVT slice 0.3%, top 0.5%, top + 8 x slice 0.3%, at most 32%
    PASS  scan shift (slice): 4 chains, 1059 to 1060 flops, flushed with zeros and ones and 256 pattern bits each
    PASS  scan shift (top): 40 chains, 117 to 1170 flops, flushed with zeros and ones and 256 pattern bits each
    PASS  four-state: 3 resets, 1875 clk_core and 469 hclk samples, 37 reads, 1 ERROR responses, 32 pixels, no unknown control output
    PASS  clock insertion: 42166 pins at SS, window 545 to 645 ps
    FAIL  flat timing (func, SS): hold missed; setup WNS 13.5 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
    PASS  flat timing (func, FF): setup WNS 228.1 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    FAIL  flat timing (shift, SS): hold missed; setup WNS 558.4 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -1.5 ps
    PASS  flat timing (shift, FF): setup WNS 809.3 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    FAIL  liberty check: SS input setup +89.6 ps; SS input hold -84.0 ps; SS clock to output, late -13.8 ps; SS clock to output, early -36.7 ps; FF input setup +65.1 ps; FF input hold -60.9 ps; FF clock to output, late -15.4 ps; FF clock to output, early -23.7 ps

Flat setup and FF hold are met in both modes now (the fourth build after its second ECO: -0.8 ps setup, -12.5 ps FF hold). The one flat miss is hold at SS at a top scan input, ``scan_in[4]`` to ``u_gatherer.gen_lane[2].entry[160]_reg/SI``: the input delay counts from a clock arrival of 537.6 ps in the flat design, while the capture register sits at 642.3 ps, near the end of the insertion window. Sign-off, which times the top with the slice views, passes hold at SS there. The Liberty check's figures are those of the scalar views, which the build still uses (``runs/slice_liberty.rst`` for the tables).

.. list-table::
   :header-rows: 1

   * - Own check
     - Fourth build after its second ECO
     - This build
   * - Clock-layer rule, slice / top trunk shapes off
     - 244 / 3,601
     - 244 / 3,607
   * - Flat timing, func setup at SS
     - -0.8 ps
     - +13.5 ps
   * - Flat timing, FF hold (func, shift)
     - -12.5 ps, -12.5 ps
     - +2.0 ps, +2.0 ps
   * - Flat timing, SS hold (func, shift)
     - +2.6 ps, -1.3 ps
     - -1.0 ps, -1.5 ps
   * - Liberty against flat, SS input setup / hold
     - +99.6 / -92.2 ps
     - +89.6 / -84.0 ps

What failed or went unchecked
-----------------------------

- The first fix stage left 70 nets without wires; the sign-off run on its database was stopped after its first checks. The top's sign-off therefore comes from a rerun of the fix, final and views stages, not from one uninterrupted ``make signoff``.
- The final stage's timing sessions read the constraints before the parasitics, unlike sign-off and our other sessions, and their figures differ: on the first fix's final database, shift hold at FF read -0.1 ps at slice 0's scan input there and +13.6 ps in a session that reads the parasitics first on the fix stage's database. The final stage's reports are therefore not sign-off's figures.
- The clock-layer rule fails at both levels, as before, since neither level routes from its clock-routing stage.
- ``make handoff`` was not run on this build.
- The slice views' check tables came in after this build (commit 9a9dd0d, off by default). That commit changed ``scripts/check_liberty.py``, which ``flow/eco_top.tcl`` names in a comment and make therefore counts as an input of the top's ECO, so at the present head make reruns the top from its ECO stage. The flow repeats exactly at its thread count, so the same result is expected, but that rerun has not been made. The slice's views were rewritten with the tables off and are byte for byte those of the build.
