Fourth top build: the south strip held for the stream port
==========================================================

The third build (``runs/top_third_build.rst``) met the period after placement but had no routed database: its clock tree left lane 23's registers early and the slice pins late, and its global route did not converge. This build is ``make views-top`` at 8 threads from the same slice, with the changes below to the clock tree, the floorplan and the ECO.

Clock tree
----------

The third build's last tree, made again from its placement in a scratch folder, showed two causes:

- Ten registers of lane 23 (its pointers and head valid) hang directly on a branch that also drives clock gates. The branch's delay stops when its latest unit reaches the target, so the gates' registers were on time and the ungated ones 90 ps early (529 to 533 ps late arrival, against 598 to 658 ps for the rest). A branch's ungated registers now form a group of their own for the delay padding.
- Each slice pin got its own BUFx4 chain, three buffers at the far end of the half column's wire, which took the pins 20 ps past their target, with 132 ps of slew at SS on the pin. The pair buffer of each two columns now drives an end buffer (BUFx16f) beside each of its four pins, and the slices' delay goes ahead of the whole slice trunk in BUFx12s, since the eight pins lie within 2 ps of each other.

From the third build's placement, in a scratch folder (late arrivals at SS, SS corner alone)::

    before:  registers 529 to 658 ps, slice pins 389.8 ps late arrival, 132.1 ps slew, setup -20.2 ps
    after:   registers 590 to 680 ps, slice pins 364.5 ps late arrival,  17.6 ps slew, setup +6.0 ps, TNS 0

Stream port region
------------------

The route stage on that tree did not converge in global routing. A scratch global route of three rounds ended at 77,615 overflow, 48,353 of it horizontal over the lower slice row at x 140 to 220 um, where no horizontal layer is free, and most of the rest in the south strip at the same place. The strip is 4.32 um high. Along it, west of the stream window, stood 129 beat buffer entries (x 44 to 126 um) and the port registers' input multiplexers, with repair buffers on their long nets: 340 um2 of cells in a strip that was meant for the stream port alone. A beat buffer entry is written from the port registers and read in the spine, so its wires are equally long anywhere in between, and the inclusive region over the window held the port's own cells but nothing else.

Three ways of closing the rest of the strip failed:

- Placement blockages over the strip beside the window. The global placer counts every blockage as fixed area of the window's region (1,536 um2 in a region of 532 um2), even with a gap of 1 um, and then diverged (GPL-0305).
- Rows cut out of the strip beside the window. The global placer still put 524 cells there, and legalization failed on 156 of them (DPL-0036).
- An inclusive region over the whole strip. The port's named cells stayed at the window, but 217 other cells were still placed in the strip west of it, among them the input multiplexers, 180 um from their registers.

The floorplan now puts an exclusive region over the whole south strip, which keeps every other cell out, with the stream pins in their window. Its members are the port's 263 cells by name and the 587 cells that feed only them, three levels deep, which takes in the input multiplexers::

    [INFO FLW-0041] stream port region: 263 cells by name, 587 that feed only them
    [INFO FLW-0033] the stream port's 850 cells lie in the south strip

The beat buffer's 1,045 entries are all in the spine (x 207 to 315 um, 10th to 90th percentile), and the port registers at the window (x 208 to 313 um). The placer draws some of the port's cells up to 40 um west of the window, so the stray check of the place stage now holds them to the strip and no longer to the window.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after placement (ps)
     - Global route overflow
   * - Third build, inclusive region over the window
     - +9.7
     - 77,615 after three rounds (scratch), not converged
   * - Fourth build, exclusive region over the strip
     - +86.8
     - 0, after 17 extra rounds

Route
-----

The route stage met the period at global route once its repair had run (-75.0 ps before it, from slew on long nets; +16.6 ps after, hold 0.0 ps at FF), with 0 overflow after 17 extra rounds. The detailed router reached one violation in its 7th iteration. With no cap it went on to its 60th iteration without clearing it, the last iterations on a single thread for over 13 minutes each, and that run was stopped after 2 hours 20 minutes of detailed routing (its log is kept as ``reports/route_uncapped.log``). The route stage now stops the router after its 12th iteration and leaves what is left to the ECO, whose router checks the whole block again. The same run with the cap, from the same tree::

    detailed route: 1 violations
    detailed route SS  setup WNS    19.9 TNS       0.0  hold WNS   -28.7 TNS    -133.1 ps
    detailed route FF  setup WNS   150.8 TNS       0.0  hold WNS   -17.8 TNS    -778.4 ps

These figures come from a session with both corners loaded. The ECO judges hold with each corner alone, as sign-off does.

ECO
---

