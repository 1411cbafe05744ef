SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Runs repeat exactly only at a fixed thread count, so the count is pinned here and enters the hash of every
# physical stage.
THREADS := 8
# The top's physical stages run alone on the machine from its clock-routing stage on (the slice's sign-off run
# goes beside its earlier stages only), so they take 12 threads, pinned in the same way.
THREADS_TOP := 12
threads_slice := $(THREADS)
threads_top := $(THREADS_TOP)
PYTHON := python3

# DESIGN FILES
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_slice := $(call design_files,dcmp_slice)
RTL_top := $(call design_files,dcmp)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stage has a stamp that holds the
# hash of its inputs and is rewritten only when that hash changes, so make sees it as newer exactly then.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The flow and constraint files that a script names are inputs of its stage too.
named_by = $(sort $(shell grep -oE '(flow|constraints|scripts)/[A-Za-z0-9_.]+\.(tcl|sdc|py)' $(1)))

.PHONY: FORCE
FORCE:

.PHONY: all
all: place-slice synth-top

# LINT
# The clock gate's model is a latch by design, so only that file's latch warning is waived.
.PHONY: lint
lint:
	@mkdir -p build/lint
	@printf '`verilator_config\nlint_off -rule LATCH -file "*models/ICGx1_ASAP7_75t_R.v"\n' > build/lint/waivers.vlt
	verilator --lint-only -Wall -Irtl --top-module dcmp build/lint/waivers.vlt $(RTL_top) models/*.v

# TEST CASES
.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py

# BENCH
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", "~") for r in json.load(open("designs/dcmp.json"))["bench"]["plusargs"]))')

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Irtl --top-module dcmp_tb

build/bench/bench.sha256: FORCE
	$(call stamp,$(RTL_top) models/*.v tb/dcmp_tb.sv,$(BENCH_FLAGS))

build/bench/obj/dcmp_tb: build/bench/bench.sha256
	verilator $(BENCH_FLAGS) -j $(THREADS) -Mdir build/bench/obj -o dcmp_tb $(RTL_top) models/*.v tb/dcmp_tb.sv \
	  > build/bench/build.log 2>&1 || { tail -n 40 build/bench/build.log; exit 1; }

# Each run is named after its plusargs and passes when its last line, Verilator's own lines aside, is BENCH PASS.
.PHONY: bench
bench: build/bench/obj/dcmp_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//\~/ }; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  build/bench/obj/dcmp_tb $$args +period_ns=1.25 +verilator+quiet > build/bench/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' build/bench/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$name"; \
	  else \
	    echo "FAIL  $$name (build/bench/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# SYNTHESIS
define synthesis
build/$(1)/synth.sha256: FORCE
	$$(call stamp,flow/synth.tcl flow/platform.tcl $(RTL_$(1)))

build/$(1)/synth.v: build/$(1)/synth.sha256
	@mkdir -p build/$(1)/reports
	LEVEL=$(1) BUILD_DIR=build/$(1) yosys -q -l build/$(1)/reports/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 40 build/$(1)/reports/synth.log; exit 1; }
	@cat build/$(1)/reports/synth_cells.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth.v
endef
$(foreach level,slice top,$(eval $(call synthesis,$(level))))

# PHYSICAL STAGES
# Each stage reads the checkpoint before it and writes its own, with its log and reports in build/LEVEL/reports.
define physical
build/$(1)/$(2).sha256: build/$(1)/$(3) $(4) FORCE
	$$(call stamp,flow/$(2)_$(1).tcl $$(call named_by,flow/$(2)_$(1).tcl) build/$(1)/$(3) $(4),threads $(threads_$(1)))

build/$(1)/$(2).odb: build/$(1)/$(2).sha256
	@mkdir -p build/$(1)/reports
	LEVEL=$(1) BUILD_DIR=build/$(1) openroad -exit -no_init -threads $(threads_$(1)) flow/$(2)_$(1).tcl \
	  > build/$(1)/reports/$(2).log 2>&1 || { tail -n 40 build/$(1)/reports/$(2).log; exit 1; }
endef

SLICE_VIEWS := build/slice/dcmp_slice.lef build/slice/dcmp_slice_SS.lib build/slice/dcmp_slice_TT.lib \
  build/slice/dcmp_slice_FF.lib

$(foreach level,slice top,$(eval $(call physical,$(level),floorplan,synth.v,$(if $(filter top,$(level)),$(SLICE_VIEWS)))))
$(foreach level,slice top,$(eval $(call physical,$(level),pdn,floorplan.odb)))
$(foreach level,slice top,$(eval $(call physical,$(level),global_place,pdn.odb)))
$(foreach level,slice top,$(eval $(call physical,$(level),place,global_place.odb)))
$(foreach level,slice top,$(eval $(call physical,$(level),cts,place.odb)))
# Both levels' route stages read the database of the clock-routing stage, whose clock nets arrive routed on their
# own layers (runs/clock_layers.rst, runs/clock_layers_top.rst). ROUTE_FROM=cts routes both from the clock tree
# instead.
ROUTE_FROM_slice := clock_route
ROUTE_FROM_top := clock_route
ifneq ($(origin ROUTE_FROM),undefined)
ROUTE_FROM_slice := $(ROUTE_FROM)
ROUTE_FROM_top := $(ROUTE_FROM)
endif
$(foreach level,slice top,$(eval $(call physical,$(level),clock_route,cts.odb)))
$(foreach level,slice top,$(eval $(call physical,$(level),route,$(ROUTE_FROM_$(level)).odb)))
build/slice/route.odb: export ROUTE_FROM = $(ROUTE_FROM_slice)
build/top/route.odb: export ROUTE_FROM = $(ROUTE_FROM_top)
# The top takes a slew and hold ECO on its routed database, then a small fix of the last misses on the ECO's routed
# database, which also times the input ports' hold paths flat with the slice's final netlist and parasitics. These
# change only with the slice's views, which every top stage from the floorplan on reads. The final stage merges the
# slice GDS.
$(eval $(call physical,top,eco,route.odb))
$(eval $(call physical,top,eco_fix,eco.odb))
$(eval $(call physical,top,final,eco_fix.odb,build/slice/final.gds))

# The slice takes a hold ECO on its routed database ahead of the final stage.
$(eval $(call physical,slice,eco,route.odb))
$(eval $(call physical,slice,final,eco.odb))

.PHONY: place-slice place-top cts-slice cts-top clock-route-slice clock-route-top route-slice route-top eco-slice \
  eco-top eco-fix-top final-slice final-top
place-slice: build/slice/place.odb
place-top: build/top/place.odb
cts-slice: build/slice/cts.odb
cts-top: build/top/cts.odb
clock-route-slice: build/slice/clock_route.odb
clock-route-top: build/top/clock_route.odb
route-slice: build/slice/route.odb
route-top: build/top/route.odb
eco-slice: build/slice/eco.odb
eco-top: build/top/eco.odb
eco-fix-top: build/top/eco_fix.odb
final-slice: build/slice/final.odb
final-top: build/top/final.odb

# SLICE GDS
# The final stage writes the DEF beside its database, and the GDS is streamed from it with the kit's cell
# layouts. The SRAMs have no layout in the kit and stay empty cells.
ASAP7 = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_256x32 fakeram_256x64,$(ASAP7)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/slice/gds.sha256: build/slice/final.odb FORCE
	$(call stamp,flow/gds.py build/slice/final.def,$(KIT_LEFS) $(KIT_GDS))

build/slice/final.gds: build/slice/gds.sha256
	$(PYTHON_EXE) flow/gds.py --def build/slice/final.def --top dcmp_slice --lyt $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fake.*' --out $@ \
	  > build/slice/reports/gds.log 2>&1 || { tail -n 40 build/slice/reports/gds.log; exit 1; }

.PHONY: gds-slice
gds-slice: build/slice/final.gds

# SLICE VIEWS
# The abstract's LEF and the Liberty of each corner come from one script, which writes them all from the
# checkpoint named here. From the final database it also writes the hand-off netlist, SPEF and SDC.
ABSTRACT_FROM := final
# With CHECK_TABLES=1 the views' input checks are tables on the input's slew, their clock-to-output arcs leave out
# the constraints' output load and come in a late and an early arc, and the clock pin has the top's slew
# (runs/slice_liberty.rst, runs/slice_liberty_tables.rst). The top has not yet been built on them, so the build
# keeps the single view at the ideal slew.
CHECK_TABLES := 0
export CHECK_TABLES
SLICE_HANDOFF := $(if $(filter final,$(ABSTRACT_FROM)),build/slice/dcmp_slice.v \
  $(foreach corner,SS TT FF,build/slice/dcmp_slice_$(corner).spef) $(foreach mode,func shift,build/slice/dcmp_slice_$(mode).sdc))

build/slice/abstract.sha256: build/slice/$(ABSTRACT_FROM).odb FORCE
	$(call stamp,flow/abstract_slice.tcl $(call named_by,flow/abstract_slice.tcl) build/slice/$(ABSTRACT_FROM).odb \
	  $(if $(filter final,$(ABSTRACT_FROM)),build/slice/final.spef),threads $(THREADS) from $(ABSTRACT_FROM) tables $(CHECK_TABLES))

$(SLICE_VIEWS) $(SLICE_HANDOFF) &: build/slice/abstract.sha256
	LEVEL=slice BUILD_DIR=build/slice ABSTRACT_FROM=$(ABSTRACT_FROM) openroad -exit -no_init -threads $(THREADS) \
	  flow/abstract_slice.tcl > build/slice/reports/abstract.log 2>&1 || { tail -n 40 build/slice/reports/abstract.log; exit 1; }

.PHONY: abstract-slice views-slice
abstract-slice: $(SLICE_VIEWS)
views-slice: $(SLICE_VIEWS) $(SLICE_HANDOFF) build/slice/final.gds

# TOP VIEWS
# The top's hand-off views come from its final database in the same way: LEF, Liberty a corner, netlist, SPEF a
# corner and SDC a mode. Its GDS is written by the final stage.
TOP_VIEWS := build/top/dcmp.lef $(foreach corner,SS TT FF,build/top/dcmp_$(corner).lib build/top/dcmp_$(corner).spef) \
  build/top/dcmp.v $(foreach mode,func shift,build/top/dcmp_$(mode).sdc)

build/top/abstract.sha256: build/top/final.odb FORCE
	$(call stamp,flow/abstract_top.tcl $(call named_by,flow/abstract_top.tcl) build/top/final.odb build/top/final.spef \
	  $(SLICE_VIEWS),threads $(THREADS_TOP))

$(TOP_VIEWS) &: build/top/abstract.sha256
	LEVEL=top BUILD_DIR=build/top openroad -exit -no_init -threads $(THREADS_TOP) flow/abstract_top.tcl \
	  > build/top/reports/abstract.log 2>&1 || { tail -n 40 build/top/reports/abstract.log; exit 1; }

.PHONY: views-top views
views-top: $(TOP_VIEWS) build/top/final.odb
views: views-slice views-top

# HAND-OFF
# Both levels' views are gathered under build/handoff with a plain manifest: the commit they were built from,
# then each file with its size in bytes and its sha256. The hand-off netlist, SPEF and SDC of the slice exist
# only when its views come from the final database.
.PHONY: handoff
handoff: views
	@[[ "$(ABSTRACT_FROM)" == final ]] || { echo "the hand-off needs ABSTRACT_FROM=final"; exit 1; }
	rm -rf build/handoff
	mkdir -p build/handoff/slice build/handoff/top
	cp $(SLICE_VIEWS) $(SLICE_HANDOFF) build/handoff/slice/
	cp build/slice/final.gds build/handoff/slice/dcmp_slice.gds
	cp $(TOP_VIEWS) build/handoff/top/
	cp build/top/final.gds build/handoff/top/dcmp.gds
	{ echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain | wc -l); \
	  if ((changed)); then echo "note: built from a worktree with $$changed uncommitted changes (git status)"; fi; \
	  echo; \
	  cd build/handoff; \
	  printf '%-32s %11s  %s\n' file bytes sha256; \
	  for file in $$(find slice top -type f | sort); do \
	    printf '%-32s %11d  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
	  done; } > build/handoff/MANIFEST.new
	mv build/handoff/MANIFEST.new build/handoff/MANIFEST
	@cat build/handoff/MANIFEST

# PICTURES
# The pictures in the README and the slice's run record are drawn from the final DEF of each level, placement
# only: units by their hierarchy prefix, the SRAMs, the pins and the edges. The top's slices show their SRAMs
# from the slice's own DEF.
PICTURE_LEFS = $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))

.PHONY: picture-top picture-slice

picture-top: build/top/final.odb build/slice/final.odb build/slice/dcmp_slice.lef
	$(PYTHON_EXE) flow/layout_picture.py --def build/top/final.def --lef $(PICTURE_LEFS) build/slice/dcmp_slice.lef \
	  --block-def dcmp_slice=build/slice/final.def --block-label 'slice {index} ({orient})' \
	  --units 'port_=stream port registers' 'u_link_in=stream port control' 'u_beat_buffer=beat buffer' \
	    u_distributor=u_distributor u_gatherer=u_gatherer u_ahb_slave=u_ahb_slave u_cfg_bridge=u_cfg_bridge \
	    u_cfg_regs=u_cfg_regs u_frame_sync=u_frame_sync \
	  --edges 'north=north: pixel port (pix_*)' 'south=south: stream port (strm_*)' \
	    'west=west: AHB-Lite, clocks, resets, scan' \
	  --width 800 --out runs/top_layout.png

picture-slice: build/slice/final.odb
	$(PYTHON_EXE) flow/layout_picture.py --def build/slice/final.def --lef $(PICTURE_LEFS) \
	  --macro-labels 'fakeram_256x64=row FIFO' 'fakeram7_256x32=symbols' 'fakeregfile_128x64=word buffer' \
	  --units 'gen_lane[0].u_lane=lane 0' 'gen_lane[1].u_lane=lane 1' 'gen_lane[2].u_lane=lane 2' \
	    u_slice_in=u_slice_in u_word_buffer=u_word_buffer u_refill=u_refill u_code_tables=u_code_tables \
	    u_slice_ctrl=u_slice_ctrl u_slice_out=u_slice_out \
	  --edges 'south=spine edge: every signal pin' --width 600 --out runs/slice_layout.png

# SIGN-OFF
# CI holds each level's constraints to its limits before routing: the slice on its placed database, and the top,
# which CI does not place, on its netlist.
.PHONY: early early-slice early-top
early: early-slice early-top
early-slice: build/slice/global_place.odb
	signoff run signoff/dcmp_slice.toml -j $(THREADS) --early build/slice/global_place.odb
early-top: build/top/synth.v
	signoff run signoff/dcmp.toml -j $(THREADS) --early build/top/synth.v

# The sign-off tool's own simulations take fewer cores, so the slice flow beside them keeps its pinned count.
SIGNOFF_JOBS := 6

.PHONY: function
function:
	signoff run signoff/dcmp.toml -j $(SIGNOFF_JOBS) --out build/ci/function --only lock,design,bench,coverage,mutants

# MUTANT PROOFS
# Survivors of sign-off's mutant check that no port test can show are proven equivalent to the RTL, one
# miter each (tests/formal/mutants.list). The self-test needs a counterexample on a mutant the bench catches.
.PHONY: prove-mutants prove-mutants-self-test
prove-mutants:
	bash scripts/prove_mutants.sh

prove-mutants-self-test:
	bash scripts/prove_mutants.sh --self-test

# The bench again, with checks bound inside the RTL that show why three survivors stay unseen at the ports.
# The whole mutant list runs it too.
.PHONY: bench-checks bench-checks-self-test
bench-checks:
	bash scripts/bench_checks.sh

bench-checks-self-test:
	bash scripts/bench_checks.sh --self-test

# MODEL
# The committed cases must be what the model writes, and the model must decode them back to their images.
.PHONY: model-check
model-check:
	$(PYTHON) model/check_model.py

# The check reads the legalized placement, since global placement still leaves cells inside the macro halos.
.PHONY: check-floorplan
check-floorplan: build/slice/place.odb
	LEVEL=slice BUILD_DIR=build/slice openroad -exit -no_init scripts/check_floorplan.tcl

# The whole sign-off builds both levels to GDS and takes hours, so it stays out of CI. The slice's sign-off run
# goes beside the top's build (SIGNOFF_JOBS beside the flow's THREADS), and the own checks beside the top's run.
.PHONY: signoff signoff-slice signoff-top
signoff:
	$(MAKE) views-slice
	$(MAKE) -j 2 signoff-slice views-top
	$(MAKE) -k -j 2 signoff-top checks

signoff-slice: views-slice
	signoff run signoff/dcmp_slice.toml -j $(SIGNOFF_JOBS) --record

signoff-top: views
	signoff run signoff/dcmp.toml -j $(THREADS) --record

# OWN CHECKS
# Checks of our own on the final databases, netlists and parasitics of both levels, for the targets that the
# sign-off command does not measure. Each writes only under build/checks and fails when it cannot run.
FINAL_DATABASES := build/slice/final.odb build/top/final.odb

.PHONY: checks check-rules check-outline check-vt scan-shift sim-four-state flat-timing clock-insertion check-liberty \
  check-slice-tables check-lef-tracks
checks: check-rules check-outline check-vt scan-shift sim-four-state flat-timing $(if $(filter 1,$(CHECK_TABLES)),check-slice-tables) \
  check-liberty check-lef-tracks

check-rules: $(FINAL_DATABASES)
	LEVEL=slice DATABASE=build/slice/final.odb openroad -exit -no_init scripts/check_rules.tcl
	LEVEL=top DATABASE=build/top/final.odb openroad -exit -no_init scripts/check_rules.tcl

check-outline: $(FINAL_DATABASES)
	LEVEL=slice DATABASE=build/slice/final.odb openroad -exit -no_init scripts/check_outline.tcl
	LEVEL=top DATABASE=build/top/final.odb openroad -exit -no_init scripts/check_outline.tcl

check-vt: $(FINAL_DATABASES)
	$(PYTHON) scripts/check_vt.py --slice build/slice/final.v --top build/top/final.v

scan-shift: $(FINAL_DATABASES)
	LEVEL=slice NETLIST=build/slice/final.v CHAINS_REPORT=build/slice/reports/scan_chains.txt THREADS=$(THREADS) \
	  bash scripts/scan_shift.sh
	LEVEL=top NETLIST=build/top/final.v CHAINS_REPORT=build/top/reports/scan_chains.txt \
	  SLICE_NETLIST=build/slice/final.v SLICE_CHAINS_REPORT=build/slice/reports/scan_chains.txt THREADS=$(THREADS) \
	  bash scripts/scan_shift.sh

sim-four-state:
	bash scripts/sim_four_state.sh

# One sta session of one thread for each mode and corner, four at a time. The func session at SS also measures
# the clock insertion.
flat-timing: $(FINAL_DATABASES)
	JOBS=4 bash scripts/flat_timing.sh

clock-insertion: $(FINAL_DATABASES)
	sta -no_init -no_splash -threads 1 -exit scripts/clock_insertion.tcl

# The slice's Liberty views at SS and FF against flat timing of the same build, two sta sessions a corner of
# one thread each, two at a time.
check-liberty: $(FINAL_DATABASES) $(SLICE_VIEWS)
	$(PYTHON) scripts/check_liberty.py --jobs 2

# The input check tables of the slice's views at SS and FF against flat timing of the slice alone, at slews on and
# between the table points, two sta sessions a corner of one thread each, two at a time.
check-slice-tables: build/slice/final.odb $(SLICE_VIEWS)
	$(PYTHON) scripts/check_slice_tables.py --jobs 2

# The top's LEF against its final database: the reserved M7 tracks open to the chip's router, and every M7 shape
# of the block inside the obstruction with its spacing.
check-lef-tracks: build/top/final.odb build/top/dcmp.lef
	openroad -exit -no_init scripts/check_lef_tracks.tcl

# Each check must fail on a planted fault: in memory for the databases, in a copy for the netlists, the RTL and
# the slice's Liberty view and the top's LEF, and through wrong limits for flat timing.
.PHONY: checks-self-test
checks-self-test: $(FINAL_DATABASES) build/top/dcmp.lef
	LEVEL=slice SELF_TEST=1 openroad -exit -no_init scripts/check_rules.tcl
	LEVEL=top SELF_TEST=1 openroad -exit -no_init scripts/check_rules.tcl
	LEVEL=slice SELF_TEST=1 openroad -exit -no_init scripts/check_outline.tcl
	LEVEL=top SELF_TEST=1 openroad -exit -no_init scripts/check_outline.tcl
	$(PYTHON) scripts/check_vt.py --self-test
	LEVEL=slice bash scripts/scan_shift.sh --self-test-cut
	LEVEL=top bash scripts/scan_shift.sh --self-test-cut
	LEVEL=slice THREADS=$(THREADS) bash scripts/scan_shift.sh --self-test
	bash scripts/sim_four_state.sh --self-test
	bash scripts/flat_timing.sh --self-test
	$(PYTHON) scripts/check_liberty.py --self-test
	SELF_TEST=1 openroad -exit -no_init scripts/check_lef_tracks.tcl
	$(if $(filter 1,$(CHECK_TABLES)),$(PYTHON) scripts/check_slice_tables.py --self-test)

# CI
# The checks of the sources, the slice flow and the top's synthesis are independent, so they run side by side,
# and every one runs to its end so that CI shows all failures at once.
.PHONY: ci
ci:
	$(MAKE) -k -j 4 model-check function early-slice check-floorplan early-top sim-four-state prove-mutants prove-mutants-self-test
