TOP := wou

# PRODUCTS
# Both products are layouts of one synthesized netlist. PRODUCT picks the
# layout that a target builds or checks; flow/products/ holds the settings
# in which they differ.
PRODUCTS := wou wou_square
PRODUCT ?= wou
ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT must be one of $(PRODUCTS))
endif
FLOW_CONFIG := flow/config.tcl flow/products/$(PRODUCT).tcl
# wou's pins are release 1.2.1's footprint. The square's come from a table,
# in the footprint's order.
PRODUCT_PINS := signoff/footprint/wou_release_1.2.1.def $(if $(filter wou,$(PRODUCT)),,flow/products/$(PRODUCT)_pins.tcl)

# BUILD FOLDERS
# build/ may be a link to a cache or a plain folder; every stage creates
# its own folder below it. wou keeps the folders of its earlier releases,
# and another product builds below a folder of its own name. wou's
# synthesis serves both; the metal-only patch points FLOW at a copy with
# a netlist of its own.
BUILD := build
PRODUCT_BUILD := $(if $(filter wou,$(PRODUCT)),$(BUILD),$(BUILD)/$(PRODUCT))
FLOW := $(PRODUCT_BUILD)/flow
SYNTH_DIR := $(if $(filter wou,$(PRODUCT)),$(FLOW),$(BUILD)/flow)/synth
EQ_DIR := $(PRODUCT_BUILD)/equivalence
SIGNOFF_OUT := $(PRODUCT_BUILD)/signoff
SIGNOFF_RUN_DIR := $(SIGNOFF_OUT)/$(PRODUCT)

# DESIGN
DESIGN_JSON ?= design.json
RTL_FILES := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) files)
ifeq ($(RTL_FILES),)
$(error $(DESIGN_JSON) names no RTL file that exists)
endif
CLOCK_PORTS := clk reg_clk
FUNC_SDC := constraints/wou_func.sdc
SHIFT_SDC := constraints/wou_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml

# PDK
# Slow corner (SS, 0.63 V, 100 C) in LVT, RVT and SLVT. The first file sets
# the time unit (ps). The register files have only a typical view, in ns.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVORS), \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# Cells that synthesis must not use. Every flop must have an SDFH scan twin
# with the same output pin, because plain flops are swapped for scan flops
# after the floorplan: DFFHQNx1 to x3 pair with SDFHx1 to x3, while DFFHQx4
# (output Q) and the falling-edge and set/reset flops have no such twin.
# Scan flops and latches are added by the layout stages only. The fractional
# drive cells are barred as in the platform's own settings.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
	DFFHQx4_* DFFL* DFFASRHQN* SDFH* SDFL* DHLx* DLLx*

include tools/tools.mk
export THREADS

# Layout stages. This file defines the targets floorplan, place,
# place-global and check-floorplan, and the variables PLACED_DEF,
# FLOW_LAST_NETLIST (the last Verilog netlist of the layout) and FLOW_FINAL
# (the files that the whole sign-off reads).
-include flow/stages.mk
-include flow/patch.mk
-include checks/checks.mk
-include views/views.mk

.PHONY: all synth floorplan place place-global check-floorplan model bench function macro-views cell-origin cell-classes path-classes \
	early early-synth early-place equivalence ci signoff signoff-product $(SIGNOFF_PRODUCTS) signoff-patch signoff-patch-product $(SIGNOFF_PATCH_PRODUCTS) patch-function patch-bench docs clean FORCE

all: synth

FORCE:

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl \
	$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_TOOL_FILES) scripts/cell_counts.sh
SYNTH_SETTINGS := $(TOP) $(THREADS) $(DONT_USE) $(TOOL_VERSIONS)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ '$(SYNTH_SETTINGS)' $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $@ $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)/stages
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	scripts/cell_counts.sh $@ > $(SYNTH_DIR)/cell_counts.txt
	cat $(SYNTH_DIR)/cell_counts.txt

synth: $(SYNTH_NETLIST)

# LAYOUT
# Without flow/stages.mk the layout targets cannot run, and say so.
ifeq ($(wildcard flow/stages.mk),)
floorplan place place-global check-floorplan:
	@echo "flow/stages.mk is missing, so there is no layout stage to run" >&2
	@exit 1
endif

# EQUIVALENCE
# The last netlist of the flow: the layout's once it writes one, else the
# synthesized one.
EQ_NETLIST := $(or $(FLOW_LAST_NETLIST),$(SYNTH_NETLIST))

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST) $(EQ_TOOL_FILES) scripts/drop_outputs.tcl
	$(EQUIVALENCE_RUN)

# MACRO POWER VIEWS
# Sign-off adds the specification's power per register file to what its
# Liberty states, so it reads copies without the placeholder internal power.
MACRO_POWER_LIBS := $(BUILD)/macros/fakeregfile_128x64.lib $(BUILD)/macros/fakeregfile_64x64.lib

$(BUILD)/macros/%.lib: $(LIB_DIR)/%.lib scripts/macro_liberty.tcl
	tclsh scripts/macro_liberty.tcl $< $@

