Build with both levels routed from their clock-routing stages
=============================================================

This build routes the slice and the top from their clock-routing stages, so that the clock trunks stay on their own layers (M5 and M6 in the slice, M6 and M7 at the top) and the leaves on M2 to M4. The slice signs off with ``--record`` and passes every own check. The top leaves 47 trunk shapes off its layers, where release 1.0 left 3,607, and 0 leaf shapes, and it passes 27 of sign-off's checks. It fails two: one hold endpoint at FF (-47.9 ps) and five clock pins over 60 ps of slew at TT (66.3 ps). Both come from late changes of our own stages, traced below.

The build is ``make signoff`` at 8 threads in a clean clone with a build folder of its own:

- The slice's stages up to its clock tree were taken from the build of commit 1eda776 (``runs/top_route_detours.rst``), whose scripts for them are the same. Every later stage of both levels was built by make at commit 516c551, up to the top's route.
- The top's ECO then stopped the fix stage (``Top ECO`` below). The clone was fast-forwarded to commit 113b7b7 and ``make signoff`` run again. It rewrote the slice's views equal to the byte, so every top stage up to the route was kept by its stamps, and it ran the top's ECO, fix, final and view stages and both sign-off runs.

The slice's database at the clock-routing stage was byte-identical in this build and in the build of commit 1eda776, so the neighbour tear-up (``runs/clock_layers_top.rst``) changes nothing in the slice.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``dcmp_slice``
     - **SIGNOFF PASS**, 28 checks, with ``--record``
     - setup +63.4 ps at SS, hold +8.0 ps at FF, 163,871 um of wire, 31.4 mW
   * - ``dcmp``
     - **SIGNOFF FAIL**, 27 passed, ``slack`` and ``clocks`` failed
     - setup +41.1 ps at SS, hold -47.9 ps at FF (1 of 19,295 endpoints), clock slew 66.3 ps at TT (5 of 8,309 pins), port skew 38.4 ps (``clk_core``, SS), IR drop 1.35%, DRC and LVS pass, 477,922 um of wire, 256.9 mW

