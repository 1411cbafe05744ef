Shaanxi-DCMP
============

Shaanxi-DCMP is the layout bitmap decompressor of a multi-beam blanker data chip. One block serves one quadrant of the aperture array. A 256-bit compressed stream enters on the south edge, eight hardened slices (`dcmp_slice`) decode one stripe each with three lanes apiece, and 24 pixel lanes leave on the north edge with one 10-bit dose a lane a cycle. Code tables and control are loaded over AHB-Lite on the west edge. The block is built in the ASAP7 kit for 800 MHz at SS with our own Yosys and OpenROAD scripts, driven by make.

![Top layout](runs/top_layout.png)

The picture shows the top's final database from main's build of commit 710b590 (the second part of [runs/clean_build.rst](runs/clean_build.rst)), drawn by `make picture-top`'s command, with the stream port's registers along the south strip under the stream pins, the beat buffer and distributor in the spine, and the gatherer spread along the spine.

The design is described in [doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), what the chip must provide around it in [doc/integration.rst](doc/integration.rst), and the review findings with the test or run covering each in [doc/design_review.rst](doc/design_review.rst). Every run that decided something has a record in [runs/](runs/), and [runs/runs.rst](runs/runs.rst) holds the table of physical runs.

Status
------

Release 1.0 is commit 063fed7 (tag `v1.0`). Its build is `make signoff` from an empty build folder in a clean clone, whose RTL, constraints and scripts are those of commit 35248da, the same as 063fed7's ([runs/release_build.rst](runs/release_build.rst)). The release runs ran at 063fed7 on that build, and the hand-off manifest names it. All figures below come from that build unless their run is named.

