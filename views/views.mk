# HAND-OFF VIEWS
# Built from the final database of the layout, the one that sign-off reads,
# which is never rebuilt from here: a view whose input is missing fails and
# names it.
HANDOFF_DIR := $(PRODUCT_BUILD)/handoff
HANDOFF_DB ?= $(FLOW)/final/$(TOP).odb
HANDOFF_DEF ?= $(FLOW)/final/$(TOP).def
HANDOFF_GDS ?= $(FLOW)/final/$(TOP).gds
HANDOFF_STIL ?= $(FLOW)/final/$(TOP)_scan.stil
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
# The model writer puts the one tester clock of shift on clk alone, so
# reg_clk is no clock pin in such a model: only the functional mode gets one.
HANDOFF_MODEL_MODES := func
VIEW_ENV := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW)) VIEW_DB=$(abspath $(HANDOFF_DB))

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc $(HANDOFF_DIR)/$(TOP)_$(mode)_resolved.sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_DIR)/$(TOP)_power.v $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_SDC) \
	$(HANDOFF_DIR)/$(TOP)_scan.stil $(HANDOFF_DIR)/$(TOP)_spares.txt
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

# A metal-only revision names the mask layers that differ from its base.
HANDOFF_MASKS ?=
ifneq ($(HANDOFF_MASKS),)
HANDOFF_FILES += $(HANDOFF_DIR)/$(TOP)_masks.txt
endif

.PHONY: handoff model-compare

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

# The stamp is renewed whenever the content of one of the layout's final
# files changes, so every view is built again from the same files.
$(HANDOFF_DIR)/stamp: FORCE
	$(call require_input,$(HANDOFF_DB))
	@scripts/stamp.sh $@ '$(TOP) $(TOOL_VERSIONS)' $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_STIL)

# LAYOUT
# The merged GDS with fill, as DRC and LVS read it
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/stamp
	$(call require_input,$(HANDOFF_GDS))
	cp $(HANDOFF_GDS) $@

# SCAN CHAINS
# The chain definitions are written with the final layout.
$(HANDOFF_DIR)/$(TOP)_scan.stil: $(HANDOFF_DIR)/stamp
	$(call require_input,$(HANDOFF_STIL))
	cp $(HANDOFF_STIL) $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v &: $(HANDOFF_DIR)/stamp \
		views/abstract.tcl $(FLOW_CONFIG)
	$(call view_session,abstract,views/abstract.tcl,VIEW_OUT=$(abspath $(HANDOFF_DIR)))
	@grep -E "^(outline|M[67]:|pin shapes)" $(HANDOFF_DIR)/logs/abstract.log

# SPARE CELLS
# Every spare cell of the final database with its place and the nets on
# its pins, for metal-only changes
$(HANDOFF_DIR)/$(TOP)_spares.txt: $(HANDOFF_DIR)/stamp views/spares.tcl $(FLOW_CONFIG) $(FUNC_SDC)
	$(call view_session,spares,views/spares.tcl,VIEW_SDC=$(abspath $(FUNC_SDC)) VIEW_RESULT=$(abspath $@))
	@grep -E "^(spare|  )" $(HANDOFF_DIR)/logs/spares.log

# PARASITICS
$(HANDOFF_DIR)/$(TOP)_masks.txt: $(HANDOFF_DIR)/stamp
	$(call require_input,$(HANDOFF_MASKS))
	@{ echo "# mask layers that differ from the base layout, from the mask-layer check: name, purpose, layer/datatype"; \
		cat $(HANDOFF_MASKS); } > $@

$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/stamp views/spef.tcl
	$(call view_session,spef,views/spef.tcl,VIEW_OUT=$(abspath $(HANDOFF_DIR)) VIEW_CORNERS="$(HANDOFF_CORNERS)")

# CONSTRAINTS
# The committed constraints per mode, and a copy resolved on the final
# layout at the slow corner for tools that cannot source the sign-off
# helper. The resolved port delays name the reference registers inside the
# block, so they serve the block's netlist and not its timing model.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc): $(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode)_resolved.sdc): \
		$(HANDOFF_DIR)/$(TOP)_%_resolved.sdc: constraints/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP)_SS.spef views/timing.tcl
	$(call view_session,$*_resolved_sdc,views/timing.tcl,VIEW_CORNER=SS VIEW_SDC=$(abspath $<) \
		VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_SS.spef) VIEW_RESULT=$(abspath $@))

# The timing models read the constraints without their driving cells,
# which would otherwise count in every arc of the model.
MODEL_SDC_DIR := $(HANDOFF_DIR)/model

