# Metal-only ECO: the patch on spare cells

METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_BASE ?= build/qrd

# patch settings (JSON): the patch logic in spare kinds, its taps, re-driven nets and near islands
METAL_ECO_CONFIG ?=

# Read a field of a patch settings file: file, Python expression on the settings
metal_eco_field = $(if $(1),$(shell python3 -c 'import json; config = json.load(open("$(1)")); print($(2))'))

METAL_ECO_MODULE = $(call metal_eco_field,$(METAL_ECO_CONFIG),config["module"])

.PHONY: metal-eco-patch metal-eco-need-config check-metal-eco-kinds

metal-eco-need-config:
	$(call eco_needs,METAL_ECO_CONFIG,patch settings file of the metal-only ECO)

# Find the re-driven nets by function, map the patch onto free spares, and prove the patched netlist equal to the
# reference netlist of the patched RTL.
metal-eco-patch: metal-eco-need-config $(METAL_ECO_PATCH)

# The base's files are order-only, so that a newer flow script never has make rebuild the release under the ECO.
$(METAL_ECO_PATCH): $(ECO_NETLIST) $(METAL_ECO_CONFIG) $(METAL_ECO_MODULE) scripts/metal_eco_patch.py \
    scripts/eco_patch.py | $(METAL_ECO_BASE)/final.v $(METAL_ECO_BASE)/final.def $(METAL_ECO_BASE)/spares.txt
	$(call eco_needs,METAL_ECO_CONFIG,patch settings file of the metal-only ECO)
	@mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	@echo "metal_eco: patch search started"
	@python3 scripts/metal_eco_patch.py --config $(METAL_ECO_CONFIG) --reference $(ECO_NETLIST) \
	  --database $(METAL_ECO_BASE)/final.v --def $(METAL_ECO_BASE)/final.def --spares $(METAL_ECO_BASE)/spares.txt \
	  --liberty $(EQUIV_LIBS) --out $@ --report $(METAL_ECO_DIR)/reports/patch.txt \
	  > $(METAL_ECO_DIR)/logs/patch.log 2>&1 || { tail -n 30 $(METAL_ECO_DIR)/logs/patch.log; rm -f $@; exit 1; }
	@grep -h '^metal_eco:' $(METAL_ECO_DIR)/logs/patch.log | tail -n 12

# A small patch must fit its near islands by kind, and a patch with a kind that no island holds must fail.
METAL_ECO_KINDS_CASE := tests/cases/spare_islands.txt
METAL_ECO_CASE_CONFIG := tests/cases/metal_eco_patch_module.json
METAL_ECO_CASE_MODULE := $(call metal_eco_field,$(METAL_ECO_CASE_CONFIG),config["module"])
METAL_ECO_CASE_NEAR := $(call metal_eco_field,$(METAL_ECO_CASE_CONFIG),*config["near_islands"])
METAL_ECO_BAD_KIND := tests/cases/config_reject_and2.v

check-metal-eco-kinds: scripts/metal_eco_patch.py $(METAL_ECO_CASE_CONFIG) $(METAL_ECO_CASE_MODULE) $(METAL_ECO_KINDS_CASE) \
    $(METAL_ECO_BAD_KIND)
	@mkdir -p $(METAL_ECO_DIR)/check_kinds
	@python3 scripts/metal_eco_patch.py --check-kinds --module $(METAL_ECO_CASE_MODULE) --near $(METAL_ECO_CASE_NEAR) \
	  --spares $(METAL_ECO_KINDS_CASE) --liberty $(EQUIV_LIBS)
	@if python3 scripts/metal_eco_patch.py --check-kinds --module $(METAL_ECO_BAD_KIND) --near $(METAL_ECO_CASE_NEAR) \
	    --spares $(METAL_ECO_KINDS_CASE) --liberty $(EQUIV_LIBS) > $(METAL_ECO_DIR)/check_kinds/bad.log 2>&1; then \
	  echo "metal_eco: a patch with a kind that no island holds passed"; exit 1; \
	fi; \
	grep -q 'no island has' $(METAL_ECO_DIR)/check_kinds/bad.log \
	  || { tail -n 5 $(METAL_ECO_DIR)/check_kinds/bad.log; echo "metal_eco: the missing kind was not caught"; exit 1; }; \
	grep -h 'no island has' $(METAL_ECO_DIR)/check_kinds/bad.log | sed 's/^metal_eco: FAIL /metal_eco: missing kind caught, /'
