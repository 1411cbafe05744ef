Slice Liberty: output load, early arcs and clock edge
=====================================================

The slice's Liberty views are written by ``flow/abstract_slice.tcl`` from OpenSTA's ``write_timing_model``, one view a corner, with the input checks as tables on the input's slew when ``CHECK_TABLES=1`` (runs/slice_liberty.rst). ``scripts/check_liberty.py`` compares them with flat timing of the top, the slices read as their netlists and extraction, and allows 10 ps. We traced what was left over 10 ps on the release build to three faults in the views and two in the check, and fixed all five. The views with tables now come within 10 ps everywhere but one clock-to-output pin at FF (10.1 ps).

Every figure below comes from the release build's slice final database, netlist and extraction and the top's final database, netlist and extraction (make signoff, commit 35248da), copied into a build folder of their own. The views were written by hand with the command of the ``views-slice`` recipe at 2 threads, and the check was run by hand with 2 jobs. Differences are flat less view, in ps, as the check prints them.

Cause
-----

**Output load in the clock-to-output base.** The view's constraints are the slice's func SDC without ``set_driving_cell``, which still holds ``set_load 10 [all_outputs]``. ``write_timing_model`` takes the latest arrival at each output with that 10 fF on the pin, but takes the load that it later subtracts from its load table without it, so the table starts 10 fF too heavy and the top then adds its own load. On out_row[22] at SS the view gives 399.6 ps at 2.88 fF, and the same model written without ``set_load`` gives 382.1 ps. Slice 7's path at the top shows the effect (late, rising)::

    view   346.54 ^ gen_slice[7].u_slice/clk_core (dcmp_slice)
           745.31 ^ gen_slice[7].u_slice/out_row[22] (dcmp_slice)       arc 398.77
    flat   344.29 ^ clkbuf_slices_10/Y (BUFx16f_ASAP7_75t_L)
           730.61 ^ gen_slice[7].u_slice/output2255/Y (BUFx4_ASAP7_75t_L)
    slice alone, 10 fF on the pin:  11.46 fF on output2255/Y, 397.19 ^ out_row[22] (out)

The late arc was 11.3 ps late at the median at SS (-13.8 ps worst) and 6.4 ps at FF.

**No early clock-to-output arc.** ``write_timing_model`` writes one ``rising_edge`` arc an output, from the latest path, and the top uses it for hold as well. The earliest path of out_row[22] reaches the pin 16.7 ps before the latest at SS (379.66 and 362.97 ps rising in the slice alone), and across the outputs the early arc was 28.6 ps late at the median (-36.7 ps worst, out_dose[2]). A second arc written beside the first is no help as it stands: OpenSTA reads every arc with the same pins, role and conditions from the first one in the file, and with a second ``rising_edge`` arc both edges at the top still carried the late tables (``report_edges`` gave 386.31 and 378.87 ps for both). Given an ``sdf_cond`` of its own, the second arc is kept apart, and the same report gave 369.62 and 362.18 ps for it, with the min path taking it and the max path the late one.

**Ideal clock edge.** The views took ``clk_core`` as an ideal edge, while the top drives each slice clock pin from a BUFx16f end buffer beside it, at 17.0 to 17.4 ps at SS, 12.5 to 12.8 ps at TT and 10.4 to 10.6 ps at FF on the release top. This put the slice's registers 3.4 ps early in the view at SS, and most of the median of the input checks (-3.2 ps setup, +6.9 ps hold at SS) comes from it. At the top's slew the view puts them 1.8 ps late.

**Check: port budgets from another register.** The top's port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``). The session with the views picks ``u_beat_buffer.entry_data[138]_reg`` (602.88 ps late, 573.64 ps early at SS). The flat session also counts the slices' registers and picks ``u_gatherer.gen_lane[18].entry[7]_reg`` (594.38 and 565.93 ps), so every path from a top scan input into a slice, and from a slice to a top scan output, moved by 8.5 ps between the two sides. This was all of the scan_in excess (setup -11.4 ps and hold +12.3 ps at the median at SS) and part of scan_out's.

**Check: pin slack with another path's CRPR.** The check reads a pin's slack. At ``gen_slice[0].u_slice/hold3360/A``, the load of out_credit[0], flat timing gave 938.79 ps falling, while the worst path through the pin has 927.79 ps::

    gen_slice[0].u_slice/hold3360/A     slack_max_fall 938.79
    slice_out_credit[0]_reg -> out_credit_q[0]_reg/D    clock reconvergence pessimism   4.61   slack 927.79
    gen_lane[0].u_lane.rst_reg -> out_credit_q[0]_reg/D clock reconvergence pessimism  15.60   slack 896.15

