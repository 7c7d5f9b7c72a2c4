# Metal-only ECO on the spare cells of a routed database

METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_BASE ?= build/qrd
METAL_ECO_PATCH ?= $(METAL_ECO_DIR)/patch.json

METAL_ECO_ENV = FLOW_DIR=$(METAL_ECO_DIR) ECO_BASE=$(METAL_ECO_BASE) ECO_PATCH=$(METAL_ECO_PATCH) SDC=$(FUNC_SDC)

# the release's final and GDS stages on the ECO's folder, from its checked database on
METAL_ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(METAL_ECO_DIR) \
  -o $(METAL_ECO_DIR)/7_eco.odb -o $(METAL_ECO_DIR)/spares.txt -o $(METAL_ECO_DIR)/scan_chains.txt

.PHONY: metal-eco-start metal-eco-rewire metal-eco-route metal-eco-timing metal-eco-layout metal-eco-checks \
  check-metal-eco-spares metal-eco-force

metal-eco-start: $(METAL_ECO_DIR)/start.def

metal-eco-rewire: $(METAL_ECO_DIR)/7_rewire.odb

metal-eco-route: $(METAL_ECO_DIR)/7_route.odb

metal-eco-timing: $(METAL_ECO_DIR)/7_eco.odb

# The base is read, never made: its files are no prerequisites, because any newer flow script would otherwise have
# make rebuild the release in its own folder.
define metal_eco_base
@for file in $(addprefix $(METAL_ECO_BASE)/,$(1)); do \
  test -f $$file || { echo "eco: $$file of the base is missing"; exit 1; }; \
done
endef

ifneq ($(FLOW_DIR),$(METAL_ECO_DIR))

# Run one stage of the ECO, keep its log and print its time: name, script
define metal_eco_stage
	@mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	@echo "eco: $(1) started"
	@start=$$(date +%s); \
	$(METAL_ECO_ENV) $(PNR_RUN) -log $(METAL_ECO_DIR)/logs/$(1).log $(2) > /dev/null 2>&1 \
	  || { tail -n 40 $(METAL_ECO_DIR)/logs/$(1).log; exit 1; }; \
	grep -h '^timing:\|^route:\|^eco:\|^spares:' $(METAL_ECO_DIR)/logs/$(1).log || true; \
	echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# the release's final layout, the start of the sign-off's frozen-layout comparison
$(METAL_ECO_DIR)/start.def:
	$(call metal_eco_base,final.def)
	@mkdir -p $(@D)
	cp $(METAL_ECO_BASE)/final.def $@

metal-eco-force:

# The chains are the release's, because the ECO changes no scan link.
$(METAL_ECO_DIR)/scan_chains.txt:
	$(call metal_eco_base,scan_chains.txt)
	@mkdir -p $(@D)
	cp $(METAL_ECO_BASE)/scan_chains.txt $@

# Keep the patch's path in a file that changes only with the setting, so that another patch file rewires again.
$(METAL_ECO_DIR)/patch_source.txt: metal-eco-force
	@mkdir -p $(@D)
	@echo $(METAL_ECO_PATCH) | cmp -s - $@ || echo $(METAL_ECO_PATCH) > $@

# Connect the used spares and move the patched inputs on the release's database, then compare the spare lists.
$(METAL_ECO_DIR)/7_rewire.odb $(METAL_ECO_DIR)/7_rewire.def $(METAL_ECO_DIR)/spares.txt \
    $(METAL_ECO_DIR)/reports/changed_nets.txt &: $(METAL_ECO_PATCH) $(METAL_ECO_DIR)/patch_source.txt \
    flow/metal_eco_rewire.tcl flow/spares.tcl checks/used_spares.py
	$(call metal_eco_base,final.odb spares.txt)
	$(call metal_eco_stage,7_rewire,flow/metal_eco_rewire.tcl)
	@python3 checks/used_spares.py --base $(METAL_ECO_BASE)/spares.txt --patch $(METAL_ECO_PATCH) \
	  --eco $(METAL_ECO_DIR)/spares.txt

# Route the changed nets and splice their wires into the rewired database.
$(METAL_ECO_DIR)/7_route.odb: $(METAL_ECO_DIR)/7_rewire.odb $(METAL_ECO_DIR)/reports/changed_nets.txt \
    flow/metal_eco_route.tcl
	$(call metal_eco_stage,7_route,flow/metal_eco_route.tcl)

