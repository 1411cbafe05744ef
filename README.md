Shaanxi-DCMP
============

Shaanxi-DCMP is the layout bitmap decompressor of a multi-beam blanker data chip. One block serves one quadrant of the aperture array. A 256-bit compressed stream enters on the south edge, eight hardened slices (`dcmp_slice`) decode one stripe each with three lanes apiece, and 24 pixel lanes leave on the north edge with one 10-bit dose a lane a cycle. Code tables and control are loaded over AHB-Lite on the west edge. The block is built in the ASAP7 kit for 800 MHz at SS with our own Yosys and OpenROAD scripts, driven by make.

![Top layout](runs/top_layout.png)

The picture shows the fourth top build's final database after its second ECO, with the stream port's registers along the south strip under the stream pins, the beat buffer and distributor in the spine, and the gatherer spread along the spine.

The design is described in [doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), what the chip must provide around it in [doc/integration.rst](doc/integration.rst), and the review findings with the test or run covering each in [doc/design_review.rst](doc/design_review.rst). Every run that decided something has a record in [runs/](runs/), and [runs/runs.rst](runs/runs.rst) holds the table of physical runs.

Status
------

The slice is signed off. The top is not. Its first build's sign-off failures led to a change of the stream port's RTL and to a third and a fourth top build. The fourth build went through ECO, final database, views and a whole sign-off run with `--record` (scripts of commit 498bb25): `SIGNOFF FAIL`, with IR drop and DRC passing now and three checks open, slack (-25.2 ps at a pixel output, -8.9 ps at two stream port registers), clock slew (75.2 ps at TT on 8 pins) and slew (57 pins over 320 ps at SS). A second ECO (commit d3d95e6) closed the clock slew and all but 7 slew pins, and its sign-off run, made without `--record`, passed 27 checks and left two open: slack (setup -14.6 ps at two stream port registers, hold -12.5 ps at FF on six hclk scan inputs) and electrical (7 pins, worst 392.2 ps). The database of that ECO is the one that `build/` holds and the picture shows.

