# Bug copies and mutants of the dropped configuration beat

REJECT_DIR := build/reject
REJECT_TIMEOUT ?= 120

# runs that carry the dropped beats, as test,seed
REJECT_RUNS := config,3 malformed,9

REJECT_KEPT_BUG := tests/cases/reject_kept_bug.patch
REJECT_UNCOUNTED_BUG := tests/cases/reject_uncounted_bug.patch
REJECT_MUTANTS := $(sort $(wildcard tests/cases/reject_mutants/*.patch))
REJECT_SURVIVORS := tests/cases/reject_mutants/survivors.txt

.PHONY: reject-control check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants

# File list of the design and its bench, with rtl/, model/ and tb/ read from a copy where one is given: folder, copy
define reject_files
$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(1)/files.f; \
printf '%s\n' sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/ICGx8DC_ASAP7_75t_L.v \
  >> $(1)/files.f; \
$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" >> $(1)/files.f; \
$(if $(2),sed -i -E "s#^(rtl|model|tb)/#$(2)/\1/#" $(1)/files.f,true)
endef

# Copy rtl/, model/ and tb/ and apply one patch to the copy: folder, patch, target
define reject_copy
rm -rf $(1) && mkdir -p $(1)/src && cp -r rtl model tb $(1)/src/; \
patch -d $(1)/src -p1 --forward --no-backup-if-mismatch -s < $(2) \
  || { echo "$(3): $(2) does not apply"; exit 1; }; \
$(call reject_files,$(1),$(1)/src)
endef

# Run one test on a folder's files.f, leaving the log in log and pass, fail or broken in verdict: folder, test, seed
define reject_run
log=$(1)/$(2).log; \
timeout $(REJECT_TIMEOUT) $(SIM_RUN) -f $(1)/files.f --top qrd_tb --seed 1 +test=$(2) +seed=$(3) +period_ns=0.94 \
  > $$log 2>&1; \
status=$$?; \
if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log; then verdict=pass; \
elif [ $$status != 124 ] && grep -q '^BENCH FAIL' $$log && grep -q 'ERROR' $$log; then verdict=fail; \
else verdict=broken; fi
endef

# The runs must pass on the sources themselves, or no verdict on a copy would mean anything.
reject-control: design.json
	@rm -rf $(REJECT_DIR)/control
	@mkdir -p $(REJECT_DIR)/control
	@$(call reject_files,$(REJECT_DIR)/control)
	@for run in $(REJECT_RUNS); do \
	  test=$${run%,*}; seed=$${run#*,}; \
	  $(call reject_run,$(REJECT_DIR)/control,$$test,$$seed); \
	  if [ $$verdict != pass ]; then tail -n 5 $$log; echo "reject: $$test fails on rtl/, model/ and tb/"; exit 1; fi; \
	  echo "reject: $$test passes on rtl/, model/ and tb/"; \
	done

# A copy that takes the dropped beat into force must fail the config run on a packet's data.
check-reject-kept-bug: reject-control $(REJECT_KEPT_BUG)
	@$(call reject_copy,$(REJECT_DIR)/kept_bug,$(REJECT_KEPT_BUG),$@)
	@echo "$@: config on the broken copy"
	@$(call reject_run,$(REJECT_DIR)/kept_bug,config,3); \
	if [ $$verdict = pass ]; then echo "$@: config passed on the broken copy"; exit 1; fi; \
	grep -q 'ERROR packet [0-9]* beat [0-9]*: got .* under sqrt_alpha' $$log \
	  || { tail -n 5 $$log; echo "$@: config did not fail on a packet's data"; exit 1; }; \
	grep -m 1 'ERROR' $$log | sed 's/^/$@: caught: /'

# A copy that forgets to count the dropped beat must fail the config run on the dropped count.
check-reject-uncounted-bug: reject-control $(REJECT_UNCOUNTED_BUG)
	@$(call reject_copy,$(REJECT_DIR)/uncounted_bug,$(REJECT_UNCOUNTED_BUG),$@)
	@echo "$@: config on the broken copy"
	@$(call reject_run,$(REJECT_DIR)/uncounted_bug,config,3); \
	if [ $$verdict = pass ]; then echo "$@: config passed on the broken copy"; exit 1; fi; \
	grep -q 'ERROR.*trailers report [0-9]* dropped packets, [0-9]* were dropped' $$log \
	  || { tail -n 5 $$log; echo "$@: config did not fail on the dropped count"; exit 1; }; \
	grep -m 1 'ERROR' $$log | sed 's/^/$@: caught: /'

# Every mutant must fail a run unless the survivor list names it with its reason. A mutant that cannot run, or one
# expected to be caught that survives, fails the target.
check-reject-mutants: reject-control $(REJECT_MUTANTS) $(REJECT_SURVIVORS)
	@test -n "$(REJECT_MUTANTS)" || { echo "$@: no mutants in tests/cases/reject_mutants"; exit 1; }
	@test -f $(REJECT_SURVIVORS) || { echo "$@: $(REJECT_SURVIVORS) is missing"; exit 1; }
	@rm -rf $(REJECT_DIR)/mutants
	@mkdir -p $(REJECT_DIR)/mutants
	@caught=0; survived=0; unexpected=0; \
	for patch in $(REJECT_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(REJECT_DIR)/mutants/$$name; \
	  reason=$$(awk -v name=$$name '$$1 == name { $$1 = ""; sub(/^ +/, ""); print }' $(REJECT_SURVIVORS)); \
	  $(call reject_copy,$$folder,$$patch,$@); \
	  result=""; \
	  for run in $(REJECT_RUNS); do \
	    test=$${run%,*}; seed=$${run#*,}; \
	    $(call reject_run,$$folder,$$test,$$seed); \
	    if [ $$verdict = broken ]; then tail -n 5 $$log; echo "$@: $$name cannot run $$test"; exit 1; fi; \
	    if [ $$verdict = fail ]; then \
	      result="$$test: $$(grep -m 1 'ERROR' $$log | sed 's/^\[cycle [0-9]*\] ERROR //')"; \
	      break; \
	    fi; \
	  done; \
	  if [ -n "$$result" ]; then \
	    caught=$$((caught + 1)); \
	    echo "$@: $$name caught by $$result"; \
	    if [ -n "$$reason" ]; then echo "$@: $$name is listed as a survivor but was caught"; fi; \
	  else \
	    survived=$$((survived + 1)); \
	    if [ -n "$$reason" ]; then \
	      echo "$@: $$name SURVIVED, listed: $$reason"; \
	    else \
	      unexpected=$$((unexpected + 1)); \
	      echo "$@: $$name SURVIVED and is not listed in $(REJECT_SURVIVORS)"; \
	    fi; \
	  fi; \
	done; \
	echo "$@: $$caught caught, $$survived survived, $$unexpected of them unexpected"; \
	test $$unexpected = 0