macro-views: $(MACRO_POWER_LIBS)

# CELL COUNT BY ORIGIN
# Standard cells of each layout stage's database by what added them, and
# the hold cells of the last stage by the kind of path. The databases are
# never rebuilt from here.
CELL_ORIGIN_STAGES := floorplan:floorplan/4_scan.odb place:place/wou_place.odb spares:spares/wou_spares.odb scan:scan/wou_scan.odb \
	cts:cts/wou_cts.odb route:route/5_2_route.odb eco:eco/wou_eco.odb

cell-origin: flow/cell_origin.tcl
	@rm -f $(FLOW)/cell_origin.rpt
	@for entry in $(CELL_ORIGIN_STAGES); do \
		CELL_STAGE=$${entry%%:*} CELL_DB=$(FLOW)/$${entry#*:} $(LAYOUT_ENV) $(PNR) flow/cell_origin.tcl \
			> $(FLOW)/cell_origin.log 2>&1 || { tail -n 5 $(FLOW)/cell_origin.log; exit 1; }; \
		tail -n 2 $(FLOW)/cell_origin.log > $(FLOW)/cell_origin.line; \
		[ -s $(FLOW)/cell_origin.rpt ] || head -n 1 $(FLOW)/cell_origin.line > $(FLOW)/cell_origin.rpt; \
		tail -n 1 $(FLOW)/cell_origin.line >> $(FLOW)/cell_origin.rpt; \
	done
	@rm -f $(FLOW)/cell_origin.line
	@column -t $(FLOW)/cell_origin.rpt

# CELL COUNT BY CLASS
# Standard cells of a netlist by class and by unit, and the enable
# multiplexers by register. The synthesized netlist is the default.
CLASS_NETLIST ?= $(SYNTH_NETLIST)

cell-classes: $(CLASS_NETLIST) flow/cell_classes.tcl
	@CLASS_NETLIST=$(abspath $(CLASS_NETLIST)) $(LAYOUT_ENV) $(PNR) flow/cell_classes.tcl \
		> $(FLOW)/cell_classes.log 2>&1 || { tail -n 5 $(FLOW)/cell_classes.log; exit 1; }
	@sed -n '/^unit /,$$p' $(FLOW)/cell_classes.log | tee $(FLOW)/cell_classes.rpt

# ENDPOINTS BY PATH CLASS
# Setup at SS and hold at FF in both modes, one path an endpoint, classed
# by interface, loop and unit, from a final DEF and the sign-off's
# extraction. CLASS_FROM names another build folder, for an older layout.
CLASS_FROM ?= $(PRODUCT_BUILD)
CLASS_DIR := $(FLOW)/classes
CLASS_RUNS := func:setup:SS func:hold:FF shift:setup:SS shift:hold:FF

path-classes: flow/path_classes.tcl
	@mkdir -p $(CLASS_DIR)
	@for run in $(CLASS_RUNS); do \
		mode=$${run%%:*}; rest=$${run#*:}; check=$${rest%%:*}; corner=$${rest#*:}; \
		CLASS_DEF=$(abspath $(CLASS_FROM))/flow/final/$(TOP).def CLASS_SDC=$(abspath constraints/wou_$$mode.sdc) \
		CLASS_CORNER=$$corner CLASS_CHECK=$$check CLASS_REPORT=$(abspath $(CLASS_DIR))/$${mode}_$${check}_$$corner.rpt \
		CLASS_SPEF=$(abspath $(CLASS_FROM))/signoff/$(PRODUCT)/parasitics/$$corner.spef \
		$(LAYOUT_ENV) $(PNR) flow/path_classes.tcl > $(CLASS_DIR)/$${mode}_$${check}.log 2>&1 \
			|| { tail -n 5 $(CLASS_DIR)/$${mode}_$${check}.log; exit 1; }; \
		tail -n 1 $(CLASS_DIR)/$${mode}_$${check}.log; \
	done

# SIGN-OFF
# Each use of signoff writes to its own folder, which it empties first.
bench: $(MACRO_POWER_LIBS)
	mkdir -p $(SIGNOFF_OUT)/bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The bench with its mutants and coverage, as the landing checks run it.
function: $(MACRO_POWER_LIBS)
	mkdir -p $(SIGNOFF_OUT)/function
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

early-synth: $(SYNTH_NETLIST) $(MACRO_POWER_LIBS)
	mkdir -p $(SIGNOFF_OUT)/early-synth
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early-synth \
		> $(SIGNOFF_OUT)/early-synth.log 2>&1; status=$$?; \
		tail -n 40 $(SIGNOFF_OUT)/early-synth.log; \
		[ $$status -eq 0 ] && tail -n 1 $(SIGNOFF_OUT)/early-synth.log | grep -q "SIGNOFF PARTIAL"

early-place: $(PLACED_DEF) $(MACRO_POWER_LIBS)
	@[ -n "$(PLACED_DEF)" ] || { echo "no placed DEF: flow/stages.mk does not define PLACED_DEF" >&2; exit 1; }
	mkdir -p $(SIGNOFF_OUT)/early-place
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early-place \
		> $(SIGNOFF_OUT)/early-place.log 2>&1; status=$$?; \
		tail -n 40 $(SIGNOFF_OUT)/early-place.log; \
		[ $$status -eq 0 ] && tail -n 1 $(SIGNOFF_OUT)/early-place.log | grep -q "SIGNOFF PARTIAL"

early: $(if $(PLACED_DEF),early-place,early-synth)

# The whole sign-off of the base layers, release 1.5: both products from
# one synthesis. For each product, the layout, the
# hand-off views, the sign-off command, whose planted faults read the views
# too, the project's own checks and the model comparison. Every part runs
# even when an earlier one fails, and the target fails if any did.
# make -j2 signoff runs the two products side by side.
SIGNOFF_PRODUCTS := $(addprefix signoff-,$(PRODUCTS))

$(SIGNOFF_PRODUCTS): signoff-%: $(MACRO_POWER_LIBS) $(SYNTH_NETLIST)
	@rm -f $(BUILD)/$@.status
	$(MAKE) PRODUCT=$* signoff-product; echo $$? > $(BUILD)/$@.status

signoff: $(SIGNOFF_PRODUCTS)
	@status=0; \
	for product in $(PRODUCTS); do \
		result=$$(cat $(BUILD)/signoff-$$product.status 2>/dev/null || echo missing); \
		echo "make signoff of $$product: $$([ "$$result" = 0 ] && echo pass || echo "FAIL ($$result)")"; \
		[ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-product: $(MACRO_POWER_LIBS)
	status=0; \
	$(MAKE) layout || status=1; \
	$(MAKE) handoff || status=1; \
	mkdir -p $(SIGNOFF_RUN_DIR); \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_RUN_DIR) || status=1; \
	$(MAKE) SPIN=1 own-checks || status=1; \
	$(MAKE) model-compare || status=1; \
	exit $$status

# The metal-only changes on the base layers, from patches in eco/, on both
# products: for each, the base layouts, the patch with its checks, the
# hand-off views of the patched layout, the sign-off command on the
# product's patch configuration, and the own checks and model comparison
# on the patched layout. The patched sources and their synthesis are
# shared and built first. make -j2 signoff-patch runs the products side by
# side.
PATCH_OWN_CHECKS = $(OWN_CHECKS) check-held-wiring check-mask-layers
# --record makes the run write the patch configuration's figures to
# runs/signoff.csv instead of comparing them, for the first patch on a
# new release.
PATCH_SIGNOFF_FLAGS ?=
SIGNOFF_PATCH_PRODUCTS := $(addprefix signoff-patch-,$(PRODUCTS))

$(SIGNOFF_PATCH_PRODUCTS): signoff-patch-%: $(MACRO_POWER_LIBS) $(SYNTH_NETLIST) patch-synth
	@rm -f $(BUILD)/$@.status
	$(MAKE) PRODUCT=$* signoff-patch-product; echo $$? > $(BUILD)/$@.status

signoff-patch: $(SIGNOFF_PATCH_PRODUCTS)
	@status=0; \
	for product in $(PRODUCTS); do \
		result=$$(cat $(BUILD)/signoff-patch-$$product.status 2>/dev/null || echo missing); \
		echo "make signoff-patch of $$product: $$([ "$$result" = 0 ] && echo pass || echo "FAIL ($$result)")"; \
		[ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-patch-product: $(MACRO_POWER_LIBS)
	status=0; \
	$(MAKE) patch || status=1; \
	$(MAKE) $(PATCH_VARIABLES) handoff || status=1; \
	mkdir -p $(PATCH)/signoff/$(PRODUCT); \
	signoff run $(PATCH_CONFIG) $(PATCH_SIGNOFF_FLAGS) --out $(PATCH)/signoff/$(PRODUCT) || status=1; \
	$(MAKE) $(PATCH_VARIABLES) OWN_CHECKS="$(PATCH_OWN_CHECKS)" own-checks || status=1; \
	$(MAKE) $(PATCH_VARIABLES) model-compare || status=1; \
	exit $$status

# The bench, mutants and coverage of the patched design, and its bench
# alone, which the landing checks run
patch-function: patch-sources
	@$(MAKE) --no-print-directory $(PATCH_VARIABLES) function

patch-bench: patch-sources $(MACRO_POWER_LIBS)
	mkdir -p $(PATCH_SHARED)/bench
	signoff run $(PATCH_CONFIG) --only lock,design,bench --out $(PATCH_SHARED)/bench

# CONTINUOUS INTEGRATION
ci: function place-global equivalence early check-floorplan

# OTHER
model:
	$(MAKE) -C model

docs:
	mkdir -p $(BUILD)/docs
	for file in doc/*.rst; do \
		python3 -m docutils --halt=warning $$file $(BUILD)/docs/$$(basename $$file .rst).html || exit 1; \
	done

clean:
	rm -rf $(FLOW) $(EQ_DIR) $(SIGNOFF_OUT) $(BUILD)/docs $(PATCH) $(PATCH_SHARED)