$(MODEL_SDC_DIR)/$(TOP)_%_model.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(dir $@)
	grep -v "^[[:space:]]*set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@ || { echo "$@ still sets a driving cell" >&2; exit 1; }

# TIMING MODELS
# One session for each mode and corner, because with several corners loaded
# every model would take the slow corner's clock-to-output.
define model_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(MODEL_SDC_DIR)/$(TOP)_$(1)_model.sdc $(HANDOFF_DIR)/$(TOP)_$(2).spef views/timing.tcl
	$$(call view_session,$(1)_$(2)_model,views/timing.tcl,VIEW_CORNER=$(2) VIEW_SDC=$$(abspath $$(word 1,$$^)) \
		VIEW_SPEF=$$(abspath $$(word 2,$$^)) VIEW_LIBRARY=$(TOP)_$(1)_$(2) VIEW_RESULT=$$(abspath $$@))
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

HANDOFF_SESSION_LOGS := $(addprefix $(HANDOFF_DIR)/logs/,abstract.log spef.log spares.log \
	$(foreach mode,$(HANDOFF_MODES),$(mode)_resolved_sdc.log) \
	$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)_model.log)))

# MANIFEST
# The source commit, the database and sign-off files the views come from,
# and a checksum of every view.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES)
	$(call require_input,$(HANDOFF_DEF))
	@{ echo "commit $$(git rev-parse HEAD)"; \
		git status --porcelain --untracked-files=no | sed 's/^ *[A-Z?]* */changed since the commit: /'; \
		echo "built $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
		for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(SIGNOFF_SDC_DIR)/sdc.tcl; do \
			echo "source $$(sha256sum $$file | cut -d' ' -f1) $$file $$(date -u -r $$file +%Y-%m-%dT%H:%M:%SZ)"; \
		done; \
		for file in $(HANDOFF_FILES); do \
			echo "view $$(sha256sum $$file | cut -d' ' -f1) $$(basename $$file)"; \
		done; \
		grep -h "^read .*/$(TOP).odb" $(HANDOFF_SESSION_LOGS) | cut -d' ' -f2 | sort -u | sed 's/^/session read /'; \
	} > $@.part
	@[ "$$(grep -c '^session read' $@.part)" -eq 1 ] && grep -q "^session read $(abspath $(HANDOFF_DB))$$" $@.part \
		|| { grep "^session read" $@.part; echo "$@: the sessions did not all read $(abspath $(HANDOFF_DB))" >&2; exit 1; }
	@mv $@.part $@
	@for file in $(HANDOFF_DIR)/*; do \
		[ -f $$file ] || continue; \
		case " $(HANDOFF_FILES) $@ $(HANDOFF_DIR)/stamp " in *" $$file "*) ;; \
		*) echo "removing $$file, which is no view"; rm -f $$file;; esac; \
	done

handoff: $(HANDOFF_MANIFEST)
	@echo "hand-off views from $(HANDOFF_DB) in $(HANDOFF_DIR):"
	@cat $(HANDOFF_MANIFEST)

# MODEL AGAINST FLAT TIMING
# Setup, hold and clock-to-output at a few ports of each interface, from
# the functional model and from the flat netlist with its parasitics, one
# session each per corner.
MODEL_COMPARE_DIR := $(HANDOFF_DIR)/compare
MODEL_COMPARE := $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_COMPARE_DIR)/flat_$(corner).txt $(MODEL_COMPARE_DIR)/model_$(corner).txt)

$(MODEL_COMPARE_DIR)/flat_%.txt: $(MODEL_SDC_DIR)/$(TOP)_func_model.sdc $(HANDOFF_DIR)/$(TOP)_%.spef views/model_check.tcl
	@mkdir -p $(MODEL_COMPARE_DIR)
	$(call view_session,$*_flat_compare,views/model_check.tcl,VIEW_CORNER=$* VIEW_SDC=$(abspath $<) \
		VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$*.spef) VIEW_RESULT=$(abspath $@))

$(MODEL_COMPARE_DIR)/model_%.txt: $(HANDOFF_DIR)/$(TOP)_func_%.lib $(HANDOFF_DIR)/$(TOP).v views/model_check.tcl
	@mkdir -p $(MODEL_COMPARE_DIR)
	$(call view_session,$*_model_compare,views/model_check.tcl,VIEW_CORNER=$* VIEW_MODEL=$(abspath $<) \
		VIEW_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) VIEW_RESULT=$(abspath $@))

model-compare: $(MODEL_COMPARE) views/model_table.tcl
	@tclsh views/model_table.tcl $(MODEL_COMPARE) > $(MODEL_COMPARE_DIR)/table.txt; \
		status=$$?; cat $(MODEL_COMPARE_DIR)/table.txt; exit $$status