From the top's run::

    fail hold/func/FF: -0.047934 ns (at least 0), ahb_hrdata[3]_reg/QN to u_cfg_bridge.down_history[0]_reg/SI; 1 of 19295 endpoints miss, by 0.04793 ns in all
    fail slew/func/TT: 66.297 ps (at most 60), u_cfg_bridge.u_core_down_sync.meta_reg/CLK; 5 of 8309 pins over
    SIGNOFF FAIL dcmp (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` takes the slice's rows of this run. The top's rows stay those of release 1.0, since the top's run failed.

Own checks
----------

``make signoff`` ran ``make checks`` beside the top's sign-off, and both scan-shift runs were made again by hand (below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rules, slice
     - pass: 0 trunk and 0 leaf shapes off, padding clear
   * - Rules, top
     - fail: 47 trunk shapes off M6 and M7 on 11 nets, 0 leaf shapes off, padding and reserved M7 tracks clear
   * - Outline, Vt mix, four-state, LEF tracks
     - pass (top LEF: 2,556 of 2,556 reserved tracks open over the whole height)
   * - Scan shift, slice and top
     - pass: slice 4 chains of 1,059 to 1,060 flops, top 40 chains of 117 to 1,170 flops, each flushed and shifted
   * - Flat timing
     - SS pass in both modes (setup +63.4 ps, hold +5.5 ps); FF fail in both modes, hold -47.9 ps at the same endpoint
   * - Clock insertion, flat, SS
     - fail: 523.9 to 610.1 ps, 20,856 of 42,166 pins below 545 ps
   * - Liberty against flat
     - fail, as on the release build: input setup +89.2 ps and hold -83.6 ps at SS (scalar views)

The slice's scan-shift check could not run inside ``make checks``, because ``build/slice/reports/scan_chains.txt`` had not come with the copied stages. The slice's netlist is byte-identical to that of the build of commit 1eda776, whose report was copied in, and the check was run by hand with the Makefile's command.

``make checks-self-test`` ran whole on this build (exit status 0): every own check failed on its planted fault, the Liberty check's on scalar views too.

Causes of the misses
--------------------

**Hold at FF.** The fix stage mends hold first and slew after it. Its ``repair_design`` found the output of the delay cell ``hold7378`` over 288 ps at SS (the limit less its 10% margin) and resized the HB4xp67 to a BUFx2. That took 61.5 ps out of the path at FF (97.3 ps against 35.8 ps), and no later step times hold at FF, though the fix stage's own report shows it::

    fixed          FF  setup WNS   251.5 TNS       0.0  hold WNS   -47.9 TNS     -47.9 ps

On the ECO's database the same path had +15.9 ps. The hclk hold uncertainty is 150 ps, so these paths carry long chains of delay cells.

**Clock slew at TT.** The ECO's clock-slew step found 3 of the 9 sinks of ``clknet_1_1_0_hclk_regs`` over 57 ps at TT on the routed database and gave them a BUFx8 (``eco_clock_slew_19171``). The changed net is a leaf, which the ECO's route session now routes on M2 to M4 (``Top ECO``), and the six sinks left on it came out at 64.3 to 66.3 ps. The step judges its changes on placement estimates with M6's wire, as the tree stage does.

**Trunk shapes.** All 47 shapes lie on 11 trunk nets that the ECO changed: ``clknet_0_hclk_regs`` (33 shapes on M4 and M5), the input net of the hclk buffer that the clock-slew step moved beside its sinks, and leaf nets of the tree that became trunk nets when the ECO's clock balance put all their registers behind a delay buffer. The ECO routes such nets with the global router's clock layers (M6 and M7) but without the clock-routing stage's windows, so the detailed router left jogs on M2 to M5.

**Clock insertion.** The slices' registers arrive at 540.7 to 545.4 ps on the mean, flat at SS, and the top's own at 566.1 ps. The ECO's clock balance read the slices at 566.2 to 569.9 ps (its slice pin arrival plus the routed slice's 247.8 ps) and added no delay buffer in front of them. The 25 ps between the two was not traced. The tree stage balances on M6's wire for every clock net, while the leaves are now routed on M2 to M4 and the trunks with the clock-routing stage's rule, and the spacing pass moved 1,149 clock cells after the tree was built.

Top ECO
-------

The first run of the build at commit 516c551 stopped in the fix stage::

    [ERROR FLW-0063] the flat session of func:FF failed, see reports/eco_fix_flat_func_FF.log
    FAIL  fix stage, flat input hold: cannot run: 1526 drivers with loads have no parasitics and 8 have them in part, e.g. clk_core hclk clkbuf_0_clknet_root/Y

The ECO's route session destroyed every wire and kept the guides, which the clock nets from the clock-routing stage no longer had, so the router left 1,526 of them without wire. Since commit 113b7b7 the route session keeps every wire that begins with a FIXED path (the clock-routing stage's wires) and routes the leaf clock nets that the ECO changed globally on M2 to M4 before the detailed route. In the rerun it kept 1,525 clock wires, routed 56 changed leaf nets, and the router ended with 0 violations::

    route session: 1525 FIXED clock wires kept, 56 changed leaf clock nets routed on M2 to M4
    detailed route of all 29180 routed nets again: 0 violations
    eco            SS  setup WNS    39.5 TNS       0.0  hold WNS     0.7 TNS       0.0 ps
    eco            FF  setup WNS   251.6 TNS       0.0  hold WNS   -21.9 TNS     -31.1 ps

A scratch run of the route session on the first run's placed database, stopped before the detailed route, showed the guides of every signal net unchanged by the leaf route. The route session stops with FLW-66 if they change.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage, top
     - Run time at 8 threads (min)
   * - Clock routing (spacing, pins, 7 trunk rounds, leaf pass)
     - 66.8
   * - Route
     - 28.8
   * - ECO (second run)
     - about 37
   * - Fix
     - about 24

The machine ran two other builds of 8 threads beside this one for most of the time.

Views for the Liberty check
---------------------------

A third build, at commit 3c318f4 with the views for the Liberty check as the build's (``CHECK_TABLES=1``, ``runs/slice_liberty_tables.rst``), took this build's slice and built the top from its floorplan. Its clock-routing stage stopped with FLW-59: in rounds 5 to 8 the trunk net ``u_gatherer.gen_lane[9].gen_entry[3].entry_clk`` came out with an M2 short against the SE pin of a scan flop beside its pin (SDFHx1 has its SE pin on M2), and no round tears up a signal net. The stage has no guard for M2 pin shapes of other cells inside a trunk pin's window. No top was built on those views.

Hold cells kept through the fix stage's slew repair
---------------------------------------------------

Commit 5307e95 makes every HB cell and every cell named after a hold repair dont-touch during the fix stage's ``repair_design``. ``make signoff`` at that commit, in the same build folder, ran the fix, final and view stages again on the same ECO database and both sign-off runs. The slice again gave SIGNOFF PASS with ``--record``. The top gave SIGNOFF OPEN, every miss on the pending list::

    fail hold/func/FF: -0.003551 ns (at least 0), ahb_hrdata[3]_reg/QN to u_cfg_bridge.down_history[0]_reg/SI; 1 of 19295 endpoints miss, by 0.003551 ns in all
    fail slew/func/TT: 66.39 ps (at most 60), u_cfg_bridge.u_core_down_sync.meta_reg/CLK; 5 of 8309 pins over
    SIGNOFF OPEN dcmp (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

``hold7378`` stayed an HB4xp67, and the repair buffered its net instead (``wire12185`` and ``wire12186``). With the lighter load the cell's delay at FF fell from 97.3 to 53.0 ps, and the two buffers add 28.6 ps, so the path still misses by 3.6 ps. The fix stage still mends hold before slew and does not time hold again after the slew repair, which is the cause that remains. Setup is +39.9 ps, and the own checks gave the same results as above, with flat FF hold at -3.6 ps in both modes and 20,862 pins below the insertion window.

Fix stage in two passes
-----------------------

Commit 5ffecc0 runs the fix stage twice. The first pass is the stage as before: hold repair, slew repair and the routed-slew buffers on the ECO's database, then placement and detailed route. The second pass takes the first pass's routed database and its extraction, times hold again in the same single-corner sessions (func and shift, FF and SS, and the flat input-port sessions), adds delay cells where an endpoint lies below the 2 ps margin, and routes again; it repairs neither setup nor slew. Where nothing lies below the margin it keeps the first pass's database. We ran ``make signoff`` with this fix stage in a copy of the same build folder, so the ECO database is the same as above (06:10 to 07:44, 8 threads, with another build running beside it).

``reports/eco_fix.rpt`` of that run::

    pass 1 fixed   SS  setup WNS    39.9 TNS       0.0  hold WNS     5.5 TNS       0.0 ps
    pass 1 fixed   FF  setup WNS   251.5 TNS       0.0  hold WNS    -3.6 TNS      -3.6 ps
    pass 2: hold endpoints below 2.0 ps at FF or SS: 12, delay cells added: 12 (3 of them BUFx2)
      u_cfg_bridge.down_history[0]_reg/SI FF -3.6 ps, 1 HB1
    pass 2 detailed route: 0 violations
    pass 2 fixed   SS  setup WNS    28.3 TNS       0.0  hold WNS     5.5 TNS       0.0 ps
    pass 2 fixed   FF  setup WNS   251.5 TNS       0.0  hold WNS     2.0 TNS       0.0 ps

The other 11 endpoints of the second pass are stream port data registers (``port_data[*]_reg/D``) at +1.3 to +2.0 ps at FF, inside the margin after the first pass. Their cells cost setup: 39.9 to 28.3 ps at SS.

Sign-off: the slice ``SIGNOFF PASS`` (28 checks) and the top::

    SIGNOFF FAIL dcmp (not signed off): 27 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The one failing item of ``slack`` is the pending row ``dcmp:slack:hold/*/FF``, under which nothing fails any more (hold +2.0 ps at FF, setup +28.3 ps at SS); the row is removed. ``clocks`` stays open on the same five TT clock pins. Our checks: flat timing passes in all four sessions (func SS setup +52.1 ps and hold +5.5 ps, func FF hold +2.0 ps, shift FF hold +0.8 ps), scan shift, four-state, outline, Vt and LEF tracks pass, and the rule check (47 trunk shapes at the top), the clock insertion check (20,862 pins) and the Liberty check fail as above.

What failed or was not run
--------------------------

- The fix stage's second pass times hold again after the slew repair (above); hold at FF is met on the same ECO database.

- The top fails sign-off on clock slew at TT, and our own rule and clock-insertion checks fail for the causes above.
- The ECO still changes the clock tree, and its changes are judged on placement estimates with M6's wire. The tree stage should balance on estimates of the routed layers, so that the ECO needs no clock changes.
- The 25 ps between the ECO's reading of the slices' insertion and the flat check's was not traced.
- No run with ``--release`` was made on this build.
