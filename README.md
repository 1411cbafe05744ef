Shaanxi-DCMP
============

Shaanxi-DCMP is the layout bitmap decompressor of a multi-beam blanker data chip. One block serves one quadrant of the aperture array. A 256-bit compressed stream enters on the south edge, eight hardened slices (`dcmp_slice`) decode one stripe each with three lanes apiece, and 24 pixel lanes leave on the north edge with one 10-bit dose a lane a cycle. Code tables and control are loaded over AHB-Lite on the west edge. The block is built in the ASAP7 kit for 800 MHz at SS with our own Yosys and OpenROAD scripts, driven by make.

![Top layout](runs/top_layout.png)

The design is described in [doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), what the chip must provide around it in [doc/integration.rst](doc/integration.rst), and the review findings with the test or run covering each in [doc/design_review.rst](doc/design_review.rst). Every run that decided something has a record in [runs/](runs/), and [runs/runs.rst](runs/runs.rst) holds the table of physical runs.

Status
------

The RTL is frozen at commit ae0212f ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The figures below come from one build of both levels from an empty build folder with the scripts of commit 6759a9b (top) and 922085e (slice), at 8 threads, unless a row names another run. Two later changes to the top's scripts (a floor on the tree's delay padding, delay at early slice clock pins) went into a second build of the top to its final stage (commit 446fa7b scripts): setup +52.3 ps at SS, but hold -59.9 ps at FF and 2,265 router violations after the ECO, so the recorded sign-off stays that of the first build; a third change, the stream registers moved to the south pins, gave a clean clock tree in a scratch run but a global route that did not converge, and was taken out again ([runs/top_closure.rst](runs/top_closure.rst)). `make ci` passed on a clean clone of commit 7de1120 in 9 minutes 24 seconds, with an empty HOME and no other variables than PATH.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on RTL | 12 runs pass, under 40 s | 12 of 12 pass, 23.6 s of runs (43.9 s with the Verilator build) | `make bench`, commit ae0212f |
| Lane throughput in the workload | at least 1,000 pixels per lane per kcycle | 1,000 | `make ci` (`signoff` bench) |
| Workload stream rate, headers counted | 7,500 to 8,000 bits per kpixel | 7,700 | `make ci` (`signoff` bench) |
| Mutants caught, top draw | at least 85% | 90% (27 of 30), control 20 of 20 | `make ci`, and the top's whole sign-off run |
| Mutants caught, slice draw | at least 85% | 86.7% (26 of 30), control 19 of 20 | slice whole sign-off run |
| Coverage by the bench, top | 90% of lines and branches | 99.5% lines, 98.4% branches | `make ci` (`function`) |
| Coverage by the bench, slice | 90% of lines and branches | 100% lines, 99.0% branches | slice whole sign-off run |
| Slice whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, figures in `runs/signoff.csv` | `signoff run signoff/dcmp_slice.toml --record`, [runs/slice_signoff.rst](runs/slice_signoff.rst) |
| Slice setup and hold, routed, all modes and corners | slack at least 0 (6 ps of hold kept in the slice) | setup +70.1 ps (func, SS), hold +7.5 ps (FF) | slice whole sign-off run |
| Slice DRC, LVS, routing | clean | 0 DRC markers, LVS clean, 0 router violations | slice whole sign-off run |
| Slice IR drop | at most 1% | 0.39% (VSS), 0.30% (VDD) | slice whole sign-off run |
| Slice clock | port skew at most 62.5 ps, clock slew at most 60 ps | 16.9 ps, 48.0 ps | slice whole sign-off run |
| Slice power, workload at TT | none | 31.4 mW, 26.5 mW of it in the SRAMs | slice whole sign-off run |
| Slice outline at RTL freeze | 52% utilization | cells 3,345.7 um2 and SRAMs 3,441.0 um2 give a core of 114.48 um square and a die of 115.344 x 115.560 um (13,329 um2); 57.2% routed | [runs/rtl_freeze.rst](runs/rtl_freeze.rst) |
| Top outline | about 2:1 | die 490.752 x 275.400 um (135,153 um2), aspect 1.78, channels 4.32 um | `make views-top`, `scripts/check_outline.tcl` |
| Placed cells, all levels | about 215,000 (requirements) | 8 x 27,883 + 31,378 = 254,442 placed cells without taps and fill, 56 SRAM macros (3 lanes a slice) | `final.rpt` of both levels |
| Top setup after the clock tree | WNS -62 ps or better | +7.6 ps, TNS 0 | `make views-top`, [runs/top_closure.rst](runs/top_closure.rst) |
| Top setup after routing, extracted | slack at least 0 | +46.2 ps at SS before the ECO; -38.8 ps (TNS -97.9 ps) after it | `make views-top`, [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top hold after the ECO, extracted | slack at least 0 | -34.9 ps at FF (TNS -4,667 ps), -2.9 ps at SS | `make views-top` |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: open slack, clocks (port skew 106 ps), electrical (143 slew pins), IR (2.80%), DRC (800 V8 markers); structure and crossings fixed in the configuration since; every other check passed its own items | `signoff run signoff/dcmp.toml --record`, [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top power, workload at TT | none | 257.1 mW (slices at 31.4 mW each) | top whole sign-off run |
| Top router violations | 0 | 0 after routing, 177 after the ECO | `make views-top` |
| Clock trunks on M5-M6 (slice) and M6-M7 (top), leaves on M2-M4 | no shape off its layers beyond pin access | slice: 244 trunk and 10 leaf shapes off; top: 3,404 and 103 | `make checks` (`check-rules`), [runs/clock_layers.rst](runs/clock_layers.rst) |
| Padding of cells with 5 or more signal pins | none closer | 0 at both levels (10,661 padded cells at the top) | `make checks`, `signoff` placement |
| Reserved M7 tracks at the top | no wire, landing or power shape on them | 0 of 2,556 tracks used | `make checks` |
| SLVT share | at most 32% | slice 0.3%, top 0.5%, all levels 0.3% | `make checks` (`check-vt`) |
| Scan | at most 2,000 flops a chain, shift through every chain | 40 chains of 117 to 1,065 flops (41,423 scan flops), every chain flushed with zeros and ones and shifted 256 pattern bits in the routed netlists of both levels | `make checks` (`scan-shift`) |
| Four-state simulation after reset | no unknown control output | none (3 resets, 1,875 clk_core samples) | `make checks` (`sim-four-state`), also in CI |
| Flat timing across the levels, final netlists and SPEF | slack at least 0 | func: setup -30.3 ps (TNS -64.9 ps) at SS, hold -32.6 ps (TNS -536 ps) at FF; shift: setup +559.3 ps, hold -32.6 ps at FF; the worst paths are the top's stream registers | `make checks` (`flat-timing`) |
| Clock insertion, flat, SS | 545 to 645 ps at every register and SRAM clock pin | 535.0 to 681.3 ps; 1,333 of 41,380 pins outside: 1,264 in slices 0 and 4 (535.0 to 571.4 ps, the west column's trunk), the rest the stream registers. After the tree alone the top's registers were 559 to 657 ps | `make checks` (`flat-timing`), `cts_clock.rpt` |


Closed and open
---------------

Closed:

- The specification, interface note, integration notes and review table (R1 to R15), the reference model and its generated cases, the RTL of every unit at full size (8 slices of 3 lanes, 56 SRAM macros), and the self-checking testbench with 12 runs that all pass. The RTL is frozen at commit ae0212f.
- Constraints by mode for both levels, synthesis with clock gates and scan flops, floorplans, power grids, placement, clock trees, routing, ECO, fill, GDS and hand-off views (LEF, Liberty per corner each in a session of its own, netlist, SPEF, SDC) of both levels, all built by make from an empty build folder.
- The slice is signed off: `SIGNOFF PASS` on its whole run with `--record`.
- The top closes setup after the clock tree and after routing (+46.2 ps extracted), after three fixes found on the reports: `pix_ready` as the last select in the RTL, a built buffer tree for it, and clock gates moved to their registers ([runs/top_closure.rst](runs/top_closure.rst)).
- The top's whole sign-off has run once; gate-level simulation, equivalence, LVS (traced to the pins), routing, placement, grid, macros, constraints, levels and power all pass on it.
- Coverage runs in CI. Our own checks (rules, outline, Vt mix, scan shift, four-state simulation, flat timing, clock insertion) are make targets, and each was seen to fail on a planted fault in an earlier session (`make checks-self-test`; not rerun in this one).

Open:

- The top is not signed off. Its whole run failed on slack (setup -38.3 ps, hold -32.6 ps), clock port skew (106 ps against 62.5), slew (143 pins), IR drop (2.80% against 2%) and DRC (800 markers in the M8 to M9 via arrays). The cause of the first three is one: part of the stream registers is placed in the spine, away from the south pins, so their clock arrives late and their hold repair costs setup. A fence over the south strip failed placement and was taken out; the loop through the distributor that pulls them north needs a placement region that admits other cells or an RTL pipeline stage. Every failure is in `signoff/pending` with its figure.
- The top's ECO leaves router violations (177 in the first build, 2,265 in the second, each after a DRT-1231 stop on a scan pin) and chooses hold cells with both corners in one session, which reads FF hold tens of ps better than sign-off's one-corner sessions. The stream registers' clock branches are long wires along the south strip, so they stay late at FF even when balanced at SS.
- Clock trunks leave their layers at both levels (slice 244 shapes, top 3,404). The cause in the slice is the detailed router's short cuts, and routing the trunks in a pass of their own needs a session of its own ([runs/clock_layers.rst](runs/clock_layers.rst)).
- The flat clock-insertion window of 545 to 645 ps is missed on 1,333 of 41,380 pins (535.0 to 681.3 ps): part of slices 0 and 4, whose trunk from the west comes out faster once routed than the tree stage estimated, and the stream registers. Flat timing misses where the top does (setup -30.3 ps, hold -32.6 ps), on the top's stream registers.
- Mutant survivors that no test can see at the ports under the specification: slice 0, 16, 22, 29 and 94; top 4, 13 and 31. Survivor 31 is new with this RTL: with both input entries of a slice full no credit is out, so no beat arrives to be captured. Each was traced, none proved equivalent.
- The slice's worst slew is 318.7 ps at FF against 320 ps, a margin of 1.3 ps.
- The placed cell count (254,442 without taps and fill) is above the requirements' estimate of about 215,000. Synthesis already gives 230,268 cells (8 x 25,785 + 23,988); the tree, repair and hold cells add the rest, 2,303 of them the top ECO's hold cells.

Tools
-----

The sign-off is the installed `signoff` command, which the project needs and does not contain. Only its verdict `SIGNOFF PASS` counts as signed off. Its configurations are `signoff/dcmp.toml` (top) and `signoff/dcmp_slice.toml` (slice), with the locked limits in `signoff/*.limits.toml`, and the checks that are not yet passing are listed in `signoff/pending` with their figures.

Besides `signoff`, the build uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, all as installed on the build machine. `.ci/run` installs make, Python, Verilator and Icarus Verilog from Debian's packages where they are missing, points `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE` at their installed places when the shell does not set them, and stops if an EDA tool is absent.

Building and testing
--------------------

The test command is:

    make ci

It runs, side by side and each to its end: the reference model's check of the committed cases (`model-check`), `signoff run` on the top with the checks `lock`, `design`, `bench`, `coverage` and `mutants` (`function`), the slice flow through global placement with `signoff run --early` on it (`early-slice`), the floorplan and scan check on the placed slice (`check-floorplan`), `signoff run --early` on the top's synthesized netlist (`early-top`), and the four-state reset simulation (`sim-four-state`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs every bench run on the RTL |
| `make cases` | Rewrites `tests/cases/` from the reference model |
| `make lint` | Verilator lint of the top's RTL |
| `make place-slice`, `make place-top` | Synthesis, floorplan, power grid and placement of a level |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | The top's later stages, each from the one before (the slice has the same targets) |
| `make views-slice`, `make views-top`, `make views` | GDS and hand-off views: LEF, Liberty for SS, TT and FF (each written in a session of its own), netlist, SPEF and SDC |
| `make picture-slice`, `make picture-top` | The layout pictures in `runs/` |
| `make checks` | Our own checks on the final databases: rules, outline, Vt mix, scan shift, four-state simulation, flat timing |
| `make checks-self-test` | Each own check on a planted fault, which it must fail |
| `make signoff` | Both levels to GDS and views, the whole sign-off of each with `--record`, then `make checks` (hours) |

Build results go to `build/`, which is never committed (we keep it as a link to a folder outside the checkout). A stage is rerun when the content of its inputs changes, and the thread count is pinned at 8 in the Makefile because placement and routing repeat exactly only at a fixed count.