The ECO stage ran on that database with the slow corner alone in its main session. Its figures before its router ran (``reports/eco.rpt``)::

    routed         SS  setup WNS    21.4 TNS       0.0  hold WNS   -29.3 TNS    -133.7 ps
    clock balance: mean register arrival 589.2 ps at SS
    slew repaired  SS  setup WNS    36.5 TNS       0.0  hold WNS   -29.3 TNS    -133.7 ps
    setup repaired SS  setup WNS    36.5 TNS       0.0  hold WNS   -29.3 TNS    -133.7 ps
    FF alone before the delay cells: hold WNS -17.4 TNS -1191.3 ps
    hold endpoints below 5.0 ps: 2253, delay cells added: 2253
    left without a delay cell: ahb_hreadyout -3.9 ps
    hold repaired  SS  setup WNS    33.1 TNS       0.0  hold WNS     5.4 TNS       0.0 ps
    new or resized cells: 2356, nets routed again: 4702

The routed database had 15 pins over the 320 ps slew limit on the output port buffers' inputs and a few gates along the north strip (up to 823 ps), which the slew repair cleared with setup improving to +36.5 ps. The slices' clock pins read 589.9 to 620.6 ps flat at SS (the west column's four slices 30 ps later than the east's), inside the 545 to 645 ps window, so the clock balance changed nothing.

The ECO's router kept the untouched wires and stopped after two of its iterations (4,276 and then 293 violations) on a pin without an access point::

    [ERROR DRT-1231] Pin u_gatherer.gen_lane\[17\].entry\[152\]_reg/SI does not have access point

A scratch run with every pin's access points computed (``pin_access``) just before the router stopped in the same way, on the same pin. The pin's cell (SDFHx1, MX, at x 152.172 um, y 143.910 um) has no new or resized cell within 2 um, and its net (``_03878_``) was not touched by the ECO. A second scratch run, a new session from the database that the ECO wrote before its router, destroyed that net's wire as well and routed again. It went through the same first two iterations (4,276 and 293 violations, 20 minutes) and then stopped on another pixel FIFO entry's scan input, which the ECO had not touched either::

    [ERROR DRT-1231] Pin u_gatherer.gen_lane\[20\].entry\[143\]_reg/SI does not have access point

The router's worker takes a pin into a window's nets when the net's existing wire reaches the pin there, and then keeps only those of the pin's access points that lie inside the window. It stops when none does. A session that computes the access points afresh need not find the point that the old wire used, so a pin whose old landing lies just inside a window and whose new points lie outside it stops the run, on any untouched net. We did not find which pins are exposed before the router reaches them.

The ECO's router therefore runs in a session of its own on the placed database with every signal wire destroyed and the guides kept, capped at 8 iterations (commit 498bb25). It took 47 minutes at 8 threads (15,793 violations after the first iteration, 1,687 after the second, 21 after the fifth and 1 after the sixth) and ended with one violation. The route stage ended with a violation of the same kind::

    violation type: Metal Spacing
    	srcs: obstruction:  net:clknet_1_0_1_clknet_root_regs
    	bbox = (187.3460, 5.1090) - (187.3920, 120.5550) on Layer M7

The obstruction is the 4 nm marker of a reserved M7 track (every third track, 0.192 um apart), and the clock root wire beside it keeps the LEF's spacing (0.032 um to a wire on the reserved track) but not the double spacing of the clock's non-default rule. The marker is not in the GDS, so the rule deck cannot see it. A wire of the chip on that track would stand at the normal spacing from the clock root, not at the double spacing.

The same commit puts an output port's delay cells ahead of its port buffer, which took ``ahb_hreadyout`` out of the list of endpoints left without one, and times the routed database one corner a session.

Sign-off of the fourth build
----------------------------

``signoff run signoff/dcmp.toml -j 8 --record`` on the final database of commit 498bb25 (47 minutes, with a top ECO and a scratch route running beside it)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 57 pins over; worst output6246/A 0.9395 ns (at most 0.32), output6645/A 0.9097 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.00894 ns (at least 0), strm_valid to port_data[71]_reg/D; 2 of 19390 endpoints miss
            fail output_setup/func/SS: -0.025245 ns (at least 0), u_gatherer.gen_lane[22].head_valid_reg/QN to pix_valid[22]
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 75.184 ps (at most 60), u_cfg_bridge.request_reg/CLK; 8 of 8309 pins over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row dcmp:ir: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row dcmp:drc: remove the row
    SIGNOFF FAIL dcmp (not signed off): 24 passed; failed: ir, drc; open: slack, clocks, electrical

The grid now passes IR and DRC, so their pending rows are removed. Hold passes at every corner and mode (+1.6 ps), and so do the port-register skew, LVS, equivalence, gate-level simulation, coverage and mutants (survivors 4 and 14). What is left has three causes, all in the ECO:

- The slew repair worked with no wire on the nets that it made, since the main session read the routed parasitics but never estimated the rest (EST-0027). It put BUFx2 cells beside the drivers of the pixel port nets (``wire10321`` at y 147.7 um, its port buffer at y 274.6 um), and the router took those nets 280 to 315 um round the slices on M2 and M3::

      Net net10312 detailed route wire length: 279.76um
          Layer M2   : 152.36um
          Layer M3   : 127.40um

  The ECO's incremental global route also ran with the router's defaults, in which M7 over the slices has half its capacity, and not with the route stage's resources (``flow/route_top.tcl``, GLOBAL ROUTING RESOURCES).
- The delay cells' delays in the ECO's table were half the routed ones. The medians after routing were 39, 54 and 96 ps at SS and 18, 24 and 45 ps at FF for HB1, HB2 and HB3, against 25, 40 and 55 ps and 11, 18 and 25 ps in the table, so the setup check let HB1 cells onto stream port registers with too little slack (``eco_hold_62811048``, 70.6 ps at SS on a 3.4 fF net).
- Clock slew was never repaired after routing: an hclk leaf of the configuration bridge spans 163 um (179 um of wire) from one BUFx12, and a padding delay buffer stands 114 um from its one register (``credit_return_reg``).

Second ECO
----------

The ECO of commit d3d95e6 estimates the nets that it makes from placement, takes the route stage's global routing resources, holds the routed medians in its delay-cell table, judges hold in scan shift as well (-2.6 ps at FF before its cells, where func read -17.6 ps), and mends clock slew. A TT session lists the register clock pins over 57 ps on the routed database, and the main session either moves a lone sink's driver beside it or gives each 40 um cluster of far sinks a BUFx8 at its centre::

    clock slew: eco_clock_slew_010320 takes 11 of 13 sinks of clknet_1_0_0_hclk_regs
    clock slew: clkdelay7153 moved beside its 1 sinks on clknet_delay7144
    clock slew: eco_clock_slew_110321 takes 2 of 9 sinks of clknet_1_1_0_hclk_regs
    clock slew: eco_clock_slew_210322 takes 5 of 9 sinks of clknet_1_1_0_hclk_regs
    clock slew: eco_clock_slew_310323 takes 1 of 9 sinks of clknet_1_1_0_hclk_regs
    hold endpoints below 5.0 ps: 2257, delay cells added: 2257
    detailed route of all 32489 routed nets again: 1 violations

Its router took 46 minutes and ended on the same M7 marker beside a reserved track. The final stage's reports, one mode and corner a session::

    func  SS  setup WNS   -17.7 TNS     -27.6  hold WNS     2.6 TNS       0.0 ps
    func  TT  setup WNS   188.0 TNS       0.0  hold WNS     1.4 TNS       0.0 ps
    func  FF  setup WNS   229.7 TNS       0.0  hold WNS   -12.5 TNS     -12.5 ps
    shift FF  setup WNS   854.1 TNS       0.0  hold WNS   -12.5 TNS     -12.6 ps

The pixel port paths left the worst paths (func TT setup +188.0 ps, against +50.9 ps after the first ECO). A whole sign-off run on this database, without ``--record`` (``signoff run signoff/dcmp.toml -j 8 --out build/signoff/dcmp_eco2``)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 7 pins over; worst output6206/A 0.3922 ns (at most 0.32), output6614/A 0.3783 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.014561 ns (at least 0), strm_valid to port_data[67]_reg/D; 2 of 19390 endpoints miss
            fail hold/func/FF: -0.012466 ns (at least 0), u_cfg_bridge.settle_count[1]_reg/QN to u_cfg_bridge.settle_count[0]_reg/SI; 6 of 19295 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row dcmp:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - First ECO (commit 498bb25, recorded)
     - Second ECO (commit d3d95e6)
   * - Setup at SS
     - -25.2 ps (``pix_valid[22]``), -8.9 ps (stream port)
     - -14.6 ps (stream port, 2 endpoints)
   * - Hold at FF
     - +1.6 ps
     - -12.5 ps (6 endpoints, hclk scan paths in the configuration bridge)
   * - Slew over 320 ps at SS
     - 57 pins, worst 939.5 ps
     - 7 pins, worst 392.2 ps
   * - Clock slew at TT
     - 8 pins, worst 75.2 ps
     - passes

The hold miss comes from the clock slew repair. ``settle_count[0]_reg`` went under a new BUFx8 and ``settle_count[1]_reg`` did not, so its capture clock arrives 31 ps after the launch. The FF hold session, on placement estimates with the new buffer not yet legalized, read the path at 5 ps or more, since it is not in its list, so estimate and route differ by at least 17.5 ps there. hclk carries 150 ps of hold uncertainty, and the path already has three HB4 cells. The stream port's two setup misses are HB1 cells at the registers' D pins that legalization put up to 10 um away in the full south strip (73.2 ps at SS on 3.7 fF, against 39 ps in the table). Next steps: legalize the clock slew buffers before hold is judged and take a whole leaf net under a new buffer where its sinks' skew would change, and check setup again after legalization with each cell's placed load.