- Both levels give `SIGNOFF PASS` with `--record` in that `make signoff`, and again with `signoff run --release` on the same build: the slice with 28 checks (29 in the release run, which adds the record comparison), the top with 29 checks (30 in the release run). The top has setup +4.5 ps at SS, hold +2.0 ps at FF, no pin over the slew limit, port skew 33.5 ps, clock slew 56.2 ps at TT and IR drop 1.35%.
- Our own checks pass on outline, Vt mix, scan shift at both levels, four-state simulation, clock insertion, flat timing (now with hold at SS, +3.9 ps) and the top LEF's reserved tracks. Two fail and stand in `signoff/pending` with their figures: the clock-layer rule at both levels and the slice's Liberty views against flat timing. So the design is signed off by `signoff` at both levels, but not yet against every rule of its own.
- The build repeats exactly at its pinned 8 threads: the slice's final database and the top's ECO database are equal to the byte to those of the build before it. The slice took 41 minutes, the top's build 3 hours 8 minutes and its sign-off run 27 minutes; `make signoff` as a whole took 4 hours 22 minutes.
- `make handoff` gathers both levels' views of the release build under `build/handoff` with a manifest of sizes, checksums and the commit. The top's LEF opens 2,555 of the 2,556 reserved M7 tracks to the chip's router over their whole length, and the last one over 160 um of its 275.4 um beside the clock root wire ([doc/integration.rst](doc/integration.rst)).
- The stream port keeps its port registers and a registered `strm_ready` at the south pins and sends beats to a four-entry beat buffer in the spine against credits, so that every signal between the south edge and the spine starts and ends at a flop (commit d42e6f8, [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
- `make ci` (through `.ci/run`) passed on a clean clone of commit 063fed7, whose scripts are those of the release build, in 10 minutes 15 seconds (exit status 0), with an empty HOME and no other variables than PATH, beside the top's release run; the mutant proofs, the bench with checks bound inside the RTL and their self-tests passed there. It passed again on a clean clone of commit a02426e, main after the release, in 8 minutes 40 seconds, on a clean clone of commit ea7f563, whose scripts are those of the clock-routing build, in 9 minutes 51 seconds, on a clean clone of commit 36df521, with the two-pass fix stage, in 11 minutes 27 seconds, on a clean clone of commit 33d2d45 in 14 minutes 8 seconds, beside a build of 8 threads, on a clean clone of commit 272f602 in 15 minutes 5 seconds, on a clean clone of commit 5daf359 in 9 minutes 15 seconds, beside a build's slice stages, on a clean clone of commit af6b8e5 in 9 minutes 51 seconds, beside the top's fix stage, and on a clean clone of commit 75b1e76 in 10 minutes 22 seconds, beside a build's slice stages (exit status 0 each time).

Main after release 1.0 goes on with the clock-layer rule: since commit 516c551 both levels route from their clock-routing stages, and the builds after the release are recorded in [runs/clock_route_build.rst](runs/clock_route_build.rst), [runs/eco_clock_build.rst](runs/eco_clock_build.rst) and [runs/clean_build.rst](runs/clean_build.rst). The last one is `make signoff` of commit 75b1e76 from an empty build folder, the first since the release in which no stage was continued or kept by hand (the slice's stages and the top up to its route stage ran at d07bc4b, whose content for them is the same, and the stamps of those 20 stages were unchanged by `make signoff` at 75b1e76). On it the slice gives `SIGNOFF PASS` with `--record` (28 checks, setup +63.4 ps, hold +8.0 ps), its databases equal to the byte to those of the build before. The top's only sign-off miss is one M3 corner-to-corner marker between a via of a signal net and a FIXED leaf clock wire, about 19.7 nm against 20 nm, which fails `routing` and `drc` and which neither the ECO's router nor the fix stage's counted; every other check passes (setup +41.3 ps at SS, hold +2.6 ps at FF, port skew 27.2 ps, clock slew 53.6 ps at TT, IR drop 1.35%, 257.1 mW, LVS). Our own checks pass on the clock-layer rule at both levels, clock insertion (all 42,166 pins at 550.4 to 599.7 ps, the first pass since the release), flat timing in all four sessions, outline, Vt mix, four-state simulation, scan shift at both levels and the LEF's tracks; the Liberty check fails as before on the scalar views. The previous build, of commit 0871037 and built in parts, gave `SIGNOFF PASS` at both levels with 30 pins below the insertion window ([runs/eco_clock_build.rst](runs/eco_clock_build.rst)); `runs/signoff.csv` keeps its rows. Release 1.0 stays the released design.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on RTL | 12 runs pass, under 40 s | 12 of 12 pass, 28 to 34 s of runs on a loaded machine | `make bench`, commit 52b18cb |
| Lane throughput in the workload | at least 1,000 pixels per lane per kcycle | 1,000 | `signoff` bench, commit 52b18cb |
| Workload stream rate, headers counted | 7,500 to 8,000 bits per kpixel | 7,700 | `signoff` bench, commit 52b18cb |
| Stream port rate | one beat a cycle | 1,000 beats per kcycle over 320 cycles | `+test=core_reset`, commit 52b18cb |
| Mutants caught, top draw | at least 85% | 93.3% (28 of 30), control 20 of 20 | `signoff run signoff/dcmp.toml --only lock,design,bench,coverage,mutants`, commit 52b18cb |
| Mutants caught, slice draw | at least 85% | 86.7% (26 of 30), control 19 of 20 | slice whole sign-off run of the release build |
| Coverage by the bench, top | 90% of lines and branches | 99.5% lines, 98.5% branches | the top's function run, commit 52b18cb |
| Coverage by the bench, slice | 90% of lines and branches | 100% lines, 99.0% branches | slice whole sign-off run |
| Slice whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed with `--record`, 29 with `--release`, figures in `runs/signoff.csv` | release build: `make signoff` from an empty build folder, scripts of commit 35248da, [runs/release_build.rst](runs/release_build.rst) |
| Slice setup and hold, routed, all modes and corners | slack at least 0 (6 ps of hold kept in the slice) | setup +70.1 ps (func, SS), hold +7.5 ps (FF) | slice whole sign-off run |
| Slice DRC, LVS, routing | clean | 0 DRC markers, LVS clean, 0 router violations | slice whole sign-off run |
| Slice IR drop | at most 1% | 0.39% (VSS), 0.30% (VDD) | slice whole sign-off run |
| Slice clock | port skew at most 62.5 ps, clock slew at most 60 ps | 16.9 ps, 48.0 ps | slice whole sign-off run |
| Slice power, workload at TT | none | 31.4 mW, 26.5 mW of it in the SRAMs | slice whole sign-off run |
| Slice outline | die 13,300 to 13,340 um2 (goal) | 115.344 x 115.560 um, 13,329 um2, from 52% utilization at RTL freeze | slice whole sign-off run (`goals`) |
| Top outline | die at most 135,200 um2 (goal), about 2:1 | 490.752 x 275.400 um (135,153 um2), aspect 1.78, held by `flow/floorplan_top.tcl` since RTL freeze | third build's floorplan report |
| Top whole sign-off | SIGNOFF PASS | main's build of commit 75b1e76, one `make signoff` from an empty folder: **SIGNOFF FAIL** on one M3 corner-to-corner marker (`routing`, `drc`), 27 checks pass (setup +41.3 ps, hold +2.6 ps, port skew 27.2 ps, clock slew 53.6 ps at TT, IR 1.35%, [runs/clean_build.rst](runs/clean_build.rst)); main's build of commit 0871037, in parts: **SIGNOFF PASS**, 29 checks with `--record` (setup +43.3 ps, hold +2.8 ps, clock slew 53.9 ps at TT, [runs/eco_clock_build.rst](runs/eco_clock_build.rst)); release: **SIGNOFF PASS**, 29 checks passed with `--record`, 30 with `--release`, figures in `runs/signoff.csv`: setup +4.5 ps, hold +2.0 ps (+3.9 ps at SS), 0 pins over the slew limit (worst 291.4 ps), port skew 33.5 ps at SS, clock slew 56.2 ps at TT, DRC and LVS pass | release build, [runs/release_build.rst](runs/release_build.rst) |
| Top IR drop | at most 2% | 1.21% (VDD), 1.35% (VSS), static, at the bumps; 2.21% and 2.80% on the first build | top whole sign-off run of the release build |
| Top setup after placement, the tree and global route | WNS about 0 | +86.8 ps after placement, +7.1 ps (hold -3.1 ps) after the tree, +16.6 ps (hold 0.0 ps at FF) after global route and repair, 0 overflow; after the ECO -14.6 ps and FF hold -12.5 ps, after the fix stage +4.5 ps and +2.0 ps (the same figures on the fourth build, on the build of commit 2a39cb3 and on the release build) | release build, [runs/release_build.rst](runs/release_build.rst) |
| Top power, workload at TT | none | 257.1 mW (slices at 31.4 mW each) | top whole sign-off run of the release build |
| Clock trunks on M5-M6 (slice) and M6-M7 (top), leaves on M2-M4 | no shape off its layers beyond pin access | the release build (routes from the tree): slice 244 trunk and 10 leaf shapes off, top 3,607 and 69; main's clock-routing build: slice 0 and 0, top 47 trunk shapes (on 11 nets that the ECO changed) and 0 leaf shapes; the build of the ECO clock rounds (commit 7076afa): 0 and 0 at both levels | `make checks` (`check-rules`) on each build, [runs/clock_route_build.rst](runs/clock_route_build.rst), [runs/eco_clock_build.rst](runs/eco_clock_build.rst), [runs/clock_layers_top.rst](runs/clock_layers_top.rst) |
| Padding of cells with 5 or more signal pins | none closer | 0 at both levels (10,740 padded cells at the top), release build | `make checks`, `signoff` placement |
| Reserved M7 tracks at the top | no wire, landing or power shape on them | 0 of 2,556 tracks used, release build | `make checks` (`check-rules`, the top's run by hand) |
| Reserved M7 tracks in the top's LEF | open to the chip's router, every block M7 shape covered with its spacing | 2,555 of 2,556 open over the whole height, one closed for 115.4 um beside the clock root wire; 72,567 of 72,567 shapes covered | `make checks` (`check-lef-tracks`) on the release build |
| SLVT share | at most 32% | slice 0.3%, top 0.5%, all levels 0.3%, release build | `make checks` (`check-vt`) |
| Scan | at most 2,000 flops a chain, shift through every chain | top: 40 chains of 117 to 1,170 flops, slice: 4 chains of 1,059 to 1,060 flops, every chain flushed and shifted in the routed netlists of both levels, release build | `make checks` (`scan-shift`) |
| Four-state simulation after reset | no unknown control output | none (3 resets, 1,875 clk_core samples) | `make sim-four-state`, commit d42e6f8, also in CI |
| Flat timing across the levels | slack at least 0 | main's build of commit 75b1e76: setup +42.1 ps and hold +10.0 ps at SS, hold +2.6 ps at FF, both modes pass; release: setup +13.5 ps at SS, hold +3.9 ps at SS and +2.0 ps at FF, in both modes (the build of commit 2a39cb3: hold -1.0 ps and -1.5 ps at SS at one top scan input) | `make checks` (`flat-timing`) on the release build, [runs/flat_hold.rst](runs/flat_hold.rst) |
| Clock insertion, flat, SS | 545 to 645 ps at every register and SRAM clock pin | main's build of commit 75b1e76: all 42,166 pins inside, registers 550.4 to 599.7 ps, SRAMs 570.1 to 581.7 ps ([runs/clean_build.rst](runs/clean_build.rst)); release: all 42,166 pins inside, 547.2 to 622.7 ps at the registers; main's build of commit 7076afa: 4 pins at 542.2 to 542.4 ps, the rest 542.4 to 599.3 ps | `make checks` (`flat-timing`) on the release build |
| Slice check tables against flat timing of the slice | within 2 ps | 1.0 ps at SS and 1.2 ps at FF, 440 checks each (the scalar views: up to 128.1 ps) | `scripts/check_slice_tables.py` on the slice of commit 2a39cb3's build, [runs/slice_liberty.rst](runs/slice_liberty.rst) |
| Slice Liberty against flat timing | within 10 ps | the build's scalar views: input setup +89.6 ps and hold -84.0 ps apart at SS (+65.1 and -60.9 ps at FF), clock-to-output late -13.8 ps and early 36.7 ps optimistic at SS; with the check tables (`CHECK_TABLES=1`, not yet the build's) input setup -16.2 ps and hold +11.6 ps at SS on the ECO database, FF inputs within 10 ps | `make checks` (`check-liberty`) on the release build; tables [runs/slice_liberty.rst](runs/slice_liberty.rst) |

Closed and open
---------------

Closed:

- On main's build of commit 75b1e76, one `make signoff` from an empty folder: the slice's `SIGNOFF PASS` with `--record`, and at both levels the clock-layer rule (0 trunk and 0 leaf shapes off their layers), the clock insertion window at every one of the 42,166 register and SRAM clock pins (the ECO now times each delayed leaf net again and adds a second buffer where one is not enough), flat timing in all four sessions, scan shift, four-state simulation, outline, Vt mix and the LEF's tracks ([runs/clean_build.rst](runs/clean_build.rst)).
- Release 1.0: both levels give `SIGNOFF PASS` with `--record` in one `make signoff` from an empty build folder, and again with `signoff run --release` on the same build ([runs/release_build.rst](runs/release_build.rst)). Slack, slew, clocks, IR drop (1.35%), DRC, LVS and routing all pass at the top.
- Flat timing across the levels, with hold at SS now met (+3.9 ps): the fix stage times the input ports' hold paths flat too, since the port budgets' reference register lies up to 10.5 ps earlier when the slices' registers count ([runs/flat_hold.rst](runs/flat_hold.rst)).
- The hand-off views of both levels, gathered by `make handoff` with a manifest. The top's LEF opens the reserved M7 tracks to the chip's router, and `make checks` holds it to the layout (`check-lef-tracks`).
- The final stage's timing reports read the parasitics before the constraints, as sign-off does.
- The specification as built ([doc/spec.rst](doc/spec.rst)), the interface note with every case where requests meet settled from the RTL after a verifier's reading, the integration notes, and the review table (R1 to R18) with the test or run that covers each row. The reference model, its generated cases and the self-checking testbench with 12 runs that all pass.
- The credit-based stream port, reviewed and tested at the ports; the link moves one beat a cycle.
- Constraints by mode for both levels, with a 320 ps slew limit on the top's whole design, since the slices' Liberty views give their inputs none.
- Synthesis with clock gates and scan flops, floorplans, power grids, placement, clock trees, routing, ECO, fill, GDS and hand-off views of both levels, built by make from an empty build folder.
- Coverage and mutants run in CI. Our own checks (rules, outline, Vt mix, scan shift, four-state simulation, flat timing, clock insertion, the slice's check tables, Liberty against flat timing, the LEF's reserved tracks) are make targets, each with a self-test on a planted fault.

Open:

- The top of the build of commit 75b1e76 misses sign-off on one M3 corner-to-corner marker (about 19.7 nm against 20 nm) between a via of the signal net `net6732` and a FIXED leaf clock wire, made by the ECO's route session; neither the ECO's router nor the fix stage's counted it, and the router's own check of the database (`drt::check_drc`) finds it ([runs/clean_build.rst](runs/clean_build.rst)). With the check in a session of its own on the written database (commit ac95b50), the top's fix, final and view stages built again in the same folder found the marker, routed its net again, and the top gave `SIGNOFF PASS` with `--record` (29 checks, setup +41.2 ps, hold +2.6 ps); the build came in three parts in one folder, not one `make signoff`. Every other check of both levels passes on that build, and so do all our own checks but Liberty. So no single `make signoff` from an empty folder has yet given `SIGNOFF PASS` at both levels.
- Release 1.0 is signed off by `signoff` at both levels but not against every rule of its own: the clock-layer rule and the slice's Liberty against flat timing fail on it.
- The ECO's clock-slew step still judges the routed database before the ECO's own changes, and after its delay loop the ECO reads the routed SPEF again, so its later repair sees each delayed net's driver with its old leaf wire, about 11 ps late ([runs/clean_build.rst](runs/clean_build.rst)). The top's place stage does not repeat to the byte at 12 threads (its mirroring step ended 0.3 um of HPWL apart on equal inputs), so the top's figures move by a few ps from build to build.
- Liberty: the views for the check (`CHECK_TABLES=1`), written from the slice of the build of commit 75b1e76, pass the check against the top of the build of commit 0871037 (every difference within 6.9 ps at SS and FF), but no top has been built and signed off on them. A top built on them at 3 threads in a scratch folder met its tree as the build does (setup +11.3 ps, hold -2.1 ps on estimates) and then left one trunk net in a marker in every trunk round of its clock-routing stage, an M2 short against a scan flop's scan-enable pin where the stage's window cut took the direct hop between a clock gate's output and the buffer beside it, both of that net; this is the FLW-59 stop seen before ([runs/slice_liberty_tables.rst](runs/slice_liberty_tables.rst)). Keeping two pins of one net in whole windows removed that marker in a trial, but its trunk rounds then did not converge (26 shapes below the trunk layers in round 4, where the stage as committed had none), and another net shorted the same way where three abutting clock cells leave a pin a window 0.135 um wide; no such change is on main.
- The slice's views disagree with flat timing at the top by up to +89.6 ps in input setup at SS, from the input slew. Views with input checks as tables on the slew (`CHECK_TABLES=1`) bring this to -16.2 ps, and the rest is traced to the scan ports' reference register and the clock pin's ideal edge; the early clock-to-output arc is the late one (36.7 ps optimistic). The top has not been built on the tables, and whether `signoff` reads them is not known ([runs/slice_liberty.rst](runs/slice_liberty.rst)). After the release the views leave the output load out of their clock-to-output tables, give every output an early arc and take the clock pin at the top's slew, and the check counts the port budgets of both sessions from the same register and compares them without CRPR. On the release build's databases the views with tables then come within 10 ps of flat timing everywhere but one clock-to-output pin at FF (+10.1 ps), with no top built on them ([runs/slice_liberty_tables.rst](runs/slice_liberty_tables.rst)).
- The top's router leaves one violation, a clock root wire on M7 beside a reserved track's marker at the LEF's spacing but not the clock rule's (not in the GDS; sign-off's routing check holds non-default nets to the LEF spacing). The LEF keeps that reserved track closed along the wire.
- After a long pixel stall, a lane whose row above is still being decoded can miss cycles while that row refills (the interface note states the exception); the bench requires every lane back at one pixel a cycle from the 32nd cycle after `pix_ready` rises, and `+test=backpressure` holds it.
- Mutant survivors that no test can see at the ports ([runs/mutants.rst](runs/mutants.rst)): slice 0, 16 and 29 are proven equivalent (`make prove-mutants`). Slice 22 and top 4 are proven to change only the crossing flag of a code that ends in its beat, and checks bound inside the RTL in every bench run (`make bench-checks`, also run by `make prove-mutants`) show that the rewind this causes resumes on the same bits, so only the start of the next stripe moves, which the interface note leaves free; no bench run reaches a stripe end where top 4 acts. Slice 94 is not reached, since no row FIFO rises above 169 of its 253 words in any bench run, but no proof covers other inputs. Top 14 stays open: it withholds pixels only within 3 cycles of a low `pix_ready`, where the note lets a lane miss cycles.
- Registers between two distant places (the pixel FIFO entries) still float in the top's placement. The slice's slew margin is now 29.4 ps (worst 290.6 ps at FF on main's clock-routing build, 318.7 ps on the release build).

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
| `make checks` | Our own checks on the final databases: rules, outline, Vt mix, scan shift, four-state simulation, flat timing, the slice views' check tables against flat timing of the slice (with `CHECK_TABLES=1`), the slice's Liberty against flat timing, the top LEF's reserved tracks |
| `make checks-self-test` | Each own check on a planted fault, which it must fail |
| `make prove-mutants` | Proofs of the mutant survivors in `tests/formal/mutants.list`, then the bench with checks bound inside the RTL; `make prove-mutants-self-test` needs a counterexample on faults that the bench catches, and each bench check to fail once |
| `make bench-checks` | The 12 bench runs with checks bound inside the RTL (row FIFO fill, crossing flags at the stripe end, credits); `make bench-checks-self-test` fails each check once |
| `make handoff` | Both levels' views under `build/handoff`, with a manifest of sizes, checksums and the commit |
| `make clock-route-slice`, `make clock-route-top` | Each level's clock-routing stage, whose database both route stages read; `ROUTE_FROM=cts` routes both levels from their trees instead (the top's route from the tree detours on the present slice) |
| `make signoff` | Both levels to GDS and views, the whole sign-off of each with `--record` (the slice's beside the top's build), then `make checks` beside the top's run (4 hours 22 minutes for the release build); it exits with status 2 while own checks fail |

Build results go to `build/`, which is never committed (we keep it as a link to a folder outside the checkout). A stage is rerun when the content of its inputs changes, and the thread count is pinned in the Makefile because placement and routing repeat exactly only at a fixed count: 8 for the slice's stages (`THREADS`) and 12 for the top's physical stages and views (`THREADS_TOP`, since commit 60592ea), which run alone on the machine from the top's clock-routing stage on. The release build and every build before commit 60592ea ran the top at 8 threads.
