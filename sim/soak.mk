# Long runs of the testbench

SOAK_DIR := build/soak
SOAK_DESIGN := design.json
SOAK_RUNS := burst wrap dropped mixed12 mixed152
SOAK_SEED_burst := 21
SOAK_SEED_wrap := 22
SOAK_SEED_dropped := 23
# The second seed of the mixed run, which left the twelve sign-off runs for burst_start in release 1.2, runs here.
SOAK_TEST_mixed12 := mixed
SOAK_SEED_mixed12 := 12
# Seed 152 of the mixed run resets the block twice while dropped packets wait for a trailer: first with the output
# held by m_axis_tready low and a tone half received, then with packets streaming out.
SOAK_TEST_mixed152 := mixed
SOAK_SEED_mixed152 := 152
SOAK_TIMEOUT ?= 300
SOAK_ARGS ?=

.PHONY: soak soak-files $(SOAK_RUNS:%=soak-%) check-soak-reset-drops

soak: $(SOAK_RUNS:%=soak-%) check-soak-reset-drops
	@cat $(SOAK_RUNS:%=$(SOAK_DIR)/%.summary)
	@echo "soak: all runs passed in $$(( $$(date +%s) - $$(cat $(SOAK_DIR)/start) )) s"

soak-files:
	@mkdir -p $(SOAK_DIR)
	@date +%s > $(SOAK_DIR)/start
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(SOAK_DESIGN)'))['files']))" > $(SOAK_DIR)/files.f
	@printf '%s\n' sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/ICGx8DC_ASAP7_75t_L.v \
	  >> $(SOAK_DIR)/files.f
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(SOAK_DESIGN)'))['bench']['files']))" \
	  >> $(SOAK_DIR)/files.f

# A run passes only with exit status 0 and the PASS line. A time-out ends with status 124.
$(SOAK_RUNS:%=soak-%): soak-%: soak-files
	@echo "soak: $* started, seed $(SOAK_SEED_$*)"
	@rm -f $(SOAK_DIR)/$*.summary
	@start=$$(date +%s); \
	timeout $(SOAK_TIMEOUT) $(SIM_LONG_RUN) -f $(SOAK_DIR)/files.f --top qrd_tb \
	  +test=$(or $(SOAK_TEST_$*),soak_$*) +seed=$(SOAK_SEED_$*) +period_ns=0.94 $(SOAK_ARGS) 2>&1 \
	  | tee $(SOAK_DIR)/$*.log | grep --line-buffered -E 'soak|ERROR|BENCH|\] round [0-9]+:' | sed -u 's/^/soak $*: /'; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 124 ]; then echo "soak: $* timed out after $(SOAK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(SOAK_DIR)/$*.log; then \
	  tail -n 5 $(SOAK_DIR)/$*.log; \
	  echo "soak: $* FAILED with status $$status after $$seconds s"; exit 1; \
	fi; \
	if [ -n "$(SOAK_TEST_$*)" ]; then \
	  awk -v run=$* -v seconds=$$seconds '/^qrd_tb: [0-9]+ cycles, [0-9]+ resets$$/ { \
	    printf "soak: %s passed in %d s, test $(SOAK_TEST_$*), seed $(SOAK_SEED_$*), %d cycles, ", run, seconds, $$2; \
	    printf "%d reset%s after the first\n", $$4 - 1, ($$4 == 2 ? "" : "s") }' \
	    $(SOAK_DIR)/$*.log > $(SOAK_DIR)/$*.summary; \
	else \
	awk -v run=$* -v seconds=$$seconds '/^SOAK / { \
	  printf "soak: %s passed in %d s, %d tones, %d wraps, %d bursts, ", run, seconds, $$3, $$5, $$7; \
	  printf "%d dropped packets sent, largest dropped count %d", $$9, $$11; \
	  if (NF >= 13) printf ", %d first of burst", $$13; \
	  printf "\n" }' \
	  $(SOAK_DIR)/$*.log > $(SOAK_DIR)/$*.summary; \
	fi; \
	[ -s $(SOAK_DIR)/$*.summary ] || { echo "soak: $* printed no $(if $(SOAK_TEST_$*),cycle count,SOAK line)"; exit 1; }; \
	cat $(SOAK_DIR)/$*.summary

# A bench copy that expects the dropped count to outlive a reset must fail mixed152 on the sum of the counts, which
# shows that its resets still discard dropped packets that no trailer has carried.
SOAK_RESET_DROPS := tests/cases/dropped_across_reset.patch
SOAK_RESET_DROPS_DIR = $(SOAK_DIR)/reset_drops

check-soak-reset-drops: soak-files $(SOAK_RESET_DROPS)
	@rm -rf $(SOAK_RESET_DROPS_DIR)
	@mkdir -p $(SOAK_RESET_DROPS_DIR)/src
	@cp -r tb $(SOAK_RESET_DROPS_DIR)/src/
	@patch -d $(SOAK_RESET_DROPS_DIR)/src -p1 --forward --no-backup-if-mismatch -s < $(SOAK_RESET_DROPS) \
	  || { echo "$@: $(SOAK_RESET_DROPS) does not apply"; exit 1; }
	@sed -E 's#^tb/#$(SOAK_RESET_DROPS_DIR)/src/tb/#' $(SOAK_DIR)/files.f > $(SOAK_RESET_DROPS_DIR)/files.f
	@echo "$@: mixed152 on the bench copy"
	@log=$(SOAK_RESET_DROPS_DIR)/mixed152.log; \
	timeout $(SOAK_TIMEOUT) $(SIM_LONG_RUN) -f $(SOAK_RESET_DROPS_DIR)/files.f --top qrd_tb \
	  +test=$(SOAK_TEST_mixed152) +seed=$(SOAK_SEED_mixed152) +period_ns=0.94 > $$log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ]; then echo "$@: mixed152 passed on the bench copy"; exit 1; fi; \
	if [ $$status = 124 ] || ! grep -q '^BENCH FAIL' $$log \
	  || ! grep -q 'ERROR mixed traffic: trailers report [0-9]* dropped packets, [0-9]* were dropped' $$log; then \
	  tail -n 5 $$log; echo "$@: mixed152 did not fail on the dropped count"; exit 1; \
	fi; \
	grep -m 1 'ERROR' $$log | sed 's/^/$@: caught: /'
