# Goosander-QRD

SHELL := /bin/bash
PYTHON ?= python3
LANES ?= 3
FRAME ?= 96
SEED ?= 93

.PHONY: all program check-program check-schedule bench function xcheck check-first-of-burst-bug signoff signoff-grade ci ci-steps ci-groups \
  clean

all: place

include flow/flow.mk
include flow/views.mk
include quad/quad.mk
include sim/soak.mk

include flow/functional_eco.mk
include sim/reject_checks.mk
include flow/metal_eco.mk
include flow/metal_eco_patch.mk
include flow/metal_eco_route.mk

# static program of the sequencer
PROGRAM_FILES := scripts/schedule/program.lst rtl/qrd_program_pkg.sv rtl/qrd_fields_pkg.sv

program:
	$(PYTHON) scripts/schedule.py --lanes $(LANES) --frame $(FRAME) --seed $(SEED) \
	  --listing scripts/schedule/program.lst --package rtl/qrd_program_pkg.sv --fields rtl/qrd_fields_pkg.sv

# Regenerate the program beside the committed one and compare.
check-program:
	@mkdir -p build/program
	@$(PYTHON) scripts/schedule.py --seed $(SEED) --listing build/program/program.lst \
	  --package build/program/qrd_program_pkg.sv --fields build/program/qrd_fields_pkg.sv
	@for file in $(PROGRAM_FILES); do \
	  cmp -s $$file build/program/$$(basename $$file) || { echo "program: $$file differs from its generator"; exit 1; }; \
	done
	@echo "program: committed files match scripts/schedule.py"

# The listing must pass and the deliberately broken one must fail.
check-schedule:
	@mkdir -p build
	$(PYTHON) scripts/check_schedule.py scripts/schedule/program.lst --package rtl/qrd_program_pkg.sv
	@if $(PYTHON) scripts/check_schedule.py tests/cases/bad_schedule.lst > build/bad_schedule.log 2>&1; then \
	  echo "check-schedule: the broken listing passed"; exit 1; \
	else \
	  grep -c 'collides\|reads' build/bad_schedule.log | sed 's/^/check-schedule: broken listing caught, errors: /'; \
	fi

# testbench on the RTL, as sign-off runs it
bench:
	signoff run signoff/qrd.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/qrd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# four-state runs: no output is unknown once reset has acted, malformed tones and bursts and first_of_burst included
XCHECK_RUNS := test=reset,seed=7 test=random,seed=1 test=config,seed=3 test=malformed,seed=9 test=burst_start,seed=12

XCHECK_RTL_DESIGN ?= design.json
XCHECK_RTL_DIR ?= build/xcheck

xcheck:
	@mkdir -p $(XCHECK_RTL_DIR)
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(XCHECK_RTL_DESIGN)'))['files']))" > $(XCHECK_RTL_DIR)/files.f
	@printf '%s\n' sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/ICGx8DC_ASAP7_75t_L.v \
	  >> $(XCHECK_RTL_DIR)/files.f
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(XCHECK_RTL_DESIGN)'))['bench']['files']))" \
	  >> $(XCHECK_RTL_DIR)/files.f
	@for run in $(XCHECK_RUNS); do \
	  log=$(XCHECK_RTL_DIR)/$$run.log; \
	  $(SIM_RUN) -f $(XCHECK_RTL_DIR)/files.f --top qrd_tb --seed 1 $$(echo +$$run | sed 's/,/ +/g') +period_ns=0.94 > $$log 2>&1; \
	  grep -q '^BENCH PASS' $$log || { tail -n 5 $$log; echo "xcheck: $$run FAILED"; exit 1; }; \
	  echo "xcheck: $$run passed in four states"; \
	done

# A copy that takes first_of_burst from the registered burst position must fail the directed run and the wrap.
FOB_BUG := tests/cases/first_of_burst_bug.patch
FOB_BUG_DIR := build/fob_bug

# Run one test on the broken copy, which must fail on the flag: test, seed, simulator command
define fob_bug_run
@echo "check-first-of-burst-bug: $(1) on the broken copy"
@log=$(FOB_BUG_DIR)/$(1).log; \
if $(3) -f $(FOB_BUG_DIR)/files.f --top qrd_tb +test=$(1) +seed=$(2) +period_ns=0.94 > $$log 2>&1; then \
  echo "check-first-of-burst-bug: $(1) passed on the broken copy"; exit 1; \
fi; \
grep -q '^BENCH FAIL' $$log && grep -q 'ERROR.*first_of_burst' $$log \
  || { tail -n 5 $$log; echo "check-first-of-burst-bug: $(1) did not fail on the flag"; exit 1; }; \
