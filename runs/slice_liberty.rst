Slice Liberty: input checks on the input's slew
===============================================

The slice's Liberty views now give every input setup and hold check as a table on the input's transition, with seven points from 10 to 400 ps, where they gave one value taken with a sharp edge at the pin. The top's spine nets bring 30 to 330 ps of slew to the slice inputs, and the slice's own setup requirement grows by about 0.3 ps for each ps of it at SS, so the scalar views were up to 100 ps optimistic in setup and as much pessimistic in hold at high slew. ``make views-slice`` writes the new views. Each corner's session writes OpenSTA's timing model once for each table point, with that slew on every input but the clock, and ``flow/merge_check_tables.py`` merges the check values of the seven models into tables.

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

``scripts/check_liberty.py`` (2 jobs) compared each set of views with flat timing on the top's routed database of the same build, before its ECO. Its netlist was written from ``route.odb`` with ``write_verilog``, with ``route.spef`` beside it, and the slice's netlist and extraction were the final ones. Each run took 4 min 50 s. Largest differences, flat less view, in ps:

.. list-table::
   :header-rows: 1

   * - Kind
     - SS, old views
     - SS, new views
     - FF, old views
     - FF, new views
   * - Input setup
     - +120.2 (4,737 of 5,008 over 10 ps)
     - -15.4 (103)
     - +85.5 (3,514)
     - +11.2 (35)
   * - Input hold
     - -112.8 (4,332)
     - +10.8 (32)
     - -80.2 (3,013)
     - -8.9 (0)
   * - Median of input setup and hold
     - +29.9, -26.1
     - -3.2, +6.8
     - +14.4, -12.7
     - -0.9, +2.7
   * - Clock-tree path, min and max
     - +3.4
     - +3.4
     - +1.4
     - +1.4
   * - Clock to output, late
     - -13.8
     - -13.8
     - -17.2
     - -17.2
   * - Clock to output, early
     - -36.8
     - -36.8
     - -23.6
     - -23.6

The old views' largest differences were at gen_slice[4].u_slice/in_data[60], the slowest pin (399 ps at SS). With the new views the input differences no longer follow the slew (median -3.4 to -2.9 ps in setup at SS in every band from 0 to 400 ps), and what is left over 10 ps lies on three groups of pins:

- scan_in (64 setup checks at SS, -15.4 ps, and 35 at FF, +11.2 ps). These paths start at the top's scan input ports, whose input delay ``at_mean_arrival`` ties to the register nearest the mean clock arrival. The flat session picks a register inside slice 5 (590.70 ps at SS) and the session with the views, which sees no slice register, one in the gatherer (602.52 ps), so the launch moves by 11.8 ps between the two sides.
- out_credit (39 setup checks at SS, -11.7 to -14.7 ps). At gen_slice[0].u_slice/out_credit[0] the flat side's pin slack (952.69 ps) was 11.0 ps above the worst path that ``report_checks`` gives through the same pin (941.68 ps, from ``slice_out_credit[0]_reg``), while the view's side agreed with its path. We did not find why.
- Hold of in_data, cfg_wdata and cfg_addr at SS on pins of 290 to 400 ps (32 checks, +10.0 to +10.8 ps), which is the median offset of +6.8 ps and about 3.5 ps more at the highest slews.

The clock-to-output arcs are the same in both sets of views. The late arc misses on this database in both, and the early one is still the late arc.

The clock pin's slew
--------------------

The views keep one point for the clock pin's transition, the ideal edge of the constraints. At the top each slice clock pin has its own BUFx16f end buffer 1.5 um away (``flow/cts_top.tcl``, slice trunk), and the fourth build's tree gave the pins 17.6 ps of slew at SS (Fourth top build, Clock tree). On this build's routed top the eight pins have 17.1 to 17.4 ps at SS and 12.6 to 12.8 ps at TT. Models written with 18 ps on ``clk_core`` move every check by up to 5.5 ps at SS and 3.9 ps at FF, and the clock-tree paths by the same amount, as the slice's first clock buffer slows: setup reads that much pessimistic and hold that much optimistic at the top. This matches the median input differences against flat timing above (-3.2 ps in setup and +6.8 ps in hold at SS) and the clock-tree paths, which flat timing puts 3.4 ps later than the views. We left the clock at the ideal edge, since moving it changes every arc of the views and not only the checks, and ties the slice's views to the top's tree.

Downstream
----------

The top's timing at the slice inputs changes with these views. A slow input now carries its real setup requirement, about 100 ps more than before at 325 ps and SS, and a hold requirement lower by as much. The top's repair (``flow/eco_top.tcl``, ``flow/eco_fix_top.tcl``) must meet the larger setup requirement on the spine nets, and the hold cells that the old views asked for at slow slice inputs are no longer needed.

To see how much, we timed the top's routed database of the same build (``route.odb`` and ``route.spef``, before its ECO) with each set of views, func, one corner a session, over the 2,504 timed slice input pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew at the pins
     - Setup slack lost
     - Worst setup, old and new views
     - Hold slack gained
     - Worst hold, old and new views
   * - SS
     - 22.5 to 398.2 ps (median 103.7), 207 pins over 200 ps
     - 4.9 to 123.6 ps
     - +395.5, +351.6 ps
     - 5.9 to 122.4 ps
     - +58.7, +68.3 ps
   * - FF
     - 12.0 to 378.3 ps (median 52.0), 124 pins over 200 ps
     - 2.8 to 86.4 ps
     - +617.9, +588.6 ps
     - 2.9 to 68.4 ps
     - -8.8 ps (4 pins below 0), -5.5 ps (2 pins)

The most is lost and gained at gen_slice[4].u_slice/in_data[60], the slowest pin. The slice inputs keep more than 350 ps of setup slack at SS on this database, so the larger requirement asks nothing of the repair there yet. The worst FF hold pin is scan_in[0] of slice 0 with both views. We have not run the top's ECO, final stage or sign-off with the new views.

What failed or went unchecked
-----------------------------

- ``make views-slice`` itself was not run. The script was run by hand with the Makefile's command at 2 threads, not 8, on a copy of the build's final database and extraction.
- The early clock-to-output arc is still the late one (36.7 ps optimistic at SS on the fourth build), and the clock pin stays at the ideal edge.
- The check tables have no axis for the clock pin's transition.
