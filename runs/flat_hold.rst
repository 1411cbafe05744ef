Flat hold at SS at a top scan input
===================================

Our flat timing check failed on the build of ``make signoff`` (commit 2a39cb3 with the fix stage of commit 88757b4) on hold at SS alone, at one top scan input::

    FAIL  flat timing (func, SS): hold missed; setup WNS 13.5 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
    FAIL  flat timing (shift, SS): hold missed; setup WNS 558.4 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -1.5 ps

The path runs from ``scan_in[4]`` through ``input5804``, ``wire6728`` and ``wire6727`` to ``u_gatherer.gen_lane[2].entry[160]_reg/SI``. Its launch counts from 537.6 ps of clock network delay and its capture register sees 642.3 ps. Sign-off passes hold at SS, with its worst path (+3.9 ps) elsewhere.

Cause
-----

The port budgets use ``at_mean_arrival``, from the sign-off tool's SDC helper that the constraints source: each input delay counts from the clock arrival of the register whose midway arrival is nearest the mean of all registers in the session, its early arrival for hold. The top's own sessions see the slices as Liberty cells, so only the top's registers count. The flat session reads the slices as netlists, so their registers count as well. We read the mean and the chosen register on the final database of that build, in sessions loaded as the fix stage's hold sessions and as ``scripts/flat_timing.tcl`` load theirs:

.. list-table::
   :header-rows: 1

   * - Session
     - Registers
     - Mean (ps)
     - Reference register
     - Early arrival (ps)
   * - Top, func, SS
     - 8,190
     - 589.2
     - ``u_beat_buffer.entry_data[180]_reg``
     - 545.3
   * - Flat, func, SS
     - 42,166
     - 580.9
     - ``u_gatherer.gen_lane[18].entry[7]_reg``
     - 537.6
   * - Top, func, FF
     - 8,190
     - 367.9
     - ``u_gatherer.gen_lane[20].entry[77]_reg``
     - 342.5
   * - Flat, func, FF
     - 42,166
     - 377.2
     - ``gen_slice[2].u_slice/gen_lane[0].u_lane.limit[2]_reg``
     - 351.8
   * - Top, shift, SS
     - 427
     - 584.3
     - ``u_cfg_regs.busy_q[7]_reg``
     - 547.6
   * - Flat, shift, SS
     - not read
     - not read
     - ``gen_slice[2].u_slice/u_slice_out.gen_lane[0].credit[3]_reg``
     - 537.1
   * - Top, shift, FF
     - 427
     - 372.6
     - ``u_gatherer.gen_lane[17].head_valid_reg``
     - 349.4
   * - Flat, shift, FF
     - not read
     - not read
     - ``gen_slice[2].u_slice/gen_lane[2].u_lane.u_aligner.bits_q[31]_reg``
     - 354.6

At SS the flat reference is 7.7 ps (func) and 10.5 ps (shift) earlier than the top's, and at FF it is 9.3 and 5.3 ps later. The flat loader opens the clock gates in shift only after the constraints are read, so the flat shift mean at that moment was not read. Every clk_core input path that both sessions list within 30 ps of slack differs by exactly the offset (2 paths at func SS by 7.69 ps, 148 at func FF by 9.27 ps), and the 52 hclk paths differ by 0.0 ps. Against the flat reference, one top endpoint from an input port misses hold at SS, ``entry[160]_reg/SI`` (-1.0 ps in func, -1.5 ps in shift), and none misses at FF, where the least flat slack of a clk_core port path at a top endpoint is +11.5 ps (``port_data[71]_reg/D``).

The fix stage judged hold at FF alone and in the top's own sessions, so it could not see this path. Its shift session could not time it at all, because the top's shift sessions give no clock to registers behind clock gates (427 of 8,190 registers have one there).

The reference register moves
----------------------------

