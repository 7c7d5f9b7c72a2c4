# qrd hand-off views and their check

.PHONY: handoff check-views

include sim/netlist_x.mk

# Each grade's views carry its name, and hold the cell qrd with the same abstract.
VIEWS = $(FLOW_DIR)/views
VIEW_NAME = $(GRADE)
V = $(VIEWS)/$(VIEW_NAME)
VIEW_FILES = $(V).gds $(V).lef $(V).v $(V)_SS.lib $(V)_FF.lib $(V)_SS.spef $(V)_FF.spef $(V)_func.sdc $(V)_shift.sdc
VIEW_INPUTS = $(FLOW_DIR)/final.odb $(V)_func.sdc flow/handoff.tcl $(FLOW_COMMON)

handoff: $(VIEW_FILES)
	@echo "handoff: views in $(VIEWS)"

$(V).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(V).v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints for the top, with a note in place of the port driver
define TOP_DRIVER_NOTE
# The port driver is left out. set_driving_cell takes the cell from the first library that has it, which in a
# session with both corners is the slow one, so the fast corner would get a slow driver. The top drives these
# inputs from its own cells. To time the block alone, add the driver in a session of each corner with only that
# corner's libraries loaded:
#   set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The budgets count from the mean clock arrival at the block's registers, which the Liberty view hides behind its
# core_clk pin. Clock that pin earlier than the registers at the other end of each port path by the block's mean
# insertion delay at the corner, and the budgets apply as they stand.
endef
export TOP_DRIVER_NOTE

$(V)_%.sdc: $(FLOW_DIR)/%.sdc
	@mkdir -p $(@D)
	@awk '/^set_driving_cell/ { if (!noted++) print ENVIRON["TOP_DRIVER_NOTE"]; next } { print } \
	  END { if (!noted) print ENVIRON["TOP_DRIVER_NOTE"] }' $< > $@
	@if grep -q '^[^#]*set_driving_cell' $@; then echo "handoff: $@ still sets a driver"; rm $@; exit 1; fi
	@echo "handoff: $@ without the port driver"

# Liberty and parasitics of each corner in a session of its own, the abstract with the slow corner
define view_session
	@mkdir -p $(FLOW_DIR)/logs
	@echo "handoff: $(1) views started"
	@start=$$(date +%s); \
	CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) VIEW_SDC=$(V)_func.sdc $(PNR_ENV) $(PNR_RUN) -log $(FLOW_DIR)/logs/handoff_$(1).log \
	  flow/handoff.tcl > /dev/null 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/handoff_$(1).log; exit 1; }; \
	grep -h '^handoff:' $(FLOW_DIR)/logs/handoff_$(1).log; \
	echo "handoff: $(1) views done in $$(( $$(date +%s) - start )) s"
endef

$(V)_SS.lib $(V)_SS.spef $(V).lef &: $(VIEW_INPUTS)
	$(call view_session,SS)

$(V)_FF.lib $(V)_FF.spef &: $(VIEW_INPUTS)
	$(call view_session,FF)

# The abstract must match the final layout, and each corner's model the block's port timing in both modes. An
# abstract of another outline must fail, so must one that still obstructs M9 over the supply pins, the slow model
# standing in for the fast one, and in shift mode a model without the hold arc of one scan input.
#
# One model a corner serves both modes. Shift mode holds only scan_en, and the scan flops check their data pin
# whatever their enable, so a model written under the shift constraints lacks just the two scan_en arcs, which
# the top's own case analysis removes as well.
VIEW_CHECK = $(FLOW_DIR)/views_check
VIEW_MODES = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
VIEW_TIMING = $(PNR_ENV) VIEW_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) CHECK_DIR=$(VIEW_CHECK)
REMOVED_ARC_PIN = scan_in[0]
REMOVED_CHECK = hold
VIEW_LAYOUT = --def $(FLOW_DIR)/final.def --tech $(ASAP7)/lef/asap7_tech_1x_201209.lef
OTHER_SIZE = s/^  SIZE .*/  SIZE 180.36 BY 120.24 ;/