OpenSTA carries the required time back from the endpoint with the credit of the endpoint's worst path, which starts inside the slice and shares 15.6 ps of clock with the capture, against 4.6 ps for the path from the top. The 11.0 ps was most of out_credit's excess in setup (-14.7 ps worst), and the same effect gave in_valid of slice 2 its -14.6 ps in hold.

Fix
---

- ``flow/abstract_slice.tcl`` leaves ``set_load`` out of the view's SDC copy along with ``set_driving_cell``.
- It sets the clock pin's transition to the top's slew of the corner (17.2, 12.6 and 10.5 ps at SS, TT and FF) before the models are written, so every arc of the view is taken at that edge.
- After the models it reads each output's latest and earliest arrival, rising and falling, without derates or output load, and ``flow/early_arcs.py`` adds a second ``rising_edge`` arc to each output with the delay tables moved earlier by the difference and ``sdf_cond : "early"``. The transition tables are kept. The script stops if an output has no arrivals, an early arrival is later than the late one, or an arc has no delay table, and it did on three copies of the inputs with such faults.
- ``scripts/check_liberty.tcl`` shows the port budget helper only the top's registers while the flat session reads its constraints, so that both sessions count from the same register, and compares both sessions without CRPR. Paths that cross the slice's pins share their clock only in the top's tree, so the credit is the same on both sides.

The check's tolerance and comparison are unchanged. Its self-test on the new views refused the 100 ps planted on the clock-tree path and on out_credit[0] in every slice and the short check table::

    FAIL  liberty check (copy with planted faults): SS clock-tree path, max -101.9 ps; SS input setup -98.4 ps
    SELF-TEST PASS: the 100 ps added to the clock-tree path and to the setup of out_credit[0] were refused in every slice, and the short table was refused

Results
-------

Worst difference of each kind, in ps, with the pin. "Release" is the check as committed before this change and "new" the check with both fixes.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release views, release check
     - Release scripts with tables, release check
     - New views with tables, release check
     - Release scripts with tables, new check
     - New views with tables, new check
     - New views without tables, new check
   * - SS input setup
     - +89.6 (in_data[69])
     - -14.7 (out_credit[0])
     - -9.5
     - -4.9
     - +3.6
     - +94.8
   * - SS input hold
     - -84.0 (in_data[196])
     - +16.6 (scan_in[0])
     - -14.6 (in_valid)
     - +10.6 (cfg_wdata[13])
     - +5.3
     - -89.2
   * - SS clock to output, late
     - -13.8 (out_row[22])
     - -13.8
     - +18.1 (scan_out[3])
     - -13.8
     - +9.5 (scan_out[3])
     - +9.5
   * - SS clock to output, early
     - -36.7 (out_dose[2])
     - -36.7
     - +16.9 (scan_out[3])
     - -36.7
     - +8.8 (scan_out[3])
     - +8.8
   * - SS clock-tree path
     - +3.5
     - +3.5
     - -1.9
     - +3.5
     - -1.9
     - -1.9
   * - FF input setup
     - +65.1 (in_data[69])
     - -9.6
     - +11.5 (scan_in[1])
     - -2.5
     - +2.6
     - +67.3
   * - FF input hold
     - -60.9 (in_data[196])
     - -9.1
     - -11.1 (scan_in[1])
     - +6.2
     - +4.2
     - -62.9
   * - FF clock to output, late
     - -15.4 (scan_out[0])
     - -15.4
     - -9.5
     - -7.8
     - +10.1 (scan_out[3])
     - +10.1
   * - FF clock to output, early
     - -23.7 (scan_out[3])
     - -23.7
     - -10.4 (scan_out[0])
     - -18.4 (out_dose[2])
     - +10.1 (scan_out[3])
     - +10.1
   * - FF clock-tree path
     - +1.4
     - +1.4
     - -1.3
     - +1.4
     - -1.3
     - -1.3

With the new views and the new check the medians are +2.0 ps (setup) and +1.6 ps (hold) at SS and -1.4 ps (late) and -1.8 ps (early) for the outputs. The check's verdict on them::

    FAIL  liberty check: FF clock to output, late +10.1 ps; FF clock to output, early +10.1 ps

The one pin left is scan_out[3] of slice 3, falling. Its top net carries 31.8 fF to ``place5622``, 272.9 ps of slew at FF in flat timing. Flat timing drives the slice's own wire and the top's as one network from ``output2283`` (85.79 ps of wire delay), while the view drives the top's net alone from the pin and counts the slice's wire as pin capacitance (75.76 ps). The view's tables have no term for the slice wire's resistance against the top's load, so they are optimistic by that much on a long top net. At SS the same pin reads +9.5 ps.

