# Metal-only ECO: routing stage, held wiring, masks and picture

METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_BASE ?= build/qrd
METAL_ECO_TRIAL ?= build/metal_eco_trial

# masks that the change must leave as the base has them
METAL_ECO_HELD_MASKS ?= V5 M6 V6 M7 V7 M8 V8 M9

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7_LYP = $(ASAP7)/KLayout/asap7.lyp
ASAP7_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef

.PHONY: mask-diff check-mask-diff check-metal-eco-held metal-eco-route-trial metal-eco-picture

# Route the changed nets of a folder: $(call metal_eco_route,FOLDER)
define metal_eco_route
	@mkdir -p $(1)/logs $(1)/reports
	@echo "eco: routing of the changed nets started"
	@FLOW_DIR=$(1) $(PNR_RUN) -log $(1)/logs/7_route.log flow/metal_eco_route.tcl > /dev/null 2>&1 \
	  || { grep -h '^route:\|^held_wiring:\|^Error' $(1)/logs/7_route.log | tail -n 30; exit 1; }
	@grep -h '^route:\|^held_wiring:' $(1)/logs/7_route.log
endef

$(METAL_ECO_DIR)/7_route.def: $(METAL_ECO_DIR)/7_route.odb

# Compare each held net of the routed DEF with the rewired one. A copy with one held wire moved by a pitch must fail.
HELD_CHECK = python3 checks/held_wiring.py --before $(METAL_ECO_DIR)/7_rewire.def \
  --changed $(METAL_ECO_DIR)/reports/changed_nets.txt --lef $(ASAP7_TECH_LEF)

check-metal-eco-held: $(METAL_ECO_DIR)/7_route.def checks/held_wiring.py tests/cases/metal_eco_move_wire.py
	@mkdir -p $(METAL_ECO_DIR)/check_held
	$(HELD_CHECK) --after $<
	@python3 tests/cases/metal_eco_move_wire.py $< $(METAL_ECO_DIR)/check_held/moved.def \
	  --changed $(METAL_ECO_DIR)/reports/changed_nets.txt
	@if $(HELD_CHECK) --after $(METAL_ECO_DIR)/check_held/moved.def > $(METAL_ECO_DIR)/check_held/moved.log 2>&1; then \
	  echo "held_wiring: the copy with a held wire moved passed"; exit 1; \
	fi; \
	grep -q '^held_wiring: FAIL held net .* changed' $(METAL_ECO_DIR)/check_held/moved.log \
	  || { tail -n 10 $(METAL_ECO_DIR)/check_held/moved.log; echo "held_wiring: the moved wire was not caught"; exit 1; }; \
	grep -h '^held_wiring: FAIL held net' $(METAL_ECO_DIR)/check_held/moved.log | sed 's/^held_wiring: FAIL /held_wiring: moved wire caught, /'
	@rm -f $(METAL_ECO_DIR)/check_held/moved.def

# Compare the masks of the change with the base's, layer by layer, and stop if a held one changed.
mask-diff:
	@mkdir -p $(METAL_ECO_DIR)/reports
	$(KLAYOUT_PYTHON) checks/mask_diff.py $(METAL_ECO_BASE)/final.gds $(METAL_ECO_DIR)/final.gds --lyp $(ASAP7_LYP) \
	  --held "$(METAL_ECO_HELD_MASKS)" --out $(METAL_ECO_DIR)/reports/masks.txt

# The comparison must pass a small cell against itself and fail on its copy with a box on M8.
MASK_CASES = $(METAL_ECO_DIR)/check_masks

