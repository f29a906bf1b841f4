# HAND-OFF VIEWS
# Built from the final database of the layout, which is never rebuilt from
# here: a view whose input is missing fails and names it.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_DB ?= $(FLOW)/final/$(TOP).odb
HANDOFF_GDS ?= $(FLOW)/final/$(TOP).gds
HANDOFF_CHAINS ?= $(FLOW)/scan/$(TOP)_scan_chains.txt
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
VIEW_ENV := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW)) VIEW_DB=$(abspath $(HANDOFF_DB))

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc $(HANDOFF_DIR)/$(TOP)_$(mode)_resolved.sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_DIR)/$(TOP)_power.v $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_SDC) \
	$(HANDOFF_DIR)/$(TOP)_scan_chains.txt

.PHONY: handoff

# $(call require_input,FILE) stops the recipe when FILE is missing.
define require_input
@[ -r "$(1)" ] || { echo "$@: input missing: $(1)" >&2; exit 1; }
endef

# $(call view_session,NAME,SCRIPT,VARIABLES) runs one session with its log
# beside the views.
define view_session
@echo "view $(1), log in $(HANDOFF_DIR)/logs/$(1).log"
@mkdir -p $(HANDOFF_DIR)/logs
@$(VIEW_ENV) $(3) $(PNR) $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/stamp: FORCE
	$(call require_input,$(HANDOFF_DB))
	@mkdir -p $(HANDOFF_DIR)
	@[ -f $@ ] && [ $@ -nt $(HANDOFF_DB) ] || touch $@

# LAYOUT
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/stamp
	$(call require_input,$(HANDOFF_GDS))
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(HANDOFF_DIR)/stamp
	$(call require_input,$(HANDOFF_CHAINS))
	cp $(HANDOFF_CHAINS) $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v &: $(HANDOFF_DIR)/stamp views/abstract.tcl
	$(call view_session,abstract,views/abstract.tcl,VIEW_OUT=$(abspath $(HANDOFF_DIR)))

# PARASITICS
$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/stamp views/spef.tcl
	$(call view_session,spef,views/spef.tcl,VIEW_OUT=$(abspath $(HANDOFF_DIR)) VIEW_CORNERS="$(HANDOFF_CORNERS)")

# CONSTRAINTS
# The committed constraints per mode, and a copy resolved on the final
# layout. The timing model reads the functional constraints without their
# driving cells, which would otherwise count in every arc of the model.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc): $(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode)_resolved.sdc): \
		$(HANDOFF_DIR)/$(TOP)_%_resolved.sdc: constraints/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP)_SS.spef views/timing.tcl
	$(call view_session,$*_resolved_sdc,views/timing.tcl,VIEW_CORNER=SS VIEW_SDC=$(abspath $<) \
		VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_SS.spef) VIEW_RESULT=$(abspath $@))

MODEL_SDC := $(HANDOFF_DIR)/model/$(TOP)_func_model.sdc

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v "^[[:space:]]*set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@ || { echo "$@ still sets a driving cell" >&2; exit 1; }

# TIMING MODELS
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(MODEL_SDC) $(HANDOFF_DIR)/$(TOP)_%.spef views/timing.tcl
	$(call view_session,$*_model,views/timing.tcl,VIEW_CORNER=$* VIEW_SDC=$(abspath $(MODEL_SDC)) \
		VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$*.spef) VIEW_RESULT=$(abspath $@))

handoff: $(HANDOFF_FILES)
	@echo "hand-off views from $(HANDOFF_DB) in $(HANDOFF_DIR):"
	@ls -l $(HANDOFF_FILES)