- The slice was signed off again after the locked limits gained a die-area goal: `SIGNOFF PASS`, 28 checks, with `--record`, on the routed slice of commit 922085e's scripts, with the sources of commit a081ab2 ([runs/slice_signoff.rst](runs/slice_signoff.rst)).
- The stream port now keeps its port registers and a registered `strm_ready` at the south pins and sends beats to a four-entry beat buffer in the spine against credits, so that every signal between the south edge and the spine starts and ends at a flop (commit d42e6f8, [runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The change was reviewed on its own (R16 to R18 in the review table), and the bench has new checks for it.
- The top's recorded sign-off is that of its fourth build ([runs/top_fourth_build.rst](runs/top_fourth_build.rst)); the first build's is in [runs/top_signoff.rst](runs/top_signoff.rst). The third build reached the clock tree in several forms but no routed database ([runs/top_third_build.rst](runs/top_third_build.rst)). The fourth build holds the stream port's cells and the logic that feeds them in an exclusive region over the whole south strip, pads the clock tree's ungated registers and slice pins as groups of their own, and caps the route stage's router at 12 iterations; it met the period after placement (+86.8 ps) and after global route and repair (+16.6 ps), with 0 overflow, and its detailed route ended with 1 router violation ([runs/top_fourth_build.rst](runs/top_fourth_build.rst), scripts of commit 4efa860 and the route cap of commit cbaded5). Its ECO routes the whole block again in a session of its own, since keeping the untouched wires stopped the router on DRT-1231 at pins that the ECO had not touched.
- Figures without a named run come from the runs named in the last column. `make ci` (through `.ci/run`) passed on a clean clone of commit d4566cf in 10 minutes 27 seconds (exit status 0), with an empty HOME and no other variables than PATH; its function run there caught 28 of 30 mutants, and the three mutant proofs and their self-test passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on RTL | 12 runs pass, under 40 s | 12 of 12 pass, 28 to 34 s of runs on a loaded machine | `make bench`, commit 52b18cb |
| Lane throughput in the workload | at least 1,000 pixels per lane per kcycle | 1,000 | `signoff` bench, commit 52b18cb |
| Workload stream rate, headers counted | 7,500 to 8,000 bits per kpixel | 7,700 | `signoff` bench, commit 52b18cb |
| Stream port rate | one beat a cycle | 1,000 beats per kcycle over 320 cycles | `+test=core_reset`, commit 52b18cb |
| Mutants caught, top draw | at least 85% | 93.3% (28 of 30), control 20 of 20 | `signoff run signoff/dcmp.toml --only lock,design,bench,coverage,mutants`, commit 52b18cb |
| Mutants caught, slice draw | at least 85% | 86.7% (26 of 30), control 19 of 20 | slice whole sign-off run |
| Coverage by the bench, top | 90% of lines and branches | 99.5% lines, 98.5% branches | the top's function run, commit 52b18cb |
| Coverage by the bench, slice | 90% of lines and branches | 100% lines, 99.0% branches | slice whole sign-off run |
| Slice whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, figures in `runs/signoff.csv` | `signoff run signoff/dcmp_slice.toml --record`, [runs/slice_signoff.rst](runs/slice_signoff.rst) |
| Slice setup and hold, routed, all modes and corners | slack at least 0 (6 ps of hold kept in the slice) | setup +70.1 ps (func, SS), hold +7.5 ps (FF) | slice whole sign-off run |
| Slice DRC, LVS, routing | clean | 0 DRC markers, LVS clean, 0 router violations | slice whole sign-off run |
| Slice IR drop | at most 1% | 0.39% (VSS), 0.30% (VDD) | slice whole sign-off run |
| Slice clock | port skew at most 62.5 ps, clock slew at most 60 ps | 16.9 ps, 48.0 ps | slice whole sign-off run |
| Slice power, workload at TT | none | 31.4 mW, 26.5 mW of it in the SRAMs | slice whole sign-off run |
| Slice outline | die 13,300 to 13,340 um2 (goal) | 115.344 x 115.560 um, 13,329 um2, from 52% utilization at RTL freeze | slice whole sign-off run (`goals`) |
| Top outline | die at most 135,200 um2 (goal), about 2:1 | 490.752 x 275.400 um (135,153 um2), aspect 1.78, held by `flow/floorplan_top.tcl` since RTL freeze | third build's floorplan report |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on the fourth build after its second ECO, without `--record`: 27 checks pass, open slack (setup -14.6 ps at `port_data[67]_reg`, hold -12.5 ps at FF) and electrical (7 pins over 320 ps, worst 392.2 ps); clocks, IR and DRC pass (`signoff run signoff/dcmp.toml --out build/signoff/dcmp_eco2` on commit d3d95e6). After the first ECO, recorded: 24 checks pass; open slack (setup -25.2 ps at `pix_valid[22]`, -8.9 ps at `port_data[71]_reg`; hold +1.6 ps), clocks (clock slew 75.2 ps at TT on 8 pins; port skew passes) and electrical (57 pins over 320 ps at SS, worst 939.5 ps); IR and DRC pass, so their pending rows are gone. First build: slack, clocks, electrical, IR (2.80%) and DRC (800 V8 markers) failed | `signoff run signoff/dcmp.toml --record` on commit 498bb25, [runs/top_fourth_build.rst](runs/top_fourth_build.rst); first build [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top IR drop | at most 2% | passes on the fourth build (sign-off's `ir`, static, at the bumps); 2.21% VDD, 2.80% VSS on the first build | top whole sign-off run on commit 498bb25 |
| Top setup after placement, the tree and global route, fourth build | WNS about 0 | +86.8 ps after placement, +7.1 ps (hold -3.1 ps) after the tree, +16.6 ps (hold 0.0 ps at FF) after global route and repair, 0 overflow; the third build's placement gave +9.7 ps and its global route did not converge | `make views-top`, [runs/top_fourth_build.rst](runs/top_fourth_build.rst) |
| Top power, workload at TT | none | 257.1 mW (slices at 31.4 mW each), fourth build | top whole sign-off run on commit 498bb25 |
| Clock trunks on M5-M6 (slice) and M6-M7 (top), leaves on M2-M4 | no shape off its layers beyond pin access | slice: 244 trunk and 10 leaf shapes off on the build's routed slice; 0 and 0 on a slice routed from the clock-routing stage (`ROUTE_FROM=clock_route`), through ECO and final, with setup +47.2 ps and FF hold +5.3 ps; top: 3,601 and 69 on the fourth build after its second ECO, 3,404 and 103 on the first build, 0 and 0 on the top's clock-routing stage run whole from the tree of commit 2a39cb3 and on the route from it (`ROUTE_FROM=clock_route`), with setup +41.3 ps at SS and FF hold -9.9 ps before the ECO | `make checks` (`check-rules`), [runs/clock_layers.rst](runs/clock_layers.rst), [runs/clock_layers_top.rst](runs/clock_layers_top.rst) |
| Padding of cells with 5 or more signal pins | none closer | 0 at both levels (10,740 padded cells at the top), fourth build after its second ECO | `make checks`, `signoff` placement |
| Reserved M7 tracks at the top | no wire, landing or power shape on them | 0 of 2,556 tracks used, fourth build after its second ECO | `make checks` |
| SLVT share | at most 32% | slice 0.3%, top 0.5%, all levels 0.3%, fourth build after its second ECO | `make checks` (`check-vt`) |
| Scan | at most 2,000 flops a chain, shift through every chain | top: 40 chains of 117 to 1,170 flops, slice: 4 chains of 1,059 to 1,060 flops, every chain flushed and shifted in the routed netlists of both levels, fourth build after its second ECO | `make checks` (`scan-shift`) |
| Four-state simulation after reset | no unknown control output | none (3 resets, 1,875 clk_core samples) | `make sim-four-state`, commit d42e6f8, also in CI |
| Flat timing across the levels | slack at least 0 | func setup -0.8 ps at SS and hold -12.5 ps at FF, shift hold -1.3 ps at SS and -12.5 ps at FF, fourth build after its second ECO (first build: -30.3 and -32.6 ps) | `make checks` (`flat-timing`) on commit d3d95e6's build |
| Clock insertion, flat, SS | 545 to 645 ps at every register and SRAM clock pin | all 42,166 pins inside, fourth build after its second ECO (first build: 1,333 of 41,380 outside) | `make checks` (`flat-timing`) on commit d3d95e6's build |
| Slice check tables against flat timing of the slice | within 2 ps | 1.0 ps at SS and 1.2 ps at FF, 440 checks each (the scalar views: up to 128.1 ps) | `scripts/check_slice_tables.py` on the slice of commit 2a39cb3's build, [runs/slice_liberty.rst](runs/slice_liberty.rst) |
| Slice Liberty against flat timing | within 10 ps | with the check tables: input setup -16.2 ps and hold +11.6 ps apart at SS on scan, credit and slow data inputs (FF inputs within 10 ps), late clock-to-output -13.8 ps, early clock-to-output arc 36.7 ps optimistic, on the ECO database of commit 2a39cb3's build; the scalar views gave +99.6 and -92.2 ps there, as on the fourth build after its second ECO (first build: 305.9 and -288.9 ps) | `scripts/check_liberty.py`, [runs/slice_liberty.rst](runs/slice_liberty.rst); `make check-liberty` on commit d3d95e6's build |

Closed and open
---------------

Closed:

- The specification as built ([doc/spec.rst](doc/spec.rst)), the interface note with every case where requests meet settled from the RTL after a verifier's reading, the integration notes, and the review table (R1 to R18). The reference model, its generated cases and the self-checking testbench with 12 runs that all pass.
- The credit-based stream port, reviewed and tested at the ports; the link moves one beat a cycle.
- Constraints by mode for both levels, with a 320 ps slew limit on the top's whole design, since the slices' Liberty views give their inputs none.
- Synthesis with clock gates and scan flops, floorplans, power grids, placement, clock trees, routing, ECO, fill, GDS and hand-off views of both levels, built by make from an empty build folder; `make handoff` gathers the views with a manifest.
- The slice is signed off: `SIGNOFF PASS` on its whole run with `--record`, die-area goal included.
- The top grid's V8 overlaps are gone from the grid's database, and its straps serve the slices' centres (scratch drop 1.31% and 1.34%).
- Every port of the top gets a buffer, and the ECO judges hold with the fast corner alone.
- Coverage and mutants run in CI. Our own checks (rules, outline, Vt mix, scan shift, four-state simulation, flat timing, clock insertion, the slice's check tables, Liberty against flat timing) are make targets, each with a self-test on a planted fault.

Open:

- The top is not signed off. After the fourth build's second ECO two sign-off checks stay open, each from the ECO ([runs/top_fourth_build.rst](runs/top_fourth_build.rst)): setup at two stream port registers (-14.6 ps), whose HB1 delay cells legalization put up to 10 um away in the full south strip, and FF hold at six hclk scan inputs (-12.5 ps), whose capture clock the new clock slew buffer made 31 ps later than the launch; and 7 slew pins (worst 392.2 ps). The ECO's router and the route stage's each leave one violation, a clock root wire on M7 beside a reserved track's marker at the LEF's spacing but not the clock's double spacing. Why pins lose their access points in an ECO session is not found; the ECO routes the whole block again instead (46 minutes). A fix stage on the ECO's routed database (`make eco-fix-top`, new in the chain before the final stage) met setup (+5.1 ps) and hold (0.0 ps at FF) on the block's own timing in a scratch run, keeping the untouched wires and routing 65 nets again without a DRT-1231 stop; four slew pins stay over (374.1 ps), and its final stage, views and sign-off have not been run. Registers between two distant places (the pixel FIFO entries) still float in placement.
- `signoff/pending` holds the open checks of the fourth build after its second ECO (slack, electrical) and our own checks that fail on it (clock layers, flat timing, the slice's Liberty against flat timing), each with its figure. The flat clock insertion check now passes, and its row is gone.
- Clock trunks leave their layers at both levels. A slice routed from the clock-routing stage meets the rule with no router markers through its final stage, but its setup slack at SS is 23 ps below the build's (+47.2 ps) and its FF hold (+5.3 ps) is below the 6 ps kept in the slice, so the build does not use it yet. The stage has since been run as a whole from the tree and ended with no shape off and no markers ([runs/clock_layers.rst](runs/clock_layers.rst)). The top's clock-routing stage, run whole by hand from the tree of commit 2a39cb3, meets the rule with 0 trunk and 0 leaf shapes off and no marker against the reserved M7 tracks or the power grid, and the route from it ended with no router markers, setup +41.3 ps at SS and hold -9.9 ps at FF before the ECO. The stage still stops with FLW-59 on one M6 short between two trunk nets in its last round, which stays in the FIXED wires, and it takes 117 minutes at 6 threads, so the top still routes from the tree ([runs/clock_layers_top.rst](runs/clock_layers_top.rst)).
- The slice's Liberty views give their input checks as tables on the input's slew, which agree with flat timing of the slice within 1.2 ps ([runs/slice_liberty.rst](runs/slice_liberty.rst)). Against flat timing at the top they still differ by -16.2 ps in input setup at SS on the scan and credit inputs, where the check's two sides launch from different reference registers or disagree in a way not yet explained, their late clock-to-output arc by -13.8 ps, and their early clock-to-output arc is the late one (the ECO counts 20 ps for it). The top has not been built with the new views.
- After a long pixel stall, lanes 1 and 2 of each slice miss 2 to 4 cycles of output while their row refills (the interface note states the exception), which is short of one pixel a cycle.
- Mutant survivors that no test can see at the ports ([runs/mutants.rst](runs/mutants.rst)): slice 0, 16 and 29 are proven equivalent (`make prove-mutants`). Slice 22 and top 4 are proven to change only the crossing flag of a code that ends in its beat, and checks bound inside the RTL in every bench run (`make bench-checks`, also run by `make prove-mutants`) show that the rewind this causes resumes on the same bits, so only the start of the next stripe moves, which the interface note leaves free; no bench run reaches a stripe end where top 4 acts. Slice 94 is not reached, since no row FIFO rises above 169 of its 253 words in any bench run, but no proof covers other inputs. Top 14 stays open: it withholds pixels only within 3 cycles of a low `pix_ready`, where the note lets a lane miss cycles.
- The slice's worst slew is 318.7 ps at FF against 320 ps, a margin of 1.3 ps.
- `make signoff` from a clean checkout has not been run.

Tools
-----

The sign-off is the installed `signoff` command, which the project needs and does not contain. Only its verdict `SIGNOFF PASS` counts as signed off. Its configurations are `signoff/dcmp.toml` (top) and `signoff/dcmp_slice.toml` (slice), with the locked limits in `signoff/*.limits.toml`, and the checks that are not yet passing are listed in `signoff/pending` with their figures.

Besides `signoff`, the build uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices for the mutant proofs, GNU patch, KLayout with its Python module, Python 3 and GNU make, all as installed on the build machine. `.ci/run` installs make, Python, Verilator and Icarus Verilog from Debian's packages where they are missing, points `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE` at their installed places when the shell does not set them, and stops if an EDA tool is absent.

Building and testing
--------------------

The test command is:

    make ci

It runs, side by side and each to its end: the reference model's check of the committed cases (`model-check`), `signoff run` on the top with the checks `lock`, `design`, `bench`, `coverage` and `mutants` (`function`), the slice flow through global placement with `signoff run --early` on it (`early-slice`), the floorplan and scan check on the placed slice (`check-floorplan`), `signoff run --early` on the top's synthesized netlist (`early-top`), the four-state reset simulation (`sim-four-state`), and the mutant proofs with their self-test (`prove-mutants`, `prove-mutants-self-test`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs every bench run on the RTL |
| `make cases` | Rewrites `tests/cases/` from the reference model |
| `make lint` | Verilator lint of the top's RTL |
| `make place-slice`, `make place-top` | Synthesis, floorplan, power grid and placement of a level |
| `make cts-top`, `make route-top`, `make eco-top`, `make eco-fix-top`, `make final-top` | The top's later stages, each from the one before (the slice has the same targets but the fix) |
| `make views-slice`, `make views-top`, `make views` | GDS and hand-off views: LEF, Liberty for SS, TT and FF (each written in a session of its own, the slice's with input checks on the input's slew), netlist, SPEF and SDC |
| `make picture-slice`, `make picture-top` | The layout pictures in `runs/` |
| `make checks` | Our own checks on the final databases: rules, outline, Vt mix, scan shift, four-state simulation, flat timing, the slice views' check tables against flat timing of the slice, the slice's Liberty against flat timing |
| `make checks-self-test` | Each own check on a planted fault, which it must fail |
| `make prove-mutants` | Proofs of the mutant survivors in `tests/formal/mutants.list`, then the bench with checks bound inside the RTL; `make prove-mutants-self-test` needs a counterexample on faults that the bench catches, and each bench check to fail once |
| `make bench-checks` | The 12 bench runs with checks bound inside the RTL (row FIFO fill, crossing flags at the stripe end, credits); `make bench-checks-self-test` fails each check once |
| `make handoff` | Both levels' views under `build/handoff`, with a manifest of sizes, checksums and the commit |
| `make clock-route-slice`, `make clock-route-top` | Each level's clock-routing stage; `make route-slice ROUTE_FROM=clock_route` or `make route-top ROUTE_FROM=clock_route` routes the level from its database (not yet the build's route) |
| `make signoff` | Both levels to GDS and views, the whole sign-off of each with `--record`, then `make checks` (hours) |

Build results go to `build/`, which is never committed (we keep it as a link to a folder outside the checkout). A stage is rerun when the content of its inputs changes, and the thread count is pinned at 8 in the Makefile because placement and routing repeat exactly only at a fixed count.