The reference is picked among many registers at the mean, and registers with the same midway arrival differ by several ps in early arrival, since the derates and slews spread each clock path by its own amount. On the ECO's database the flat func reference at SS was ``gen_slice[4].u_slice/gen_lane[0].u_lane.u_decode.escape_pattern_q[7]_reg`` at 542.8 ps, and on the final database ``entry[7]_reg`` at 537.6 ps, after the mean had moved by 0.12 ps (580.99 to 580.87 ps). So ``entry[160]_reg/SI`` read +4.2 ps flat on the ECO's database and -1.0 ps on the final one. The registers nearest the mean on the final database:

.. list-table::
   :header-rows: 1

   * - Nearest registers to the mean
     - Distance (ps)
     - Early arrival at SS (ps)
     - Early arrival at FF (ps)
   * - 5
     - 0.005
     - 537.5 to 542.6
     - 350.3 to 354.2
   * - 100
     - 0.08
     - 536.7 to 544.4
     - 350.0 to 354.3
   * - 500
     - 0.44
     - 536.7 to 544.5
     - 349.9 to 354.4

Fix
---

The fix stage (``flow/eco_fix_top.tcl``) now judges hold in func and shift at both FF and SS in the top's sessions, with the same 2 ps margin. It also times every input-port hold path flat, in four sta sessions of one thread each that load the ECO's netlist and the slice's final netlist through ``scripts/flat_design.tcl``, as the flat timing check does. In each flat session the clk_core port paths are judged against the earliest early arrival among the registers within 0.5 ps of the reference's midway arrival, about four times the 0.12 ps that the mean moved. Each endpoint keeps the least slack of the two views. A cell is counted at 18 ps at FF, as before, and at 25 ps at SS (a BUFx2 on a short wire, the lesser delay of the two cells there). Setup at SS is still checked before a cell goes in, so FF hold and setup are judged as before. The slice's final netlist and parasitics change only with its views, which every top stage from the floorplan on reads, so the Makefile adds no input for them.

Runs
----

We copied the slice's and the top's build folders of that build into a scratch build folder and ran the stages with the Makefile's own command lines at 4 threads, since make would have rerun the top from its ECO on the copied stamps: the fix stage, the final stage and the top's views, then ``CHECKS_DIR=build/checks JOBS=4 bash scripts/flat_timing.sh`` and ``signoff run signoff/dcmp.toml -j 4 --only slack,clocks,electrical`` with an out folder of its own. A first version of the stage, which judged the flat port paths against the chosen reference alone, ran the same way and gave the same cells, with a fix database, final netlist and DEF equal to the byte and the same flat timing and sign-off results. A second attempt, stopped in its route, listed an hclk path above the margin with 0 cells, which the committed version leaves out. The fix stage's report of the committed version::

    port reference func FF: u_cfg_regs.gen_rdata[5].rdata[5]_reg/CLK at 341.6 ps, flat u_gatherer.gen_lane[19].entry[92]_reg/CLK at 351.0 ps (+9.4 ps), judged at 349.9 ps
    port reference func SS: u_beat_buffer.entry_data[240]_reg/CLK at 545.2 ps, flat gen_slice[4].u_slice/gen_lane[0].u_lane.u_decode.escape_pattern_q[7]_reg/CLK at 542.8 ps (-2.4 ps), judged at 536.5 ps
    port reference shift FF: slice_out_credit[17]_reg/CLK at 348.7 ps, flat gen_slice[7].u_slice/gen_lane[2].u_lane.u_aligner.bits_q[20]_reg/CLK at 354.8 ps (+6.1 ps), judged at 352.4 ps
    port reference shift SS: u_cfg_bridge.core_state[2]_reg/CLK at 546.0 ps, flat gen_slice[6].u_slice/gen_lane[2].u_lane.u_aligner.bits_q[14]_reg/CLK at 537.3 ps (-8.8 ps), judged at 531.2 ps
    hold endpoints below 2.0 ps at FF or SS: 49, delay cells added: 49 (32 of them BUFx2)
      ...
      u_gatherer.gen_lane[2].entry[160]_reg/SI SS -7.4 ps, 1 HB1
    new or resized cells: 72, nets routed again: 145
    detailed route: 1 violations
    fixed          SS  setup WNS     4.5 TNS       0.0  hold WNS     3.9 TNS       0.0 ps
    fixed          FF  setup WNS   237.4 TNS       0.0  hold WNS     2.0 TNS       0.0 ps

