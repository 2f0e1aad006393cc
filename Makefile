SHELL := /bin/bash
export TMPDIR ?= /tmp

PACKAGES  := rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv $(sort $(filter-out rtl/common/%,$(wildcard rtl/*/*_pkg.sv)))
RTL_FILES := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*/*.sv)))
export RTL_FILES

VARIANTS  := direct hashed
hashed_of  = $(if $(filter hashed,$(1)),1,0)
CI_CASES  := $(sort $(filter-out tests/cases/full_% tests/cases/selftest,$(wildcard tests/cases/*)))
FULL_CASES := $(sort $(wildcard tests/cases/full_*))
RATE_CASES := $(sort $(wildcard tests/cases/tx_disable_line_rate_*))
SEED      ?= 1
SEEDS     ?= 1 2 3 4

.PHONY: ci lint model-test cases-check pins flow-checks tb synth pack mutants model full ooc clean coverage netlist-smoke fourstate tb-full unit-tests

# CI
# Every stage runs in parallel and its log is printed whole at the end.
CI_STAGES := lint model-test cases-check pins flow-checks tb-direct tb-hashed pack-direct pack-hashed mutants fourstate unit-tests

ci:
	rm -rf build/ci
	mkdir -p build/ci
	for stage in $(CI_STAGES); do \
	  ( start=$$(date +%s); $(MAKE) --no-print-directory $$stage MUTANT_BASELINE=build/ci > build/ci/$$stage.log 2>&1; \
	    echo $$? > build/ci/$$stage.status; echo $$(( $$(date +%s) - start )) > build/ci/$$stage.seconds ) & \
	done; wait
	passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
	  echo "==== $$stage"; cat build/ci/$$stage.log; \
	  if [ "$$(cat build/ci/$$stage.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "==== $$stage FAILED"; fi; \
	done; \
	echo; for stage in $(CI_STAGES); do \
	  echo "$$stage: $$( [ "$$(cat build/ci/$$stage.status)" = 0 ] && echo pass || echo FAIL) in $$(cat build/ci/$$stage.seconds) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# LINT
lint:
	for variant in $(VARIANTS); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-MULTITOP flow/lint.vlt \
	    -GHASHED=$$( [ $$variant = hashed ] && echo 1 || echo 0 ) \
	    --top-module enping_top $(RTL_FILES) || exit 1; \
	done

# MODEL
model-test:
	python3 -m unittest discover -s model/tests -v

cases-check:
	python3 model/hash_constants.py build/hash_pkg_check.sv
	cmp build/hash_pkg_check.sv rtl/common/mpls_hash_pkg.sv
	python3 model/generate_cases.py --check

model:
	formal/murphi/run_models.sh

# FLOW CHECKS
# The hold, timing, crossing, clock skew and SRAM turnaround checks on probe designs and doctored
# reports, and the planted-fault runner on a scratch tree
flow-checks:
	python3 tests/flow/test_checks.py
	python3 tests/flow/test_turnaround.py
	python3 tests/flow/test_mutants.py

# PINS
pins:
	python3 flow/check_pins.py constraints/enping.lpf rtl/top/enping_top.sv

# TESTBENCH
tb: tb-direct tb-hashed

# A CI case with a rate target is also judged by the rate check
tb-%:
	mkdir -p build
	tb/top/run_cases.sh --variant $* $(CI_CASES) 2>&1 | tee build/tb_$*.log; true
	python3 flow/known_misses.py build/tb_$*.log
	python3 tb/top/check_rates.py $(filter %_$*,$(RATE_CASES))

# SYNTHESIS AND PACKING
# Each unit is synthesized in its own Yosys run from its own folder, the common folder and the
# packages, so its cell names never move when another unit changes. Only the lookup engine is
# synthesized once per variant.
SHELL_UNITS   := mac_port ingress_block egress_block sram_ctrl host_block
VARIANT_UNITS := lookup_top
unit_folder    = rtl/$(firstword $(subst _, ,$(1)))
unit_files     = $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv $(call unit_folder,$(1))/*.sv) rtl/mac/ddr_in.sv rtl/mac/ddr_out.sv))
synth_unit     = UNIT=$(1) UNIT_FILES="$(call unit_files,$(1))" OUT=$(2) flow/stage.sh $(2) $(call unit_files,$(1)) flow/synth_unit.tcl -- \
                   yosys -q -l $(2)/yosys.log -c flow/synth_unit.tcl
variant_jsons  = build/glue_$(1)/glue.json $(foreach unit,$(SHELL_UNITS),build/unit_$(unit)/$(unit).json) \
                 $(foreach unit,$(VARIANT_UNITS),build/unit_$(unit)_$(1)/$(unit).json)

.PHONY: shell-names lookup-same $(addprefix unit-,$(SHELL_UNITS))

synth: $(addprefix synth-,$(VARIANTS))

$(addprefix unit-,$(SHELL_UNITS)): unit-%:
	$(call synth_unit,$*,build/unit_$*)

$(foreach variant,$(VARIANTS),$(addsuffix -$(variant),$(addprefix unit-,$(VARIANT_UNITS)))):
	HASHED=$(call hashed_of,$(lastword $(subst -, ,$@))) \
	  $(call synth_unit,$(word 2,$(subst -, ,$@)),build/unit_$(word 2,$(subst -, ,$@))_$(lastword $(subst -, ,$@)))

glue-%:
	HASHED=$(if $(filter hashed,$*),1,0) UNITS="$(SHELL_UNITS) $(VARIANT_UNITS)" OUT=build/glue_$* \
	  flow/stage.sh build/glue_$* $(RTL_FILES) flow/synth_glue.tcl -- \
	  yosys -q -l build/glue_$*/yosys.log -c flow/synth_glue.tcl

# The unit netlists are joined as they are, and nextpnr flattens them with instance-path prefixes.
# CI synthesizes both variants at once, so the shared units are built under a lock.
# Parallel place and route runs each ask for their variant's netlist, so it is built under a lock.
synth-%:
	mkdir -p build
	flock build/.synth_$*.lock $(MAKE) --no-print-directory synth-locked-$*

synth-locked-%:
	flock build/.shell_units.lock $(MAKE) --no-print-directory glue-$* $(addprefix unit-,$(SHELL_UNITS))
	$(MAKE) --no-print-directory $(addsuffix -$*,$(addprefix unit-,$(VARIANT_UNITS)))
	flow/stage.sh build/synth_$* $(call variant_jsons,$*) flow/assemble.py -- \
	  python3 flow/assemble.py build/synth_$*/enping.json $(call variant_jsons,$*)
	yosys -q -p "read_json build/synth_$*/enping.json; hierarchy -top enping_top; tee -q -o build/synth_$*/utilization.txt stat"
	python3 flow/utilization.py build/synth_$*/utilization.txt

# Every shell unit must keep exactly its cell names in both variants.
shell-names: synth
	python3 flow/shell_names.py build/synth_hashed/enping.json build/synth_direct/enping.json --skip $(VARIANT_INSTANCES)

# The lookup unit of both variants is synthesized from the commit BASE, unpacked under build/,
# and from the working tree, and every cell must keep its name, type, parameters and inputs.
BASE ?= 8168d4a

lookup-same:
	base=$$(git rev-parse --verify --quiet '$(BASE)^{commit}') || { echo "lookup-same: $(BASE) is no commit" >&2; exit 1; }; \
	folder=build/lookup_same/$$base; \
	if [ ! -f $$folder/Makefile ]; then \
	  rm -rf $$folder $$folder.part && mkdir -p $$folder.part && git archive $$base | tar -x -C $$folder.part \
	    && mv $$folder.part $$folder || exit 1; \
	fi; \
	status=0; \
	for variant in $(VARIANTS); do \
	  $(MAKE) --no-print-directory -C $$folder unit-lookup_top-$$variant || exit 1; \
	  $(MAKE) --no-print-directory unit-lookup_top-$$variant || exit 1; \
	  python3 flow/shell_names.py --netlist lookup_top $$folder/build/unit_lookup_top_$$variant/lookup_top.json \
	    build/unit_lookup_top_$$variant/lookup_top.json || status=1; \
	done; \
	exit $$status

# Hierarchy is kept here to size each unit, so these counts miss cross-boundary optimization.
units-%:
	HASHED=$(call hashed_of,$*) OUT=build/units_$* flow/stage.sh build/units_$* $(RTL_FILES) flow/synth_units.tcl -- \
	  yosys -q -l build/units_$*/yosys.log -c flow/synth_units.tcl
	python3 flow/unit_utilization.py build/units_$*/units.json

pack: $(addprefix pack-,$(VARIANTS))

# The tristate enables of the host pins are checked on a flattened copy of the netlist.
pack-%: synth-%
	yosys -q -p "read_json build/synth_$*/enping.json; hierarchy -top enping_top; flatten; write_json build/synth_$*/flat.json"
	python3 flow/check_pins.py --netlist build/synth_$*/flat.json constraints/enping.lpf rtl/top/enping_top.sv
	flow/stage.sh build/pack_$* build/synth_$*/enping.json constraints/enping.lpf -- \
	  flow/pnr.sh build/synth_$* build/pack_$* 0 pack

# MUTANTS
# Within make ci the unmodified RTL is judged from the tb-direct and tb-hashed stages of the same
# run, which cover the same case folders, instead of running every case a third time.
mutants:
	python3 flow/mutants.py run $(if $(MUTANT_BASELINE),--baseline-from $(MUTANT_BASELINE))

# PLACE AND ROUTE
# The shell is placed once from the hashed variant and kept in constraints/shell_lock. Each
# variant binds every shell cell from there and places only the lookup engine.
SHELL_SEED       := 1
VARIANT_INSTANCES := u_lookup
FLOORPLAN_FILES  := flow/pnr.sh flow/floorplan.py flow/floorplan_check.py flow/lock_write.py constraints/enping.lpf
LOCK_FILES        = $(sort $(wildcard constraints/shell_lock/*.lock))
export FLOORPLAN_VARIANT := $(VARIANT_INSTANCES)

.PHONY: shell replace-unit pnr-checks

# Hooks for the routed-design checks. Each takes the place and route folder.
timing_check   = python3 flow/timing_summary.py --require-met $(1)/report.json
hold_check     = $(if $(wildcard flow/hold_check.py),python3 flow/hold_check.py $(1),echo "hold check: flow/hold_check.py missing" >&2; false)
crossing_check = $(if $(wildcard flow/crossings.py),python3 flow/crossings.py $(1),echo "crossing check: flow/crossings.py missing" >&2; false)
skew_check     = $(if $(wildcard flow/clock_skew.py),python3 flow/clock_skew.py --interfaces $(1) --out $(1)/clock_skew.txt,echo "clock skew check: flow/clock_skew.py missing" >&2; false)
turnaround_check = $(if $(wildcard flow/turnaround.py),python3 flow/turnaround.py $(1) --out $(1)/turnaround.txt,echo "turnaround check: flow/turnaround.py missing" >&2; false)

# nextpnr exits non-zero when a clock misses its target but still writes the report and the
# routed JSON, so the figures are printed before the target fails.
define routed_checks
	$(call timing_check,$(1)) || status=1; \
	python3 flow/placement_png.py $(1)/routed.json $(1)/placement.png --floorplan $(1)/floorplan.json || status=1;
endef

shell: synth-hashed
	status=0; \
	flow/stage.sh build/shell build/synth_hashed/enping.json $(FLOORPLAN_FILES) -- \
	  flow/pnr.sh build/synth_hashed build/shell $(SHELL_SEED) shell || status=1; \
	$(call routed_checks,build/shell) \
	[ -d build/shell/lock ] || { echo "shell: no lock written" >&2; exit 1; }; \
	rm -f constraints/shell_lock/*.lock; mkdir -p constraints/shell_lock; \
	cp build/shell/lock/*.lock constraints/shell_lock/; \
	exit $$status

# UNIT names one locked shell unit, or several that are placed again in one run (REPLACE then
# names the run folder), for example the eight MAC ports, which share one netlist.
UNIT ?=
REPLACE ?= $(UNIT)
replace-unit: synth-hashed
	[ -n "$(UNIT)" ] || { echo "replace-unit: UNIT must name a locked shell unit" >&2; exit 1; }
	for unit in $(UNIT); do [ -f "constraints/shell_lock/$$unit.lock" ] \
	  || { echo "replace-unit: $$unit is no locked shell unit" >&2; exit 1; }; done
	[ $(words $(UNIT)) = 1 ] || [ "$(REPLACE)" != "$(UNIT)" ] \
	  || { echo "replace-unit: REPLACE must name the run of several units" >&2; exit 1; }
	status=0; \
	flow/stage.sh 'build/replace_$(REPLACE)' build/synth_hashed/enping.json $(FLOORPLAN_FILES) flow/floorplan_units.py $(LOCK_FILES) -- \
	  flow/pnr.sh build/synth_hashed 'build/replace_$(REPLACE)' $(SHELL_SEED) unit '$(UNIT)' || status=1; \
	$(call routed_checks,build/replace_$(REPLACE)) \
	for unit in $(UNIT); do \
	  [ -f "build/replace_$(REPLACE)/lock/$$unit.lock" ] || { echo "replace-unit: no lock written for $$unit" >&2; exit 1; }; \
	done; \
	for unit in $(UNIT); do cp "build/replace_$(REPLACE)/lock/$$unit.lock" constraints/shell_lock/; done; \
	for lock in build/replace_$(REPLACE)/lock/*.lock; do \
	  unit=$$(basename "$$lock" .lock); case " $(UNIT) " in *" $$unit "*) ;; \
	  *) echo "replace-unit: lock of $$unit without the lines of cells no longer in the design"; cp "$$lock" constraints/shell_lock/;; esac; \
	done; \
	exit $$status

pnr-%: synth-%
	status=0; \
	flow/stage.sh build/pnr_$*_s$(SEED) build/synth_$*/enping.json $(FLOORPLAN_FILES) $(LOCK_FILES) -- \
	  flow/pnr.sh build/synth_$* build/pnr_$*_s$(SEED) $(SEED) locked || status=1; \
	$(call routed_checks,build/pnr_$*_s$(SEED)) \
	exit $$status

# Both variants on every seed side by side. nextpnr uses one core and about 1.5 GB per run.
PNR_JOBS ?= 8
PNR_RUNS := $(foreach seed,$(SEEDS),$(foreach variant,$(VARIANTS),pnr-run-$(variant)-$(seed)))

pnr-run-%:
	$(MAKE) --no-print-directory pnr-$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

# SITE CENSUS
# The LUT4, flip-flop and EBR sites of every region, counted once from the device for the region
# report. nextpnr needs a design to open the device, so the hold probe is loaded and left unplaced.
CENSUS_PROBE := flow/probes/hold_probe.sv flow/probes/hold_probe.lpf

.PHONY: site-census
site-census: build/site_census.json

build/site_census.json: flow/site_census.py flow/floorplan.py $(CENSUS_PROBE)
	mkdir -p build/site_census
	yosys -q -l build/site_census/yosys.log -p "read_slang -D SYNTHESIS flow/probes/hold_probe.sv --top hold_probe; \
	  hierarchy -top hold_probe; synth_ecp5 -top hold_probe -json build/site_census/probe.json"
	SITE_CENSUS_OUT=$@ nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json build/site_census/probe.json --lpf flow/probes/hold_probe.lpf \
	  --run flow/site_census.py --log build/site_census/nextpnr.log

# The simulations need no routed design, so they run beside place and route.
FULL_SIMS := tb-full coverage netlist-smoke fourstate unit-tests

full: synth build/site_census.json
	mkdir -p build
	status=0; \
	( s=0; for target in $(FULL_SIMS); do $(MAKE) --no-print-directory $$target || { s=1; echo "full: $$target FAILED"; }; done; \
	  exit $$s ) > build/full_sims.log 2>&1 & sims=$$!; \
	$(MAKE) --no-print-directory -k -j$(PNR_JOBS) $(PNR_RUNS) || status=1; \
	python3 flow/timing_summary.py $(foreach seed,$(SEEDS),$(foreach variant,$(VARIANTS),build/pnr_$(variant)_s$(seed))) \
	  | tee build/full_timing.txt || status=1; \
	for seed in $(SEEDS); do for variant in $(VARIANTS); do \
	  run=build/pnr_$${variant}_s$$seed; \
	  $(call hold_check,$$run) || status=1; \
	  $(call crossing_check,$$run) || status=1; \
	  $(call skew_check,$$run) || status=1; \
	  $(call turnaround_check,$$run) || status=1; \
	  python3 flow/path_report.py $$run --out $$run/path_report.txt > /dev/null || status=1; \
	  python3 flow/region_report.py --census build/site_census.json $$run --out region_report.txt || status=1; \
	  ecppack --compress $$run/enping.config $$run/enping.bit || status=1; \
	done; done; \
	wait $$sims || status=1; \
	cat build/full_sims.log; \
	exit $$status

# OUT-OF-CONTEXT UNITS
# Each unit is timed alone with its clocks a third above their system frequencies, on every seed.
OOC_RUNS  := mac_port lookup_top:direct lookup_top:hashed ingress_block egress_block sram_ctrl host_block
OOC_UNITS ?= $(OOC_RUNS)
OOC_JOBS  ?= 14
ooc_name   = $(subst :,_,$(1))_s$(2)

ooc:
	mkdir -p build/ooc
	for run in $(OOC_UNITS); do for seed in $(SEEDS); do rm -f build/ooc/$${run/:/_}_s$$seed.status; done; done
	for run in $(OOC_UNITS); do for seed in $(SEEDS); do echo "$$run $$seed"; done; done | \
	  xargs -P $(OOC_JOBS) -L 1 sh -c 'name=$$(echo $$0 | tr : _)_s$$1; \
	    flow/ooc/run.sh $${0%%:*} $$(case $$0 in *:direct) echo direct;; *) echo hashed;; esac) $$1 \
	      > build/ooc/$$name.log 2>&1; echo $$? > build/ooc/$$name.status'
	failed=0; \
	for run in $(OOC_UNITS); do for seed in $(SEEDS); do \
	  name=$${run/:/_}_s$$seed; \
	  echo "==== $$run seed $$seed"; cat build/ooc/$$name.log; \
	  [ "$$(cat build/ooc/$$name.status 2>/dev/null)" = 0 ] || { failed=$$((failed+1)); echo "==== $$run seed $$seed FAILED"; }; \
	done; done; \
	echo "$$failed of $$(( $(words $(OOC_UNITS)) * $(words $(SEEDS)) )) out-of-context runs failed"; [ $$failed = 0 ]

tb-full:
	mkdir -p build
	for variant in $(VARIANTS); do \
	  tb/top/run_cases.sh --variant $$variant $(FULL_CASES) 2>&1 | tee build/tb_full_$$variant.log; \
	  python3 flow/known_misses.py build/tb_full_$$variant.log || status=1; \
	done; \
	python3 tb/top/check_rates.py $(FULL_CASES) || status=1; \
	exit $${status:-0}

# Every testbench under tb/unit on each seed
UNIT_SEEDS ?= 1 2 3

unit-tests:
	tb/unit/run_all.sh $(UNIT_SEEDS)

# Line coverage of the RTL over the CI cases, both variants merged, at least 90 %
coverage:
	tb/top/coverage.sh $(CI_CASES)

# A short case on the synthesized netlist of each variant with the ECP5 cell models
NETLIST_CASE := smoke_short

netlist-smoke: $(addprefix synth-,$(VARIANTS))
	tb/netlist/run.sh $(NETLIST_CASE) $(VARIANTS)

# No unknown control output after reset, in Icarus
fourstate:
	tb/fourstate/run.sh $(VARIANTS)

clean:
	rm -rf build/*

# UNLOCKED PLACE AND ROUTE
# Each variant placed without regions or lock, to compare with the locked shell.
free-%: synth-%
	status=0; \
	flow/stage.sh build/unlocked_$*_s$(SEED) build/synth_$*/enping.json constraints/enping.lpf flow/pnr_free.sh -- \
	  flow/pnr_free.sh build/synth_$* build/unlocked_$*_s$(SEED) $(SEED) || status=1; \
	python3 flow/timing_summary.py --require-met build/unlocked_$*_s$(SEED)/report.json || status=1; \
	python3 flow/placement_png.py build/unlocked_$*_s$(SEED)/routed.json build/unlocked_$*_s$(SEED)/placement.png || status=1; \
	exit $$status

FREE_RUNS := $(foreach seed,$(SEEDS),$(foreach variant,$(VARIANTS),free-run-$(variant)-$(seed)))

free-run-%:
	$(MAKE) --no-print-directory free-$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

free-all: synth
	$(MAKE) --no-print-directory -k -j8 $(FREE_RUNS)
