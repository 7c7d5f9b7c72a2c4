# Long runs of the testbench

SOAK_DIR := build/soak
SOAK_DESIGN := design.json
SOAK_RUNS := burst wrap dropped mixed12
SOAK_SEED_burst := 21
SOAK_SEED_wrap := 22
SOAK_SEED_dropped := 23
# The second seed of the mixed run, which left the twelve sign-off runs for burst_start in release 1.2, runs here.
SOAK_TEST_mixed12 := mixed
SOAK_SEED_mixed12 := 12
SOAK_TIMEOUT ?= 300
SOAK_ARGS ?=

.PHONY: soak soak-files $(SOAK_RUNS:%=soak-%)

soak: $(SOAK_RUNS:%=soak-%)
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
	  | tee $(SOAK_DIR)/$*.log | grep --line-buffered -E 'soak|ERROR|BENCH' | sed -u 's/^/soak $*: /'; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 124 ]; then echo "soak: $* timed out after $(SOAK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(SOAK_DIR)/$*.log; then \
	  tail -n 5 $(SOAK_DIR)/$*.log; \
	  echo "soak: $* FAILED with status $$status after $$seconds s"; exit 1; \
	fi; \
	if [ -n "$(SOAK_TEST_$*)" ]; then \
	  echo "soak: $* passed in $$seconds s, test $(SOAK_TEST_$*), seed $(SOAK_SEED_$*)" > $(SOAK_DIR)/$*.summary; \
	else \
	awk -v run=$* -v seconds=$$seconds '/^SOAK / { \
	  printf "soak: %s passed in %d s, %d tones, %d wraps, %d bursts, ", run, seconds, $$3, $$5, $$7; \
	  printf "%d dropped packets sent, largest dropped count %d", $$9, $$11; \
	  if (NF >= 13) printf ", %d first of burst", $$13; \
	  printf "\n" }' \
	  $(SOAK_DIR)/$*.log > $(SOAK_DIR)/$*.summary; \
	fi; \
	[ -s $(SOAK_DIR)/$*.summary ] || { echo "soak: $* printed no SOAK line"; exit 1; }; \
	cat $(SOAK_DIR)/$*.summary