check-views: $(VIEW_FILES) $(FLOW_DIR)/final.def checks/views.py checks/views_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/block_*.txt
	python3 checks/views.py --lef $(V).lef $(VIEW_LAYOUT)
	@sed '$(OTHER_SIZE)' $(V).lef > $(VIEW_CHECK)/other_outline.lef
	@if python3 checks/views.py --lef $(VIEW_CHECK)/other_outline.lef $(VIEW_LAYOUT) \
	    > $(VIEW_CHECK)/other_outline.log 2>&1; then \
	  echo "views: an abstract of another outline passed"; exit 1; \
	fi; \
	grep -q '^views: FAIL the abstract.s outline' $(VIEW_CHECK)/other_outline.log || { tail -n 5 $(VIEW_CHECK)/other_outline.log; exit 1; }; \
	grep -h '^views: FAIL the abstract.s outline' $(VIEW_CHECK)/other_outline.log | sed 's/^views: FAIL /views: other outline caught, /'
	@awk '{ print } /^  OBS/ { inside = 1 } inside && /^ *RECT/ && !added { print "    LAYER M9 ;"; print; added = 1 }' \
	  $(V).lef > $(VIEW_CHECK)/m9_blocked.lef
	@if python3 checks/views.py --lef $(VIEW_CHECK)/m9_blocked.lef $(VIEW_LAYOUT) \
	    > $(VIEW_CHECK)/m9_blocked.log 2>&1; then \
	  echo "views: an abstract that obstructs M9 passed"; exit 1; \
	fi; \
	grep -q '^views: FAIL the abstract obstructs M9' $(VIEW_CHECK)/m9_blocked.log || { tail -n 5 $(VIEW_CHECK)/m9_blocked.log; exit 1; }; \
	grep -h '^views: FAIL the abstract obstructs M9' $(VIEW_CHECK)/m9_blocked.log | sed 's/^views: FAIL /views: M9 obstruction caught, /'
	@for pair in $(VIEW_MODES); do \
	  mode=$${pair%%:*}; \
	  for corner in SS FF; do \
	    for side in block model; do \
	      log=$(VIEW_CHECK)/timing_$${side}_$${mode}_$$corner.log; \
	      start=$$(date +%s); \
	      CORNER=$$corner SIDE=$$side MODE=$$mode MODE_SDC=$${pair#*:} MODEL_LIB=$(V)_$$corner.lib $(VIEW_TIMING) \
	        $(PNR_RUN) -log $$log checks/views_timing.tcl > /dev/null 2>&1 || { grep -h '^views:\|^Error' $$log; exit 1; }; \
	      grep -h '^views:' $$log; \
	      echo "views: $$side side of $$mode mode at $$corner done in $$(( $$(date +%s) - start )) s"; \
	    done; \
	  done; \
	done
	@log=$(VIEW_CHECK)/timing_slow_as_fast.log; \
	if CORNER=FF SIDE=model MODE=func MODE_SDC=$(FUNC_SDC) MODEL_LIB=$(V)_SS.lib $(VIEW_TIMING) $(PNR_RUN) -log $$log \
	    checks/views_timing.tcl > /dev/null 2>&1; then \
	  echo "views: the slow model passed as the fast one"; exit 1; \
	fi; \
	grep -q '^views: FAIL .* differs by' $$log || { tail -n 20 $$log; exit 1; }; \
	echo "views: slow model as the fast one caught, $$(grep -c '^views: FAIL .* differs by' $$log) checks off, the output hold ones:"; \
	grep -h '^views: FAIL .* output hold differs by' $$log | sed 's/^views: FAIL /views:   /'
	@awk -v pin='pin("$(REMOVED_ARC_PIN)")' -v arc='$(REMOVED_CHECK)_rising' ' \
	  index($$0, pin) { inside = 1 } \
	  inside && /^ *timing\(\) *\{/ { group = $$0 "\n"; depth = 1; next } \
	  depth { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (depth == 0) { if (group ~ "timing_type : " arc ";") { removed++; inside = 0 } else printf "%s", group }; next } \
	  inside && /^ *\} *$$/ { inside = 0 } \
	  { print } \
	  END { exit removed != 1 }' $(V)_SS.lib > $(VIEW_CHECK)/arc_removed.lib \
	  || { echo "views: $(V)_SS.lib has no single $(REMOVED_CHECK) arc on $(REMOVED_ARC_PIN)"; exit 1; }
	@log=$(VIEW_CHECK)/timing_arc_removed.log; \
	if CORNER=SS SIDE=model MODE=shift MODE_SDC=$(SHIFT_SDC) MODEL_LIB=$(VIEW_CHECK)/arc_removed.lib $(VIEW_TIMING) \
	    $(PNR_RUN) -log $$log checks/views_timing.tcl > /dev/null 2>&1; then \
	  echo "views: a model without the $(REMOVED_CHECK) arc of $(REMOVED_ARC_PIN) passed in shift mode"; exit 1; \
	fi; \
	grep -qF 'views: FAIL port $(REMOVED_ARC_PIN) $(REMOVED_CHECK) is timed in the block only' $$log || { tail -n 20 $$log; exit 1; }; \
	echo "views: model without the $(REMOVED_CHECK) arc of $(REMOVED_ARC_PIN) caught in shift mode:"; \
	grep -h '^views: FAIL' $$log | sed 's/^views: FAIL /views:   /'

# Abstract against the level's pin table
#
# qrd and qrd_1g2 drop into the top in place of release 1.2's abstract, so their outline, pins, pin order, kinds and
# shapes must match the table taken from it. A level in another outline is compared with its own table, written by
# checks/abstract_pins.py --write from its first abstract, and its signal pins must keep the edges, layers and order
# along each edge that release 1.2's table gives. A copy with one pin shifted by one track must fail, and so must a
# copy with the first two pins in swapped order. Where the edges are compared, a copy with two pins of one edge in
# each other's places must fail too, and so must a copy with an east pin moved to the west edge.
.PHONY: check-abstract

ABSTRACT_PINS = $(call level_setting,abstract_table)
ABSTRACT_EDGES = $(call level_setting,abstract_edges)
ABSTRACT_COMPARE = python3 checks/abstract_pins.py --compare $(ABSTRACT_PINS)$(if $(ABSTRACT_EDGES), --edges $(ABSTRACT_EDGES)) --lef
# The pin sits on M4 at the east edge, so the shift runs in y along the edge by one M4 track.
MOVED_PIN = m_axis_tdata[0]
MOVED_SHIFT = 0.144
# two pins of the east edge, and an east pin for the west edge
EXCHANGED_PINS = m_axis_tdata[0] m_axis_tdata[1]
WEST_PIN = m_axis_tdata[2]

check-abstract: $(V).lef $(wildcard $(ABSTRACT_PINS) $(ABSTRACT_EDGES)) checks/abstract_pins.py
	@test -f $(ABSTRACT_PINS) || { echo "abstract: $(GRADE) has no pin table $(ABSTRACT_PINS); write it from its" \
	  "first abstract with checks/abstract_pins.py --write $(ABSTRACT_PINS) --lef $(V).lef"; exit 1; }
	@mkdir -p $(VIEW_CHECK)
	$(ABSTRACT_COMPARE) $(V).lef
	@awk -v pin='$(MOVED_PIN)' -v shift=$(MOVED_SHIFT) ' \
	  $$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + shift); $$5 = sprintf("%.3f", $$5 + shift); moved = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  { print } \
	  END { exit !moved }' $(V).lef > $(VIEW_CHECK)/moved_pin.lef \
	  || { echo "abstract: $(V).lef has no shape of $(MOVED_PIN)"; exit 1; }
	@if $(ABSTRACT_COMPARE) $(VIEW_CHECK)/moved_pin.lef > $(VIEW_CHECK)/moved_pin.log 2>&1; then \
	  echo "abstract: an abstract with $(MOVED_PIN) moved passed"; exit 1; \
	fi; \
	grep -qF 'abstract: FAIL pin $(MOVED_PIN) ' $(VIEW_CHECK)/moved_pin.log || { tail -n 5 $(VIEW_CHECK)/moved_pin.log; exit 1; }; \
	grep -hF 'abstract: FAIL pin $(MOVED_PIN) ' $(VIEW_CHECK)/moved_pin.log | sed 's/^abstract: FAIL /abstract: moved pin caught, /'
	@awk '$$1 == "PIN" && pins < 2 { inside = 1; pins++ } \
	  inside { block[pins] = block[pins] $$0 "\n"; \
	    if ($$1 == "END" && NF == 2) { inside = 0; if (pins == 2) printf "%s%s", block[2], block[1] }; next } \
	  { print } \
	  END { exit pins != 2 }' $(V).lef > $(VIEW_CHECK)/swapped_pins.lef \
	  || { echo "abstract: $(V).lef has fewer than two pins"; exit 1; }
	@if $(ABSTRACT_COMPARE) $(VIEW_CHECK)/swapped_pins.lef > $(VIEW_CHECK)/swapped_pins.log 2>&1; then \
	  echo "abstract: an abstract with two pins swapped in order passed"; exit 1; \
	fi; \
	grep -q '^abstract: FAIL pin order differs' $(VIEW_CHECK)/swapped_pins.log || { tail -n 5 $(VIEW_CHECK)/swapped_pins.log; exit 1; }; \
	grep -h '^abstract: FAIL pin order differs' $(VIEW_CHECK)/swapped_pins.log | sed 's/^abstract: FAIL /abstract: swapped pins caught, /'
ifneq ($(ABSTRACT_EDGES),)
	@awk -v first='$(word 1,$(EXCHANGED_PINS))' -v second='$(word 2,$(EXCHANGED_PINS))' ' \
	  FNR == 1 { pass++; pin = "" } \
	  $$1 == "PIN" { pin = $$2 } \
	  $$1 == "END" && $$2 == pin { pin = "" } \
	  pass == 1 { if ($$1 == "RECT" && (pin == first || pin == second) && !(pin in shape)) shape[pin] = $$0; next } \
	  $$1 == "RECT" && (pin == first || pin == second) && !done[pin]++ { print shape[pin == first ? second : first]; next } \
	  { print } \
	  END { exit !((first in shape) && (second in shape)) }' $(V).lef $(V).lef > $(VIEW_CHECK)/exchanged_pins.lef \
	  || { echo "abstract: $(V).lef lacks a shape of $(EXCHANGED_PINS)"; exit 1; }
	@if $(ABSTRACT_COMPARE) $(VIEW_CHECK)/exchanged_pins.lef > $(VIEW_CHECK)/exchanged_pins.log 2>&1; then \
	  echo "abstract: an abstract with $(EXCHANGED_PINS) in each other's places passed"; exit 1; \
	fi; \
	grep -F 'abstract: FAIL pin order along the east edge differs' $(VIEW_CHECK)/exchanged_pins.log \
	  | grep -qF ': pin $(word 1,$(EXCHANGED_PINS)) stands where' || { tail -n 5 $(VIEW_CHECK)/exchanged_pins.log; exit 1; }; \
	grep -hF 'abstract: FAIL pin order along the east edge differs' $(VIEW_CHECK)/exchanged_pins.log \
	  | sed 's/^abstract: FAIL /abstract: pins out of order along their edge caught, /'
	@awk -v pin='$(WEST_PIN)' ' \
	  $$1 == "SIZE" && width == "" { width = $$2 } \
	  $$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { left = width - $$4; $$4 = sprintf("%.3f", width - $$2); $$2 = sprintf("%.3f", left); moved++ } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  { print } \
	  END { exit !moved }' $(V).lef > $(VIEW_CHECK)/west_pin.lef \
	  || { echo "abstract: $(V).lef has no shape of $(WEST_PIN)"; exit 1; }
	@if $(ABSTRACT_COMPARE) $(VIEW_CHECK)/west_pin.lef > $(VIEW_CHECK)/west_pin.log 2>&1; then \
	  echo "abstract: an abstract with $(WEST_PIN) on the west edge passed"; exit 1; \
	fi; \
	grep -qF 'abstract: FAIL pin $(WEST_PIN) lies on the west edge, ' $(VIEW_CHECK)/west_pin.log \
	  || { tail -n 5 $(VIEW_CHECK)/west_pin.log; exit 1; }; \
	grep -hF 'abstract: FAIL pin $(WEST_PIN) lies on the west edge, ' $(VIEW_CHECK)/west_pin.log \
	  | sed 's/^abstract: FAIL /abstract: pin on another edge caught, /'
endif