Without tables the inputs still miss by up to 94.8 ps, as before, so the new views need ``CHECK_TABLES=1`` to pass.

The build's views stay as signed off until a top is closed on the new ones, so the three changes to the views come only with ``CHECK_TABLES=1``, as the tables do. Without it ``flow/abstract_slice.tcl`` writes the views as before: written by hand from the slice's final database of the build at commit 1eda776 (8 threads), its three Liberty views, the LEF and the view's SDC came out equal to the byte to those of that build's ``make views-slice``. With ``CHECK_TABLES=1`` the gated script wrote the three views of the release build's slice equal to the byte to those of the new views above.

Commands
--------

Views, from the worktree with ``build`` on the copied release build::

    CHECK_TABLES=1 LEVEL=slice BUILD_DIR=build/slice ABSTRACT_FROM=final openroad -exit -no_init -threads 2 flow/abstract_slice.tcl
    CHECK_TABLES=0 LEVEL=slice BUILD_DIR=build/slice ABSTRACT_FROM=final openroad -exit -no_init -threads 2 flow/abstract_slice.tcl

The first took 2 min 33 s with the scripts of the release and 2 min 29 s with the new ones, the second 1 min 51 s. A second run of the first with the committed scripts wrote the three views again equal to the byte. Check, once for each set of views, and its self-test::

    python3 scripts/check_liberty.py --jobs 2 --slice-dir VIEWS --work WORK
    python3 scripts/check_liberty.py --self-test --jobs 2 --slice-dir VIEWS --work WORK

A run of the check took 2 min 50 s to 3 min 25 s. The release check's figures on the release views repeat those of the release build's ``make checks`` to the tenth of a ps.

What failed or went unchecked
-----------------------------

- The check still fails on the new views by 0.1 ps at FF, at scan_out[3] of slice 3 (late and early), for the reason above. We did not model the slice wire's resistance in the views.
- No top has been built or signed off on the new views. On out_row[22] at SS and 2.88 fF the late arc is 12.3 ps earlier than in the release views (387.3 against 399.6 ps) and the early arc 29.0 ps earlier, and every arc moves with the clock edge, so the top's setup and hold at the slice outputs will change. Whether ``signoff`` reads the early arcs as OpenSTA does is not known.
- ``make views-slice``, ``make check-liberty`` and ``make checks-self-test`` were not run. The views and the check were run by hand at 2 threads on copies of the release build.
- The clock pin's slews are constants of the script, taken from the release top. A top with another end buffer or another slice clock pin load needs new values.
- The early arc's shift is taken at the model's own load and clock edge, and the same shift is applied at every load of the table. TT views were written but not compared, since the check runs SS and FF only.

On the build of commit 75b1e76
------------------------------

The views for the check were written from the slice of the build of commit 75b1e76 (``runs/clean_build.rst``) in
a folder of their own, with the command above at 3 threads (``CHECK_TABLES=1``). Its slice databases are equal to
the byte to those of the build of commit 0871037, so the check ran against that build's top, with the slice's
final netlist and SPEF (``python3 scripts/check_liberty.py --jobs 2`` with ``--slice-dir``, ``--slice-netlist``,
``--slice-spef``, ``--top-netlist``, ``--top-spef`` and ``--work`` pointing there)::

    SS input setup              ok    largest +3.5 ps at gen_slice[6].u_slice in_data[201] rise (median +2.0 ps, 0 of 5008 over 10 ps)
    SS input hold               ok    largest +5.2 ps at gen_slice[3].u_slice cfg_wdata[5] rise (median +1.5 ps, 0 of 5008 over 10 ps)
    SS clock to output, late    ok    largest +5.6 ps at gen_slice[3].u_slice scan_out[3] fall (median -1.3 ps, 0 of 1776 over 10 ps)
    SS clock to output, early   ok    largest +4.8 ps at gen_slice[3].u_slice scan_out[3] fall (median -1.7 ps, 0 of 1776 over 10 ps)
    FF input setup              ok    largest +2.8 ps at gen_slice[7].u_slice scan_in[1] fall (median +1.3 ps, 0 of 5008 over 10 ps)
    FF input hold               ok    largest +3.7 ps at gen_slice[3].u_slice cfg_wdata[0] fall (median +0.6 ps, 0 of 5008 over 10 ps)
    FF clock to output, late    ok    largest +6.8 ps at gen_slice[4].u_slice out_row[25] fall (median -0.8 ps, 0 of 1776 over 10 ps)
    FF clock to output, early   ok    largest +6.9 ps at gen_slice[3].u_slice scan_out[3] fall (median -1.0 ps, 0 of 1776 over 10 ps)
    PASS  liberty check: every difference within 10 ps at SS and FF

