# four-state reset run on a final netlist

.PHONY: xcheck-netlist

XCHECK_NETLIST ?= $(FLOW_DIR)/final.v
XCHECK_DESIGN ?= design.json
XCHECK_DIR ?= $(FLOW_DIR)/netlist_x
XCHECK_MISSES ?= tests/cases/netlist_x_misses.txt
XCHECK_TEST = +test=reset +seed=7
XCHECK_MACROS = --macro sim/fakeregfile_64x64.v --macro sim/fakeregfile_128x64.v
XCHECK_SECONDS = 1800

# The bench runs on after its first error, so that every output is watched to the end of the test.
XCHECK_ERRORS = +max_errors=1000000

# The copy with one control register that never resets must fail.
XCHECK_BAD_REGISTER = u_out.read_count[0]

# Copy the netlist and run the bench on it: WORK, extra options for the copy
define netlist_x_run
	python3 checks/netlist_x.py prepare --netlist $(XCHECK_NETLIST) --design $(XCHECK_DESIGN) --work $(1) \
	  $(XCHECK_MACROS) $(2)
	@echo "netlist-x: simulation started"; \
	start=$$(date +%s); \
	timeout $(XCHECK_SECONDS) $(SIM_GATES_RUN) -f $(1)/files.f --top netlist_x_tb --seed 1 $(XCHECK_TEST) $(XCHECK_ERRORS) \
	  > $(1)/sim.log 2>&1; \
	status=$$?; \
	echo "netlist-x: simulation ended with status $$status in $$(( $$(date +%s) - start )) s"; \
	grep -q '^netlist-x-window:' $(1)/sim.log || grep -v '^\[cycle' $(1)/sim.log | tail -n 15
endef

xcheck-netlist: checks/netlist_x.py
	@test -f $(XCHECK_NETLIST) || { echo "netlist-x: FAIL $(XCHECK_NETLIST) is missing"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(call netlist_x_run,$(XCHECK_DIR)/run)
	@python3 checks/netlist_x.py judge --log $(XCHECK_DIR)/run/sim.log --misses $(XCHECK_MISSES)
	$(call netlist_x_run,$(XCHECK_DIR)/broken,--tie-reset '$(XCHECK_BAD_REGISTER)')
	@if python3 checks/netlist_x.py judge --log $(XCHECK_DIR)/broken/sim.log --misses $(XCHECK_MISSES) \
	    > $(XCHECK_DIR)/broken/judge.log 2>&1; then \
	  cat $(XCHECK_DIR)/broken/judge.log; echo "netlist-x: the copy without the reset of $(XCHECK_BAD_REGISTER) passed"; exit 1; \
	fi; \
	grep '^netlist-x: MISS' $(XCHECK_DIR)/broken/judge.log | grep -v ', a known miss: ' > $(XCHECK_DIR)/broken/caught.log \
	  || { cat $(XCHECK_DIR)/broken/judge.log; exit 1; }; \
	sed 's/^netlist-x: MISS /netlist-x: copy without the reset of $(XCHECK_BAD_REGISTER) caught, /' $(XCHECK_DIR)/broken/caught.log
