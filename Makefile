SHELL := /bin/bash
export TMPDIR ?= /tmp

PACKAGES  := rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv $(sort $(filter-out rtl/common/%,$(wildcard rtl/*/*_pkg.sv)))
RTL_FILES := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*/*.sv)))
export RTL_FILES

VARIANTS  := direct hashed
hashed_of  = $(if $(filter hashed,$(1)),1,0)
CI_CASES  := $(sort $(filter-out tests/cases/full_% tests/cases/selftest,$(wildcard tests/cases/*)))
FULL_CASES := $(sort $(wildcard tests/cases/full_*))
SEED      ?= 1
SEEDS     ?= 1 2 3 4

.PHONY: ci lint model-test cases-check pins tb synth pack mutants model full ooc clean coverage netlist-smoke fourstate tb-full

# CI
# Every stage runs in parallel and its log is printed whole at the end.
CI_STAGES := lint model-test cases-check pins tb-direct tb-hashed pack-direct pack-hashed mutants fourstate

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
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-MULTITOP \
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

# PINS
pins:
	python3 flow/check_pins.py constraints/enping.lpf rtl/top/enping_top.sv

# TESTBENCH
tb: tb-direct tb-hashed

tb-%:
	mkdir -p build
	tb/top/run_cases.sh --variant $* $(CI_CASES) 2>&1 | tee build/tb_$*.log; true
	python3 flow/known_misses.py build/tb_$*.log

# SYNTHESIS AND PACKING
synth: $(addprefix synth-,$(VARIANTS))

synth-%:
	HASHED=$(call hashed_of,$*) OUT=build/synth_$* flow/stage.sh build/synth_$* $(RTL_FILES) flow/synth.tcl -- \
	  yosys -q -l build/synth_$*/yosys.log -c flow/synth.tcl
	python3 flow/utilization.py build/synth_$*/utilization.txt

# Hierarchy is kept here to size each unit, so these counts miss cross-boundary optimization.
units-%:
	HASHED=$(call hashed_of,$*) OUT=build/units_$* flow/stage.sh build/units_$* $(RTL_FILES) flow/synth_units.tcl -- \
	  yosys -q -l build/units_$*/yosys.log -c flow/synth_units.tcl
	python3 flow/unit_utilization.py build/units_$*/units.json

pack: $(addprefix pack-,$(VARIANTS))

pack-%: synth-%
	flow/stage.sh build/pack_$* build/synth_$*/enping.json constraints/enping.lpf -- \
	  flow/pnr.sh build/synth_$* build/pack_$* 0 pack

# MUTANTS
# Within make ci the unmodified RTL is judged from the tb-direct and tb-hashed stages of the same
# run, which cover the same case folders, instead of running every case a third time.
mutants:
	python3 flow/mutants.py run $(if $(MUTANT_BASELINE),--baseline-from $(MUTANT_BASELINE))

# FULL-SIZE RUNS
# nextpnr uses one core, so both variants are placed and routed side by side
full:
	status=0; \
	$(MAKE) --no-print-directory -j2 $(addprefix pnr-,$(VARIANTS)) || status=1; \
	$(MAKE) --no-print-directory tb-full || status=1; \
	$(MAKE) --no-print-directory coverage || status=1; \
	$(MAKE) --no-print-directory netlist-smoke || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	exit $$status

# nextpnr exits non-zero when a clock misses its target but still writes the report and the
# routed JSON, so the figures are printed before the target fails.
pnr-%: synth-%
	status=0; \
	flow/stage.sh build/pnr_$*_s$(SEED) build/synth_$*/enping.json constraints/enping.lpf flow/pnr.sh -- \
	  flow/pnr.sh build/synth_$* build/pnr_$*_s$(SEED) $(SEED) || status=1; \
	python3 flow/timing_summary.py --require-met build/pnr_$*_s$(SEED)/report.json || status=1; \
	python3 flow/placement_png.py build/pnr_$*_s$(SEED)/routed.json build/pnr_$*_s$(SEED)/placement.png || status=1; \
	exit $$status

# OUT-OF-CONTEXT UNITS
# Each unit is timed alone with its clocks a third above their system frequencies.
OOC_RUNS := mac_port lookup_top:direct lookup_top:hashed ingress_block egress_block sram_ctrl host_block

ooc:
	mkdir -p build/ooc
	rm -f build/ooc/*.status
	for run in $(OOC_RUNS); do \
	  ( flow/ooc/run.sh $${run%%:*} $$( [ $${run#*:} = direct ] && echo direct || echo hashed ) \
	      > build/ooc/$${run/:/_}.log 2>&1; echo $$? > build/ooc/$${run/:/_}.status ) & \
	done; wait
	failed=0; \
	for run in $(OOC_RUNS); do \
	  echo "==== $$run"; cat build/ooc/$${run/:/_}.log; \
	  [ "$$(cat build/ooc/$${run/:/_}.status)" = 0 ] || { failed=$$((failed+1)); echo "==== $$run FAILED"; }; \
	done; \
	echo "$$failed of $(words $(OOC_RUNS)) out-of-context runs failed"; [ $$failed = 0 ]

tb-full:
	mkdir -p build
	for variant in $(VARIANTS); do \
	  tb/top/run_cases.sh --variant $$variant $(FULL_CASES) 2>&1 | tee build/tb_full_$$variant.log; \
	  python3 flow/known_misses.py build/tb_full_$$variant.log || status=1; \
	done; \
	python3 tb/top/check_rates.py $(FULL_CASES) || status=1; \
	exit $${status:-0}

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