The clock-tree paths came within 1.8 ps. So on this slice the views with tables pass the check, and the step left
is a top built and signed off on them: the check compares the views with the top that they are used in, and this
top was built on the scalar views.

A top on these views, to its clock-routing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a third clone with the slice of the build copied in, ``make CHECK_TABLES=1 THREADS_TOP=3 clock-route-top`` ran
beside the build, at 3 threads (not the pinned count, so its figures are not those that ``make`` at 12 threads
would give). Tree stage: setup +11.3 ps and hold -2.1 ps on estimates (the build's tree on the scalar views:
+5.3 and -1.7 ps). The clock-routing stage's spacing pass gave the same counts as on the build (1,583 clock cells,
1,088 moved apart). From its second trunk round on, every round left the same marker, which is not against the
round's obstructions::

    violation type: Short
        srcs: net:u_gatherer.gen_lane\[3\].gen_entry\[2\].entry_clk net:net6597
        bbox = (168.6910, 129.5460) - (168.8990, 129.5640) on Layer M2

together with shorts against the round's obstructions at x = 168.789 to 168.819 um. The trunk net has two pins,
the clock gate's GCLK (x = 168.822 to 168.897 um) and the A pin of the BUFx12 beside it (x = 168.726 to 168.786 um),
whose clock access points lie 0.072 um apart on one M2 track (y = 129.645 um). The trunk rounds cut the windows of
any two pins closer than their reach back to a blocked strip of 0.03 um between them, here x = 168.789 to 168.819
um, also when both pins are of one net. The strip took the direct M2 hop between the two pins, and the router went
round on the track below, over the M2 scan-enable pin of ``u_gatherer.gen_lane[3].entry[14]_reg`` (net6597, y =
129.546 to 129.564 um). This is the FLW-59 stop of the build of commit 3c318f4 (``runs/clock_route_build.rst``) in
another place. Torn up each round and routed again, the net came back the same way in rounds 2 to 8.

The window cut is meant to keep one net from reaching through another net's window; between two pins of one net
it guards nothing. A change to ``flow/clock_route.tcl`` that keeps two pins of one net in whole windows was run on a
copy of this tree (its ``cts.odb``, the stage by hand at 4 threads, in a folder of its own). It changes both levels'
clock-routing stages, so it is not on main. Its trunk rounds against those of the stage as committed, on the same
tree:

.. list-table::
   :header-rows: 1

   * - Round
     - As committed (3 threads)
     - Same-net windows whole (4 threads)
   * - 1
     - 880 nets, 333 shapes off, 84 markers (3 real), 90 torn up
     - 880 nets, 328 shapes off, 75 markers (3 real), 99 torn up
   * - 2
     - 45 nets, 0 shapes off, 5 markers (1 real), 46 waiting
     - 54 nets, 15 shapes off, 0 markers, 60 waiting
   * - 3
     - 22 nets, 0 shapes off, 4 markers (1 real), 25 waiting
     - 31 nets, 19 shapes off, 0 markers, 45 waiting
   * - 4
     - 13 nets, 0 shapes off, 5 markers (2 real), 15 waiting
     - 23 nets, 26 shapes off, 0 markers, 40 waiting

With the change the net above had no marker, but the rounds did not converge: the 26 shapes off in round 4 were
M2 to M4 segments 0.56 to 1.68 um long (18 on M3, ``clock_trunk_4_off.rpt``), which no single pin's reach of 0.5 um
holds, and each such net was torn up again. With the cut gone nothing keeps a net from running below its layers
from one pin's window into the other's; this was read from the report, not traced net by net. The run was stopped
after round 4. In its first round another gate-output net,
``u_gatherer.gen_lane[20].gen_entry[1].entry_clk``, shorted in the same way on M2 against the scan-enable pin of
``u_gatherer.gen_lane[20].entry[99]_reg``: its other pin is the A pin of its BUFx12, and the strips to that
buffer's own Y pin and to the GCLK pin of the clock gate abutting it on the left leave the A pin a window 0.135 um
wide on M2 to M5. The window change therefore has to be narrower (two pins of one net keep a whole window only
where each lies within the other's reach, as for the gate and buffer above), and abutting clock cells like the
second case need the spacing pass to part them. A run of the narrower change was started on the same tree at
4 threads; it is not part of this record.
