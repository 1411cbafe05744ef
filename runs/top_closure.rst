Top level: closing setup after the clock tree
=============================================

The trial route (``runs/top_route.rst``) missed setup by 185 ps after the clock tree, on paths from ``pix_ready`` into the clock gates of the pixel FIFO heads. This record follows the changes that closed it, one cause at a time. The scratch runs used the slice views of the slice's clock-tree database and 6 threads, in a build folder of their own; the last row is ``make route-top`` at 8 threads on the views of the routed slice. Slack is setup at SS in ``func``.

Gatherer and link input RTL
---------------------------

Commit ae0212f made ``pix_ready`` and ``strm_valid`` the last select ahead of plain flops: the head's clock gate opens on ``available``, a hold mux on ``pix_ready | ~head_valid`` keeps the head, the read pointer is formed for both values of ``pix_ready``, and the stream registers' gates open whenever a beat could be taken, with ``strm_valid`` selecting the beat or the old value. All 12 bench runs pass on it.

After the clock tree the worst path still started at ``pix_ready``, now ending at ``head_valid``, -73.7 ps. At global route, before repair::

    Startpoint: pix_ready (input port clocked by clk_core)
    Endpoint: u_gatherer.gen_lane[9].head_valid_reg
         625.0 1344.6 v input external delay       (reference register at 719.6 ps, late)
    ...  175.5 slew  58.4 wire  _36084_/A  (BUFx12f)
    ...  149.2 slew  49.1 wire  wire4160/A (BUFx16f)
    ...  296.0 slew  98.2 wire  wire1320/A (BUFx16f)
                            1907.3   data arrival time
                            -172.9   slack (VIOLATED)

Two causes show in it:

- The resizer had built the net as a chain of long resistive wires: 552 ps from the pin to lane 9, 245 ps of it wire delay alone.
- The port budgets count from the register nearest the mean clock arrival when the constraints are read (``at_mean_arrival``). The route stage read them on the clock-tree database, and the global route's estimates then moved that register to 719.6 ps (late), while the mean stayed near 634 ps. Sign-off reads the constraints on the final parasitics, so the stage saw about 85 ps that sign-off would not.

Fixes
-----

- ``flow/place_top.tcl`` builds the ``pix_ready`` distribution itself, as a clock tree is built: a root buffer at the pin, a trunk of BUFx12f at most 40 um apart east and west along the north strip, and a BUFx6f for each 16 um of the strip driving its loads. The port's 48 loads (two a lane) are reached through a root, 9 trunk and 11 leaf buffers, and the pin-to-leaf delay at placement is 173 ps. Placement WNS went from -0.1 ps to +33.9 ps.
- ``flow/route_top.tcl`` reads the constraints again after the global route's estimates and after the SPEF, so the reference register follows the mean.

The next clock tree missed by -79.7 ps on ``strm_data`` into the stream registers, through hold buffers that the tree stage's hold repair had put there. The registers behind the two stream gates were clocked at up to 755 ps (``cts_clock.rpt``: registers 554.5 to 755.1 ps, window 545 to 645 ps). With ``strm_valid`` off their enables, the placer had put both gates beside their enable logic in the spine, at (268.7, 122.3) um, 115 um from their 257 registers along the south edge, and the delay buffers added to reach the target overshot once the gated nets were legalized and repaired.

- ``flow/cts_top.tcl`` moves each clock gate to the centre of its registers before the tree is built (171 of 261 gates moved more than 10 um) and legalizes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock tree WNS / TNS (ps)
     - Registers at SS (ps)
     - Global route, repaired
   * - Trial route (``runs/top_route.rst``)
     - before the RTL change
     - -160.4 / -2,792
     - 561 to 617
     - -184.9
   * - Scratch
     - RTL change (ae0212f)
     - -73.7 / -1,202
     -
     - -172.9 before repair; repair stalled on ``pix_ready`` and was stopped
   * - Scratch
     - with the ``pix_ready`` tree
     - -79.7 / -874 (``strm_data``)
     - 554.5 to 755.1
     - -86.0 before repair (constraints read again)
   * - Scratch
     - with the gates at their registers
     - +5.3 / 0
     - 560.9 to 630.9
     - not run
   * - ``make route-top``
     - all three, slice views of the routed slice
     - +7.6 / 0
     - 559.4 to 656.7
     - -2.9 / -8.1 (SS), hold -7.0 (FF)

After the first whole sign-off run
----------------------------------

The sign-off run of ``runs/top_signoff.rst`` failed on the stream registers' late clock, and the flat check found the registers of other gates late in other runs (the stream gates' 755 ps in the second scratch tree above, gatherer registers at 760 ps in a later one). Two causes were found and each fix judged at the clock tree, in scratch runs from the make build's power-grid database at 6 and 8 threads:

- Part of the stream registers is placed in the spine beside the distributor, away from the pins and from the rest of their gate's registers. ``flow/global_place_top.tcl`` now moves every stream register that lies above the south strip straight down into it after global placement (56 cells in the scratch run); legalization finds them sites. A fence over the strip was tried first and failed legalization on 1,504 repair buffers (DPL-0036).
- The delay padding of ``flow/cts_top.tcl`` counted a later delay buffer at the delay that the buffers of the pass before had added, with a floor of 5 ps. A group whose first buffers had not yet moved its estimate then took up to eight more in one pass and ended about 150 ps past its target. The floor is now 15 ps, the least that a BUFx4 adds at SS.

.. list-table::
   :header-rows: 1

   * - Scratch run
     - Clock tree WNS / TNS (ps)
     - Registers at SS (ps)
   * - Stream registers moved into the strip, floor 5 ps
     - +10.8 / 0
     - 560.6 to 754.8 (gatherer lanes 21 to 23 late)
   * - Both fixes
     - +10.8 / 0
     - 560.6 to 631.9, mean 589.6; slice pins 328.3 to 330.0 (576 to 578 flat)

With both, every register lies inside 545 to 645 ps after the tree. A make build with both (and the ECO's delay at early slice clock pins) reached the same tree figures (WNS +10.8 ps, registers 560.6 to 631.9 ps), but its global route did not converge: the router was still ripping up after 21 extra rounds and 27 minutes, where the build before needed 4 rounds, so the run was stopped. The stream registers moved into the 4.32 um strip crowd it, and their 256 beat outputs all leave it for the spine. The move was therefore taken out of ``flow/global_place_top.tcl`` again; the padding floor and the slice-pin delay stay. With the floor alone, ``make route-top`` on the scripts of commit 446fa7b reached a tree of WNS +7.6 ps, TNS 0, registers 559.4 to 633.7 ps at SS (656.7 ps with the 5 ps floor), and slice pins 339.6 to 341.3 ps. Its route stage: global route repaired to setup +1.1 ps and hold 0.0 ps at both corners, detailed routing with 0 violations after 5 rounds, and after extraction setup +59.0 ps at SS and hold -17.2 ps (SS) and -45.2 ps (FF, TNS -11,672 ps), against +46.2, -14.1 and -58.5 ps in the recorded build. Its ECO strengthened 95 clock cells (the stream gates' registers from 634.3 to 584.0 ps at SS against a mean of 570.8 ps), delayed 61 early leaf nets and put one delay buffer ahead of each of slices 0, 2, 4 and 6 (flat means 553.5 to 555.9 ps), and put 2,906 delay cells ahead of 2,905 hold endpoints. Its router stopped once on a scan pin without an access point (DRT-1231) and, after routing that net again, stayed at 2,265 violations through 64 rounds. The final stage, one session a mode and corner::

    func  SS  setup WNS    52.3 TNS       0.0  hold WNS    -8.1 TNS     -78.3 ps
    func  TT  setup WNS   182.7 TNS       0.0  hold WNS   -28.7 TNS   -2209.1 ps
    func  FF  setup WNS   242.8 TNS       0.0  hold WNS   -59.9 TNS  -13500.4 ps
    shift SS  setup WNS   751.9 TNS       0.0  hold WNS    16.5 TNS       0.0 ps
    shift FF  setup WNS   981.3 TNS       0.0  hold WNS     0.0 TNS       0.0 ps

Setup now holds at every corner, but hold at FF is worse than in the recorded build (-59.9 against -34.9 ps), again from ``strm_data`` into the stream registers. The clock balance works at SS, where it measures, while the stream gates' branches are long wires along the 480 um south strip, whose delay does not shrink at FF as the cells' does; at FF those registers stay late against the mean. The ECO's hold cells were chosen in a session with both corners loaded, which read FF hold at -8.5 ps before routing, against the -59.9 ps that a session of FF alone reads. The next ECO should judge hold one corner at a time, as sign-off does, and the stream branches want a tree that is not wire-dominated (shorter leaves, or the registers of each gate split by strip segment). Holding the stream registers at the pins needs a taller south strip, room for their outputs in the channels, or a register stage on the ``beat_take`` loop between them and the distributor.

``signoff run signoff/dcmp.toml --only slack,clocks,electrical,corners`` on this second build (its own out folder; no whole run, so nothing recorded): setup passes in every mode and corner, corners pass; hold misses at SS (-8.1 ps, 21 endpoints), TT (-20.1 ps, 127) and FF (-48.3 ps, 442, ``strm_data[247]`` to ``u_link_in.skid_data[247]``); port-register skew 76.6 ps at SS (106.2 ps in the first build), 85.7 ps at TT and 90.0 ps at FF, all on the skid registers; clock slew 97.1 ps at TT on 26 pins; 140 pins over the slew limit at SS and the same 31 ports without a buffer.