grep -m 1 'ERROR.*first_of_burst' $$log | sed 's/^/check-first-of-burst-bug: caught: /'
endef

check-first-of-burst-bug: $(FOB_BUG) design.json
	@rm -rf $(FOB_BUG_DIR)
	@mkdir -p $(FOB_BUG_DIR)/src
	@cp -r rtl model tb $(FOB_BUG_DIR)/src/
	@patch -d $(FOB_BUG_DIR)/src -p1 --forward --no-backup-if-mismatch -s < $(FOB_BUG) \
	  || { echo "check-first-of-burst-bug: $(FOB_BUG) does not apply"; exit 1; }
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(FOB_BUG_DIR)/files.f
	@printf '%s\n' sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/ICGx8DC_ASAP7_75t_L.v \
	  >> $(FOB_BUG_DIR)/files.f
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" >> $(FOB_BUG_DIR)/files.f
	@sed -i -E 's#^(rtl|model|tb)/#$(FOB_BUG_DIR)/src/\1/#' $(FOB_BUG_DIR)/files.f
	$(call fob_bug_run,burst_start,12,$(SIM_RUN) --seed 1)
	$(call fob_bug_run,soak_wrap,22,timeout $(SOAK_TIMEOUT) $(SIM_LONG_RUN))
	@echo "check-first-of-burst-bug: both runs caught the broken copy"

# the whole sign-off of each grade's final layout, with the own checks beside it
DESIGN_CHECKS := check-schedule check-level-pins xcheck soak check-first-of-burst-bug check-eco-patch check-eco-list check-reject-kept-bug \
  check-reject-uncounted-bug check-reject-mutants check-metal-eco-kinds check-metal-eco-spares check-mask-diff \
  check-congestion-probe
LAYOUT_CHECKS := place check-floorplan check-slvt check-slvt-final check-regfile check-regfile-final check-scan-shift check-clock handoff \
  check-views check-abstract xcheck-netlist check-spares congestion-probe
# The spare table of the integration guide is qrd's.
LAYOUT_CHECKS_qrd := check-spare-table

GRADES := qrd qrd_1g2 qrd_compact

# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

# After each level's sign-off, the flat timing of four instances in the trial top and its bad copies. A failing flat
# check does not stop the other levels; the run fails at its end and names it.
signoff: $(DESIGN_CHECKS)
	@failed=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || exit 1; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory GRADE=$$grade quad-layout flat-top || failed="$$failed $$grade:flat-top"; \
	  $(MAKE) --no-print-directory GRADE=$$grade flat-top-bad || failed="$$failed $$grade:flat-top-bad"; \
	  echo "signoff: flat timing of $$grade and its bad copies took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL own checks:$$failed"; exit 1; fi

signoff-grade: gds $(LAYOUT_CHECKS) $(LAYOUT_CHECKS_$(GRADE)) $(GRADE_DESIGN)
	signoff run signoff/$(GRADE).toml $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE)

# the other levels' placement, equivalence and early sign-off, for CI
%-qrd_1g2:
	@$(MAKE) --no-print-directory GRADE=qrd_1g2 $*

%-qrd_compact:
	@$(MAKE) --no-print-directory GRADE=qrd_compact $*

# what CI runs on every landing, one target a step, in four groups that share no files and run side by side: the
# design's own checks and each level's placement, equivalence and early sign-off
CI_GROUPS := design qrd qrd_1g2 qrd_compact
CI_STEPS_design := check-program check-schedule xcheck function check-eco-patch check-eco-list check-reject-kept-bug \
  check-reject-uncounted-bug check-reject-mutants check-metal-eco-kinds check-metal-eco-spares check-mask-diff \
  check-congestion-probe
CI_STEPS_qrd := place check-floorplan check-slvt check-regfile equiv equiv-placed early
CI_STEPS_qrd_1g2 := place-qrd_1g2 check-regfile-qrd_1g2 equiv-qrd_1g2 equiv-placed-qrd_1g2 early-qrd_1g2
CI_STEPS_qrd_compact := check-level-pins place-qrd_compact check-floorplan-qrd_compact equiv-placed-qrd_compact \
  early-qrd_compact
CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_STEPS_$(group)))

# CI_GROUP=NAME lists one group's steps
ci-steps:
	@echo $(if $(CI_GROUP),$(CI_STEPS_$(CI_GROUP)),$(CI_STEPS))

ci-groups:
	@echo $(CI_GROUPS)

ci: $(CI_STEPS)

clean:
	rm -rf build/*
