Slice Liberty: input checks on the input's slew
===============================================

The slice's Liberty views now give every input setup and hold check as a table on the input's transition, with seven points from 10 to 400 ps, where they gave one value taken with a sharp edge at the pin. On the fourth build the top's spine nets brought 30 to 330 ps of slew to the slice inputs, and the slice's own setup requirement grows by about 0.3 ps for each ps of it at SS, so the scalar views were up to 100 ps optimistic in setup and as much pessimistic in hold at high slew. ``make views-slice`` writes the new views. Each corner's session writes OpenSTA's timing model once for each table point, with that slew on every input but the clock, and ``flow/merge_check_tables.py`` merges the check values of the seven models into tables.

We built the views by hand at 2 threads from the slice's final database and extraction of the build that ``make signoff`` made on commit 2a39cb3 (the slice's RTL and scripts are the same on this branch's base, cc84bb6). The old views in the tables below are the ones that build wrote with the scripts before this change.

Cause
-----

``write_timing_model`` finds each input's check by putting an arrival on the input alone and taking the worst margin at the registers it reaches, with the input's slew from the constraints. Its check models are scalars (``makeScalarCheckModel`` in OpenSTA's ``search/MakeTimingModel.cc``), and the command has no option for a range of slews. The view's constraints are the slice's func SDC without ``set_driving_cell``, which gives every input 0 ps, so the views held the checks of a sharp edge.

At the top, a slice input's slew slows the first cells behind the pin. Data then reach the slice's registers later, so the real setup requirement at the pin grows and the hold requirement shrinks. A view with the checks of a sharp edge understates setup and overstates hold wherever the top's nets are slow. On the fourth build after its second ECO, ``make check-liberty`` found up to +99.6 ps of setup and -92.2 ps of hold between the views and flat timing at SS (in_data[125] at 325 ps), and +72.1 and -67.3 ps at FF.

Method
------

``flow/abstract_slice.tcl`` keeps its session for each corner. After the constraints are read and checked, it sets each slew of ``input_slews`` on every input but ``clk_core`` with ``set_input_transition`` and writes the model into ``build/slice/abstract/``. The seven models of a corner differ only in the values of their ``setup_rising`` and ``hold_rising`` checks. ``flow/merge_check_tables.py`` checks that every other line is the same in all seven (the clock-tree paths, the clock-to-output tables, the pin capacitances and the bus types) and stops otherwise. It writes the corner's view from the first model with each check's ``rise_constraint`` and ``fall_constraint`` as a table on the template ``check_input_slew``, whose one axis is ``constrained_pin_transition``. OpenSTA reads a table linearly between its points and extrapolates beyond its ends.

- Table points: 10, 25, 50, 100, 175, 275 and 400 ps, in the view's time unit, with the kit's 10 to 90% slew thresholds.
- Clock pin: one point, the ideal edge of the constraints (below).
- Run time at 2 threads: 3 min 21 s for the whole script (LEF, three corners of seven models, netlist, SPEF and SDC), against 2 min 44 s for the script before the change on the same database. A model takes about 4 s at SS.

OpenROAD and OpenSTA read the three views without a message.

To choose the points we wrote the model at 24 slews from 0 to 400 ps at SS and FF and read every one of the 1,253 checks from the seven-point tables at each of them. The largest interpolation error was 1.3 ps at SS (rising setup of in_data[34] at 150 ps) and 1.3 ps at FF. Eight or nine points gain less than 0.6 ps. Over 30 to 325 ps, setup grows by 0.12 to 0.33 ps per ps at SS (median 0.32) and 0.05 to 0.24 ps per ps at FF (median 0.17), and hold falls by about as much.

Tables against flat timing of the slice
---------------------------------------

``scripts/check_slice_tables.py`` (``make check-slice-tables``) times eleven inputs at ten slews, on the table points and between them, in two sta sessions for each corner. One session holds the slice's netlist with its extraction, the other the view alone in a wrapper that passes each pin through with no wire. Both use the func constraints as the model sees them: no port budgets, loads or derates, no uncertainty, and an arrival at the clock's edge, so that setup is the period less the setup slack and hold is the hold slack negated. Every check must lie within 2 ps of flat timing::

    SS  largest difference 1.01 ps (in_data[0] setup rise at 140 ps), 0 of 440 over 2 ps
    FF  largest difference 1.18 ps (in_data[0] setup rise at 75 ps), 0 of 440 over 2 ps
    PASS  slice table check: every input check within 2 ps of flat timing at SS and FF

The same check on the old views fails on all 880 checks, by up to 128.1 ps at SS and 91.5 ps at FF (falling setup of in_valid at 400 ps). Its self-test adds 5 ps to every point of the rising setup table of cfg_addr[3] in a copy of the SS view and must see each of the ten slews refused and moved by 5 ps, which it did.

Rising checks in ps, flat timing of the slice with the given slew on the input, against the old and the new view:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input
     - Slew
     - Setup flat
     - Setup old
     - Setup new
     - Hold flat
     - Hold old
     - Hold new
   * - SS
     - in_data[125]
     - 18
     - -65.0
     - -71.3
     - -65.0
     - 96.1
     - 102.3
     - 96.1
   * - SS
     - in_data[125]
     - 140
     - -19.2
     - -71.3
     - -20.2
     - 50.4
     - 102.3
     - 51.3
   * - SS
     - in_data[125]
     - 325
     - 31.7
     - -71.3
     - 31.7
     - -0.3
     - 102.3
     - -0.3
   * - SS
     - cfg_addr[3]
     - 18
     - -84.9
     - -91.0
     - -84.8
     - 117.0
     - 123.2
     - 117.0
   * - SS
     - cfg_addr[3]
     - 140
     - -39.0
     - -91.0
     - -40.0
     - 71.2
     - 123.2
     - 72.1
   * - SS
     - cfg_addr[3]
     - 325
     - 11.7
     - -91.0
     - 11.7
     - 20.6
     - 123.2
     - 20.6
   * - SS
     - in_valid
     - 18
     - 170.2
     - 164.0
     - 170.3
     - 25.4
     - 31.6
     - 25.4
   * - SS
     - in_valid
     - 140
     - 216.0
     - 164.0
     - 215.2
     - -20.4
     - 31.6
     - -19.5
   * - SS
     - in_valid
     - 325
     - 267.7
     - 164.0
     - 267.7
     - -72.0
     - 31.6
     - -72.0
   * - FF
     - in_data[125]
     - 18
     - -50.5
     - -55.7
     - -50.4
     - 66.2
     - 71.4
     - 66.1
   * - FF
     - in_data[125]
     - 140
     - -20.0
     - -55.7
     - -20.6
     - 35.8
     - 71.4
     - 36.3
   * - FF
     - in_data[125]
     - 325
     - 4.5
     - -55.7
     - 4.5
     - 11.3
     - 71.4
     - 11.3
   * - FF
     - cfg_addr[3]
     - 18
     - -61.5
     - -66.7
     - -61.4
     - 76.7
     - 81.9
     - 76.6
   * - FF
     - cfg_addr[3]
     - 140
     - -31.1
     - -66.7
     - -31.6
     - 46.3
     - 81.9
     - 46.8
   * - FF
     - cfg_addr[3]
     - 325
     - -6.8
     - -66.7
     - -6.8
     - 22.0
     - 81.9
     - 22.1
   * - FF
     - in_valid
     - 18
     - 65.5
     - 60.3
     - 65.7
     - 38.6
     - 43.9
     - 38.5
   * - FF
     - in_valid
     - 140
     - 96.3
     - 60.3
     - 95.8
     - 7.9
     - 43.9
     - 8.5
   * - FF
     - in_valid
     - 325
     - 121.0
     - 60.3
     - 121.0
     - -16.7
     - 43.9
     - -16.7

The checks are negative in setup and positive in hold for most inputs because the slice's clock tree (198 to 266 ps at SS) delays the capture at its registers. On the table points the view matches flat timing to the rounding of the report. Between them it reads up to 1.0 ps off at SS (140 ps) and 1.2 ps at FF (75 ps), where the curve bends most, and within 0.1 ps at 230 and 325 ps.

Against flat timing at the top
------------------------------

``scripts/check_liberty.py`` (2 jobs) compared each set of views with flat timing on the top of the same build. The top's final database could not serve: its extraction has no parasitics on 70 cell outputs that carry loads (for example ``eco_fix_hold_012681/Y``), the 55 nets named ``eco_fix*`` have no wires in ``final.odb``, and the check stops on that::

    FAIL  liberty check: cannot run: 70 drivers with loads have no parasitics and 5 have them in part, e.g. eco_fix_hold_012681/Y eco_fix_hold_1012691/Y eco_fix_hold_1112692/Y

We therefore ran it on the ECO's routed database, ahead of the fix stage, with a netlist written from ``eco.odb`` by ``write_verilog`` and ``eco.spef`` beside it, and the slice's final netlist and extraction. Each run took about 4 min 30 s. With the old views it gives the input figures of the fourth build after its second ECO to the tenth of a ps (+99.6 and -92.2 ps at SS, +72.1 and -67.3 ps at FF). Largest differences, flat less view, in ps, with the checks over 10 ps in parentheses:

.. list-table::
   :header-rows: 1

   * - Kind
     - SS, old views
     - SS, new views
     - FF, old views
     - FF, new views
   * - Input setup
     - +99.6 (4,744 of 5,008)
     - -16.2 (103)
     - +72.1 (3,508)
     - +9.7 (0)
   * - Input hold
     - -92.2 (4,335)
     - +11.6 (35)
     - -67.3 (3,002)
     - -9.0 (0)
   * - Median of input setup and hold
     - +29.9, -26.2
     - -3.2, +6.9
     - +14.4, -12.7
     - -0.9, +2.7
   * - Clock-tree path, min and max
     - +3.5, +3.4
     - +3.5, +3.4
     - +1.2, +1.4
     - +1.2, +1.4
   * - Clock to output, late
     - -13.8
     - -13.8
     - -15.7
     - -15.7
   * - Clock to output, early
     - -36.7
     - -36.7
     - -23.9
     - -23.9

::

    FAIL  liberty check: SS input setup -16.2 ps; SS input hold +11.6 ps; SS clock to output, late -13.8 ps; SS clock to output, early -36.7 ps; FF clock to output, late -15.7 ps; FF clock to output, early -23.9 ps

The old views' largest differences were at gen_slice[0].u_slice/in_data[125] (325 ps). With the new views the setup differences no longer follow the slew (median -3.4 to -2.9 ps at SS in every band of pin slew from 0 to 325 ps). Hold still drifts a little with it, from a median of +5.5 ps below 50 ps to +10.2 ps above 300 ps at SS, which we did not explain. FF passes for inputs. What is left over 10 ps at SS lies on three groups of pins:

- scan_in (64 setup checks, -14.3 to -16.2 ps, and 8 hold checks, +10.2 to +11.6 ps). These paths start at the top's scan input ports, whose input delay ``at_mean_arrival`` ties to the register nearest the mean clock arrival. The flat session picks a register inside slice 5 (590.70 ps at SS on the routed database) and the session with the views, which sees no slice register, one in the gatherer (602.52 ps), so the launch moves by 11.8 ps between the two sides.
- out_credit (39 setup checks, -11.7 to -14.7 ps). At gen_slice[0].u_slice/out_credit[0] the flat side's pin slacks (952.69 ps rising, 939.04 ps falling, on the routed database) were 11.0 ps above the worst paths that ``report_checks`` gives through the same pin (941.68 and 928.03 ps, from ``slice_out_credit[0]_reg``), while the view's side agreed with its paths. We did not find why.
- Hold of in_data, cfg_wdata and cfg_addr (27 checks, +10.0 to +10.6 ps), mostly on slow pins, which is the median offset and the drift above.

The clock-to-output arcs are the same in both sets of views, so their figures do not move. The late arc misses at both corners and the early one is still the late arc. On the routed database ahead of the ECO the same runs gave +120.2 and -112.8 ps (old views) and -15.4 and +10.8 ps (new views) at SS. The check's self-test passed there on the new views, with the short table refused::

    FAIL  liberty check (copy with a short check table): .../self_test/dcmp_slice_SS_short.lib: rise_constraint has 6 values on an index of 7 slews
    SELF-TEST PASS: the 100 ps added to the clock-tree path and to the setup of out_credit[0] were refused in every slice, and the short table was refused

The clock pin's slew
--------------------

The views keep one point for the clock pin's transition, the ideal edge of the constraints. At the top each slice clock pin has its own BUFx16f end buffer 1.5 um away (``flow/cts_top.tcl``, slice trunk), and the fourth build's tree gave the pins 17.6 ps of slew at SS (Fourth top build, Clock tree). On this build's routed top the eight pins have 17.1 to 17.4 ps at SS and 12.6 to 12.8 ps at TT. Models written with 18 ps on ``clk_core`` move every check by up to 5.5 ps at SS and 3.9 ps at FF, and the clock-tree paths by the same amount, as the slice's first clock buffer slows: setup reads that much pessimistic and hold that much optimistic at the top. This is the size of the median input differences against flat timing above (-3.2 ps in setup and +6.8 ps in hold at SS) and the clock-tree paths, which flat timing puts 3.4 ps later than the views. We left the clock at the ideal edge, since moving it changes every arc of the views and not only the checks, and ties the slice's views to the top's tree.

Downstream
----------

The top's timing at the slice inputs changes with these views. A slow input now carries its real setup requirement, about 100 ps more than before at 325 ps and SS, and a hold requirement lower by as much. The top's repair (``flow/eco_top.tcl``, ``flow/eco_fix_top.tcl``) must meet the larger setup requirement on the spine nets, and the hold cells that the old views asked for at slow slice inputs are no longer needed.

To see how much, we timed the ECO's routed database of the same build (``eco.odb`` and ``eco.spef``) with each set of views, func, one corner a session, over the 2,504 timed slice input pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew at the pins
     - Setup slack lost
     - Worst setup, old and new views
     - Hold slack gained
     - Worst hold, old and new views
   * - SS
     - 22.4 to 324.1 ps (median 103.2), 201 pins over 200 ps
     - 5.3 to 101.1 ps
     - +392.6, +352.7 ps
     - 6.0 to 102.4 ps
     - +76.6, +85.2 ps
   * - FF
     - 12.0 to 306.2 ps (median 52.1), 109 pins over 200 ps
     - 2.8 to 73.1 ps
     - +619.7, +590.2 ps
     - 2.9 to 59.2 ps
     - +5.5, +8.6 ps

The most is lost and gained at gen_slice[0].u_slice/in_data[125], the slowest pin. The slice inputs keep more than 350 ps of setup slack at SS on this database, so the larger requirement asks nothing of the repair there yet, and the worst FF hold pin (scan_in[0] of slice 0) gains 3.1 ps. On the routed database ahead of the ECO, where the slowest pin had 398.2 ps, up to 123.6 ps of setup was lost and the worst slice input kept +351.6 ps. We have not run the top's ECO, fix stage, final stage or sign-off with the new views.

What failed or went unchecked
-----------------------------

- ``make views-slice`` itself was not run. The script was run by hand with the Makefile's command at 2 threads, not 8, on a copy of the build's final database and extraction.
- ``make check-liberty`` could not run on the top's final database of this build (70 loaded drivers without parasitics after the fix stage), so its figures come from the ECO's database through a netlist that we wrote from it with ``write_verilog``.
- The Liberty check still fails with the new views: input setup -16.2 ps and hold +11.6 ps at SS on scan_in, out_credit and slow data pins, late clock-to-output -13.8 ps (SS) and -15.7 ps (FF), early clock-to-output -36.7 ps (SS) and -23.9 ps (FF). The scan_in part comes from the check's own reference register, the out_credit part and the hold drift with slew are not explained, and the clock-to-output arcs are untouched by this change.
- The early clock-to-output arc is still the late one, and the clock pin stays at the ideal edge, which the check tables have no axis for.
- ``make checks-self-test`` was not run as a whole. The self-tests of ``check_liberty.py`` (on the routed database ahead of the ECO) and ``check_slice_tables.py`` were run by hand and passed.