Fix stage on the ECO's routed database
--------------------------------------

``flow/eco_fix_top.tcl`` (``make eco-fix-top``, between the ECO and the final stage) mends the last misses on the ECO's routed database and keeps every untouched wire. It takes out an ECO delay cell that drives an endpoint short of setup at SS, gives each endpoint below 2 ps of hold at FF (func and shift, one session each, on the ECO's extraction) HB1 cells where setup at SS has 60 ps a cell and 20 ps more, repairs slew with 10% in hand, legalizes the new cells alone, and routes with the route stage's global routing resources. Its router session keeps the untouched wires and, on a DRT-1231 stop, hands the pin's net back for a new session that routes it as well.

A scratch run on the second ECO's database (8 threads, by hand in ``build/scr_fix``), before the final stage::

    routed         SS  setup WNS   -14.6 TNS     -20.1  hold WNS     2.6 TNS       0.0 ps
    delay cells taken out: 2 (eco_hold_54310967, eco_hold_62711051)
    cells out      SS  setup WNS     2.3 TNS       0.0  hold WNS     2.6 TNS       0.0 ps
    hold endpoints below 2.0 ps at FF: 48, delay cells added: 16
    left without a delay cell: port_data[191]_reg/D -0.9 ps
    new or resized cells: 32, nets routed again: 65
    detailed route: 1 violations
    fixed          SS  setup WNS     5.1 TNS       0.0  hold WNS     3.1 TNS       0.0 ps
    fixed          FF  setup WNS   237.1 TNS       0.0  hold WNS     0.0 TNS       0.0 ps

The router kept the untouched wires and did not stop (one session, 31 minutes, 75 violations after its first iteration, 2 after the second and 1 from the fourth on, the M7 marker beside a reserved track). On the block's own timing, func, one corner a session, setup and hold are met at SS and FF after the fix. Four slew pins remain over 320 ps at SS (374.1 ps at ``u_cfg_regs.gen_rdata[2].rdata[7]_reg/D``), which the slew repair with 10% in hand left alone; why is not yet found. The final stage, views, sign-off and ``make checks`` have not been run on the fix's database, and the stage has not been run by ``make``.
The stream port registers behind ``strm_valid`` have both little setup and little hold: 32 of them were below 2 ps of hold at FF on the ECO's extraction (down to -0.9 ps at ``port_data[191]_reg``) with less than 80 ps of setup at SS, so the stage left them, and after its routing FF hold reads 0.0 ps with no margin. A BUFx2 (about 10 ps at FF) would serve them where an HB1 cannot, which is not yet tried.

Our own checks on the second ECO's build
----------------------------------------

``make -k checks`` on the final databases of commit d3d95e6 (the top's rule check was run by hand after the slice's stopped the recipe)::

    FAIL  rules (slice): clock trunks (M5-M6) (244), clock leaves (M2-M4) (10)
    FAIL  rules (top): clock trunks (M6-M7) (3601), clock leaves (M2-M4) (69)
    PASS  outline (top): utilization 26.4%, aspect 1.78, channels up to 4.320 um
    PASS  vt mix: SLVT slice 0.3%, top 0.5%, top + 8 x slice 0.3%, at most 32%
    PASS  scan shift (top): 40 chains, 117 to 1170 flops, flushed with zeros and ones and 256 pattern bits each
    PASS  clock insertion: 42166 pins at SS, window 545 to 645 ps
    FAIL  flat timing (func, SS): setup missed; setup WNS -0.8 ps, TNS -0.8 ps, hold WNS 2.6 ps
    FAIL  flat timing (func, FF): hold missed; setup WNS 226.6 ps, hold WNS -12.5 ps
    FAIL  flat timing (shift, SS): hold missed; hold WNS -1.3 ps
    FAIL  liberty check: SS input setup +99.6 ps; SS input hold -92.2 ps; SS clock to output, early -36.7 ps

Every register and SRAM clock pin now lies inside the insertion window, flat at SS, so that row leaves the pending list.

What failed or went unchecked
-----------------------------

- The first run of the route stage, without the cap, was stopped, so it wrote no database.
- The route stage's guides still put 115 trunk nets off M6 and M7 and 7 leaf nets off M2 to M4; the top has no clock-routing stage in the build.
- Why some pins lose their access points in an ECO session is not found; the ECO avoids the stop by routing the whole block again.
- The ECO's main session reported setup -1,621.8 ps after its delay cells in one run and -2,695.7 ps in the next, where ``report_checks`` in the same session and every later session showed nothing below -25.2 ps. We did not find the endpoint behind the figure.
- ``make checks`` (rules, flat timing, clock insertion, Liberty against flat timing) has not been run on the fourth build.