check-mask-diff: checks/mask_diff.py tests/cases/mask_diff_small.py
	@mkdir -p $(MASK_CASES)
	@$(KLAYOUT_PYTHON) tests/cases/mask_diff_small.py $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(MASK_CASES)
	@$(KLAYOUT_PYTHON) checks/mask_diff.py $(MASK_CASES)/small.gds $(MASK_CASES)/small.gds --lyp $(ASAP7_LYP) \
	  --held "$(METAL_ECO_HELD_MASKS)" > $(MASK_CASES)/same.log 2>&1 || { tail -n 10 $(MASK_CASES)/same.log; exit 1; }
	@grep -h '^masks: PASS' $(MASK_CASES)/same.log | sed 's/^masks: /masks: small cell against itself, /'
	@if $(KLAYOUT_PYTHON) checks/mask_diff.py $(MASK_CASES)/small.gds $(MASK_CASES)/small_m8.gds --lyp $(ASAP7_LYP) \
	    --held "$(METAL_ECO_HELD_MASKS)" > $(MASK_CASES)/m8.log 2>&1; then \
	  echo "masks: the copy with a box on M8 passed"; exit 1; \
	fi; \
	grep -q '^masks: FAIL held layer M8 changed' $(MASK_CASES)/m8.log \
	  || { tail -n 10 $(MASK_CASES)/m8.log; echo "masks: the box on M8 was not caught"; exit 1; }; \
	grep -h '^masks: FAIL' $(MASK_CASES)/m8.log | sed 's/^masks: FAIL /masks: box on M8 caught, /'

# Trial on the base: destroy the wires of 20 nets at the west edge, route them back, merge the GDS and compare the
# masks. The trial has no timing stage, so its routed DEF stands for the final one.
metal-eco-route-trial:
	@mkdir -p $(METAL_ECO_TRIAL)/logs
	@FLOW_DIR=$(METAL_ECO_TRIAL) STRIP_BASE=$(METAL_ECO_BASE)/final.odb $(PNR_RUN) -log $(METAL_ECO_TRIAL)/logs/7_strip.log \
	  tests/cases/metal_eco_strip_nets.tcl > /dev/null 2>&1 || { tail -n 20 $(METAL_ECO_TRIAL)/logs/7_strip.log; exit 1; }
	@grep -h '^strip:' $(METAL_ECO_TRIAL)/logs/7_strip.log
	$(call metal_eco_route,$(METAL_ECO_TRIAL))
	python3 checks/held_wiring.py --before $(METAL_ECO_BASE)/final.def --after $(METAL_ECO_TRIAL)/7_route.def \
	  --changed $(METAL_ECO_TRIAL)/reports/changed_nets.txt --lef $(ASAP7_TECH_LEF)
	@cp $(METAL_ECO_TRIAL)/7_route.def $(METAL_ECO_TRIAL)/final.def
	@rm -f $(METAL_ECO_TRIAL)/final.gds
	@$(MAKE) --no-print-directory FLOW_DIR=$(METAL_ECO_TRIAL) -o $(METAL_ECO_TRIAL)/final.def gds
	@$(MAKE) --no-print-directory METAL_ECO_DIR=$(METAL_ECO_TRIAL) -o $(METAL_ECO_TRIAL)/7_rewire.odb \
	  -o $(METAL_ECO_TRIAL)/7_route.odb mask-diff check-metal-eco-held

# picture of the change, drawn by KLayout from its GDS
METAL_ECO_PICTURE ?= runs/metal_eco_routed.png
METAL_ECO_USED ?= $(METAL_ECO_PATCH)

metal-eco-picture: $(METAL_ECO_DIR)/final.gds $(METAL_ECO_DIR)/final.def flow/picture_metal_eco.py
	@mkdir -p $(dir $(METAL_ECO_PICTURE)) $(METAL_ECO_DIR)/logs
	klayout -zz -r flow/picture_metal_eco.py -rd gds=$(METAL_ECO_DIR)/final.gds -rd def_file=$(METAL_ECO_DIR)/final.def \
	  -rd changed=$(METAL_ECO_DIR)/reports/changed_nets.txt -rd used=$(METAL_ECO_USED) -rd top=$(DESIGN_TOP) \
	  -rd out=$(METAL_ECO_PICTURE) -rd zoom=$(basename $(METAL_ECO_PICTURE))_zoom.png \
	  > $(METAL_ECO_DIR)/logs/picture_metal_eco.log 2>&1 || { tail -n 20 $(METAL_ECO_DIR)/logs/picture_metal_eco.log; exit 1; }
	@grep -h '^picture:' $(METAL_ECO_DIR)/logs/picture_metal_eco.log