The top's FF lists name the same 48 endpoints with the same slacks as in the build, and the 49th cell is one HB1 at ``entry[160]_reg/SI``, where setup has room for it. Our flat timing check and sign-off on the final database::

    PASS  flat timing (func, SS): setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
    PASS  flat timing (func, FF): setup WNS 228.1 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    PASS  flat timing (shift, SS): setup WNS 558.4 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
    PASS  flat timing (shift, FF): setup WNS 809.3 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    PASS  clock insertion: 42166 pins at SS, window 545 to 645 ps
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 271 s
    SIGNOFF PARTIAL dcmp (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of ``make signoff`` (fix stage of commit 88757b4, 8 threads)
     - This run (4 threads)
   * - Delay cells, of them BUFx2
     - 48, 32
     - 49, 32
   * - New or resized cells, nets routed again, router violations
     - 71, 143, 1
     - 72, 145, 1
   * - Flat hold at SS, func and shift
     - -1.0 ps, -1.5 ps
     - +3.9 ps, +3.9 ps
   * - Flat hold at FF, func and shift
     - +2.0 ps, +2.0 ps
     - +2.0 ps, +2.0 ps
   * - Flat setup at SS
     - +13.5 ps
     - +13.5 ps
   * - Flat hold of ``entry[160]_reg/SI`` at SS, func and shift
     - -1.0 ps, -1.5 ps
     - +47.7 ps, +47.2 ps (behind the HB1, 68.1 ps)
   * - Sign-off setup at SS, hold at SS and at FF
     - +4.5 ps, +3.9 ps, +2.0 ps
     - +4.5 ps, +3.9 ps, +2.0 ps
   * - Sign-off port skew at SS, clock slew at TT, worst slew
     - 33.5 ps, 56.2 ps, 291.4 ps
     - 33.5 ps, 56.2 ps, 291.4 ps

The flat hold at SS is now set by a register path in the gatherer (``gen_lane[17].read_index[0]_reg`` to ``entry[69]_reg/SI``, +3.9 ps), the same path that sets sign-off's hold at SS. The least flat slack of an input-port path at a top endpoint at SS is now +20.9 ps (func) and +20.4 ps (shift), at ``u_cfg_bridge.u_req_sync.meta_reg/SI``.

The fix stage took 63 minutes at 4 threads on a shared machine, against 33 minutes at 8 threads in the build. Its hold sessions took 6.5 minutes (the four flat ones side by side in 4.5, then the top's four), and each flat session holds about 4.7 GB.

What failed or went unchecked
-----------------------------

- The stages ran by hand at 4 threads, not under make at the pinned 8, so the build's own fix stage may place and route its cells differently. The stamps of the copied build are stale at this commit, and no make target was run.
- Only sign-off's slack, clocks and electrical checks ran, without ``--record``. DRC, LVS, routing, IR drop and the rest were not run on this database, and neither were our other own checks (rules, Liberty against flat timing, scan shift).
- The earliest arrival at the mean covers the pick among registers in the flat sessions only. The top's own reference moves as well (``entry_data[240]_reg`` at 545.2 ps on the ECO's database, ``entry_data[180]_reg`` at 545.3 ps on the final one at SS, 341.6 and 342.5 ps at FF), and the fix stage's 2 ps margin is all that covers it there.
- The top's own shift sessions give no clock to registers behind clock gates, so the fix stage still cannot see register-to-register shift paths into gated registers. Sign-off and the flat check time them, and both pass.
- The 0.5 ps window rests on one pair of databases (the ECO's and the final one of this build).
- The stage's stops on a flat session that fails (FLW 63) or leaves an incomplete list (FLW 60) were not exercised.