# Extract the routed database, time each mode in a session of its own, and pass the database on unchanged only when
# both modes meet. Nothing is repaired. The final stages then run again, so clear what they built.
$(METAL_ECO_DIR)/7_eco.odb: $(METAL_ECO_DIR)/7_route.odb $(METAL_ECO_PATCH) flow/metal_eco_extract.tcl \
    flow/metal_eco_timing.tcl flow/corners.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@rm -rf $@ $(METAL_ECO_DIR)/final.* $(METAL_ECO_DIR)/views
	$(call metal_eco_stage,7_eco_extract,flow/metal_eco_extract.tcl)
	@failed=""; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  log=$(METAL_ECO_DIR)/logs/7_eco_$$mode.log; \
	  echo "eco: 7_eco_$$mode started"; \
	  start=$$(date +%s); \
	  MODE_SDC=$$sdc $(METAL_ECO_ENV) $(PNR_RUN) -log $$log flow/metal_eco_timing.tcl > /dev/null 2>&1 \
	    || failed="$$failed $$mode"; \
	  grep -h '^timing:\|^Error' $$log || tail -n 20 $$log; \
	  echo "eco: 7_eco_$$mode done in $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$failed" \
	  || { echo "eco: 7_eco.odb is not written, because the routed ECO misses timing (modes:$$failed)"; exit 1; }
	@cp $< $@
	@echo "eco: both modes meet, 7_route.odb copied unchanged to 7_eco.odb"

endif

# the release's final database, DEF, netlist and GDS from the checked database
metal-eco-layout: $(METAL_ECO_DIR)/7_eco.odb $(METAL_ECO_DIR)/start.def $(METAL_ECO_DIR)/scan_chains.txt
	@$(METAL_ECO_MAKE) gds

# The used-spare check must pass a small ECO list and fail the same list with a used spare moved by a site.
METAL_ECO_CHECK = $(METAL_ECO_DIR)/check_spares
METAL_ECO_CASE_BASE := tests/cases/metal_eco_spares_base.txt
METAL_ECO_CASE_PATCH := tests/cases/metal_eco_spares_patch.json
METAL_ECO_CASE_GOOD := tests/cases/metal_eco_spares_good.txt
METAL_ECO_CASE_MOVED := tests/cases/metal_eco_spares_moved.txt
METAL_ECO_MOVED_SPARE := spare_10_inv1

check-metal-eco-spares: checks/used_spares.py $(METAL_ECO_CASE_BASE) $(METAL_ECO_CASE_PATCH) $(METAL_ECO_CASE_GOOD) \
    $(METAL_ECO_CASE_MOVED)
	@mkdir -p $(METAL_ECO_CHECK)
	python3 checks/used_spares.py --base $(METAL_ECO_CASE_BASE) --patch $(METAL_ECO_CASE_PATCH) \
	  --eco $(METAL_ECO_CASE_GOOD)
	@if python3 checks/used_spares.py --base $(METAL_ECO_CASE_BASE) --patch $(METAL_ECO_CASE_PATCH) \
	    --eco $(METAL_ECO_CASE_MOVED) > $(METAL_ECO_CHECK)/moved.log 2>&1; then \
	  echo "used_spares: the list with $(METAL_ECO_MOVED_SPARE) moved passed"; exit 1; \
	fi; \
	grep -q '^used_spares: FAIL $(METAL_ECO_MOVED_SPARE) is ' $(METAL_ECO_CHECK)/moved.log \
	  || { tail -n 5 $(METAL_ECO_CHECK)/moved.log; echo "used_spares: the moved spare was not caught"; exit 1; }; \
	grep -h '^used_spares: FAIL $(METAL_ECO_MOVED_SPARE) is ' $(METAL_ECO_CHECK)/moved.log \
	  | sed 's/^used_spares: FAIL /used_spares: moved spare caught, /'

# the ECO's spare list against the release's and the patch, and the release's spare check on the ECO's layout
metal-eco-checks: check-metal-eco-spares metal-eco-layout
	python3 checks/used_spares.py --base $(METAL_ECO_BASE)/spares.txt --patch $(METAL_ECO_PATCH) \
	  --eco $(METAL_ECO_DIR)/spares.txt
	@$(METAL_ECO_MAKE) check-spares
