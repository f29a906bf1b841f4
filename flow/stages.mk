# LAYOUT STAGES
# Floorplan, power grid, rule overlay and scan swap make one target, each
# script reading the checkpoint of the one before. Every later stage is a
# target of its own that reads the checkpoint of the stage before it. Every
# stage reruns when the hash of its inputs changes.
FLOORPLAN_DIR := $(FLOW)/floorplan
PLACE_DIR := $(FLOW)/place
SPARES_DIR := $(FLOW)/spares
SCAN_DIR := $(FLOW)/scan
CTS_DIR := $(FLOW)/cts
ROUTE_DIR := $(FLOW)/route
ECO_DIR := $(FLOW)/eco
FINAL_DIR := $(FLOW)/final
LAYOUT_ENV := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW)) FLOW_PRODUCT=$(PRODUCT) \
	FLOW_NETLIST=$(abspath $(SYNTH_DIR)/$(TOP).v) FLOW_SDC=$(abspath $(FUNC_SDC))
LAYOUT_SETTINGS := $(PRODUCT) $(THREADS) $(FLOW_HOME) $(TOOL_VERSIONS)
FLOORPLAN_STAGES := floorplan pdn overlay revision scan_swap
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(FLOW_CONFIG) $(addprefix flow/,$(addsuffix .tcl,$(FLOORPLAN_STAGES))) \
	flow/pins.tcl $(PRODUCT_PINS)
CONSTRAINT_INPUTS := $(FUNC_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl flow/constraints.tcl $(FLOORPLAN_DIR)/padding.tcl
PLACE_INPUTS := $(FLOORPLAN_DIR)/4_scan.odb $(FLOW_CONFIG) flow/bands.tcl flow/place.tcl \
	$(FUNC_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl
SPARES_INPUTS := $(PLACE_DIR)/wou_place.odb $(FLOW_CONFIG) flow/spares.tcl $(FLOORPLAN_DIR)/padding.tcl
SCAN_INPUTS := $(SPARES_DIR)/wou_spares.odb $(FLOW_CONFIG) flow/scan_stitch.tcl $(CONSTRAINT_INPUTS)
CTS_INPUTS := $(SCAN_DIR)/wou_scan.odb $(FLOW_CONFIG) flow/clock_nets.tcl flow/slack.tcl flow/cts.tcl \
	flow/clock_trunk.tcl flow/bands.tcl flow/scan_reorder.tcl $(CONSTRAINT_INPUTS)
ROUTE_INPUTS := $(CTS_DIR)/wou_cts.odb $(FLOW_CONFIG) flow/slack.tcl flow/clock_nets.tcl flow/wires.tcl \
	flow/route.tcl $(CONSTRAINT_INPUTS)

# The ECO reads the sign-off's parasitics when ECO_SPEF lists them, one
# CORNER=FILE pair a corner (SS, FF); otherwise the route stage's own.
ECO_SPEF ?=
ECO_INPUTS := $(ROUTE_DIR)/5_2_route.odb $(ROUTE_DIR)/5_2_route.spef $(FLOW_CONFIG) flow/slack.tcl flow/clock_nets.tcl \
	flow/wires.tcl flow/eco.tcl \
	$(CONSTRAINT_INPUTS) $(foreach pair,$(ECO_SPEF),$(lastword $(subst =, ,$(pair))))
FINAL_INPUTS := $(ECO_DIR)/wou_eco.odb $(FLOW_CONFIG) flow/fill.tcl

PLACE_DEF := $(PLACE_DIR)/wou_place.def
PLACED_DEF := $(SCAN_DIR)/wou_scan.def
FLOW_LAST_NETLIST := $(SCAN_DIR)/wou_scan.v
FLOW_FINAL := $(FINAL_DIR)/wou.def $(FINAL_DIR)/wou.gds

# $(call layout_stage,NAME,SCRIPT,FOLDER) runs one stage script with its
# log in the folder and prints its wall time.
define layout_stage
@echo "layout stage $(1), log in $(3)/$(1).log"
@start=$$(date +%s); \
	$(LAYOUT_ENV) $(PNR) $(2) > $(3)/$(1).log 2>&1 || { tail -n 30 $(3)/$(1).log; exit 1; }; \
	echo "layout stage $(1) took $$(( $$(date +%s) - start )) s"
endef

# FLOORPLAN
$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_DIR)/$(TOP).v FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(FLOORPLAN_INPUTS)

$(FLOORPLAN_DIR)/4_scan.odb: $(FLOORPLAN_DIR)/inputs.stamp
	rm -f $(FLOORPLAN_DIR)/*.odb $(FLOORPLAN_DIR)/*.def
	@for stage in $(FLOORPLAN_STAGES); do \
		echo "layout stage $$stage, log in $(FLOORPLAN_DIR)/$$stage.log"; \
		$(LAYOUT_ENV) $(PNR) flow/$$stage.tcl > $(FLOORPLAN_DIR)/$$stage.log 2>&1 \
			|| { tail -n 30 $(FLOORPLAN_DIR)/$$stage.log; exit 1; }; \
	done
	cat $(FLOORPLAN_DIR)/floorplan.rpt $(FLOORPLAN_DIR)/pdn.rpt $(FLOORPLAN_DIR)/overlay.rpt $(FLOORPLAN_DIR)/revision.rpt $(FLOORPLAN_DIR)/scan_swap.rpt

floorplan: $(FLOORPLAN_DIR)/4_scan.odb

# PLACEMENT
$(PLACE_DIR)/inputs.stamp: $(FLOORPLAN_DIR)/4_scan.odb FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(PLACE_INPUTS)

$(PLACE_DEF): $(PLACE_DIR)/inputs.stamp $(FLOORPLAN_DIR)/4_scan.odb
	rm -f $(PLACE_DIR)/wou_place.*
	mkdir -p $(PLACE_DIR)
	$(call layout_stage,place,flow/place.tcl,$(PLACE_DIR))
	cat $(PLACE_DIR)/place.rpt $(PLACE_DIR)/timing.rpt

$(PLACE_DIR)/wou_place.odb: $(PLACE_DEF)

place: $(PLACE_DEF)

# SPARE CELLS
# Clusters of spare cells are placed among the placed design and fixed.
SPARES_DEF := $(SPARES_DIR)/wou_spares.def

$(SPARES_DIR)/inputs.stamp: $(PLACE_DEF) FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(SPARES_INPUTS)

$(SPARES_DEF): $(SPARES_DIR)/inputs.stamp $(PLACE_DEF)
	rm -f $(SPARES_DIR)/wou_spares.*
	mkdir -p $(SPARES_DIR)
	$(call layout_stage,spares,flow/spares.tcl,$(SPARES_DIR))
	cat $(SPARES_DIR)/spares.rpt

$(SPARES_DIR)/wou_spares.odb: $(SPARES_DEF)

spares: $(SPARES_DEF)

# SCAN CHAINS
# Chains are stitched by location on the placed design, spare flops apart.
$(SCAN_DIR)/inputs.stamp: $(SPARES_DEF) FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(SCAN_INPUTS)

$(PLACED_DEF): $(SCAN_DIR)/inputs.stamp $(SPARES_DEF)
	rm -f $(SCAN_DIR)/wou_scan.*
	mkdir -p $(SCAN_DIR)
	$(call layout_stage,scan,flow/scan_stitch.tcl,$(SCAN_DIR))
	cat $(SCAN_DIR)/scan.rpt

$(SCAN_DIR)/wou_scan.odb $(FLOW_LAST_NETLIST): $(PLACED_DEF)

scan: $(PLACED_DEF)

# The flow through global placement ends with the stitched chains, since
# the chains are part of what the placed design is held to.
place-global: scan

# CLOCK TREE
$(CTS_DIR)/inputs.stamp: $(PLACED_DEF) FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(CTS_INPUTS)

$(CTS_DIR)/wou_cts.odb: $(CTS_DIR)/inputs.stamp $(PLACED_DEF)
	rm -f $(CTS_DIR)/wou_cts.*
	mkdir -p $(CTS_DIR)
	$(call layout_stage,cts,flow/cts.tcl,$(CTS_DIR))
	cat $(CTS_DIR)/cts.rpt $(CTS_DIR)/timing.rpt

cts: $(CTS_DIR)/wou_cts.odb

# ROUTING
$(ROUTE_DIR)/inputs.stamp: $(CTS_DIR)/wou_cts.odb FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(ROUTE_INPUTS)

$(ROUTE_DIR)/5_2_route.odb: $(ROUTE_DIR)/inputs.stamp $(CTS_DIR)/wou_cts.odb
	rm -f $(ROUTE_DIR)/5_*
	mkdir -p $(ROUTE_DIR)
	$(call layout_stage,route,flow/route.tcl,$(ROUTE_DIR))
	cat $(ROUTE_DIR)/route.rpt $(ROUTE_DIR)/timing.rpt

$(ROUTE_DIR)/5_2_route.spef: $(ROUTE_DIR)/5_2_route.odb

route: $(ROUTE_DIR)/5_2_route.odb

# ECO
$(ECO_DIR)/inputs.stamp: $(ROUTE_DIR)/5_2_route.odb FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS) $(ECO_SPEF)' $(ECO_INPUTS)

$(ECO_DIR)/wou_eco.odb: $(ECO_DIR)/inputs.stamp $(ROUTE_DIR)/5_2_route.odb
	rm -f $(ECO_DIR)/wou_eco.*
	mkdir -p $(ECO_DIR)
	$(call layout_stage,eco,flow/eco.tcl,$(ECO_DIR))
	cat $(ECO_DIR)/eco.rpt

eco: $(ECO_DIR)/wou_eco.odb

# FINAL
# Fill, the final database, DEF and netlist, then the GDS merged with the
# PDK's cell layouts. The register files have no layout and stay empty.
$(FINAL_DIR)/inputs.stamp: $(ECO_DIR)/wou_eco.odb FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(FINAL_INPUTS)

$(FINAL_DIR)/wou.odb: $(FINAL_DIR)/inputs.stamp $(ECO_DIR)/wou_eco.odb
	rm -f $(FINAL_DIR)/wou.*
	mkdir -p $(FINAL_DIR)
	$(call layout_stage,fill,flow/fill.tcl,$(FINAL_DIR))
	cat $(FINAL_DIR)/fill.rpt

$(FINAL_DIR)/wou.def $(FINAL_DIR)/wou.v: $(FINAL_DIR)/wou.odb

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/wou.gds: $(FINAL_DIR)/wou.def flow/gds.py
	rm -f $@
	$(GDS_PYTHON) flow/gds.py --def $< --out $@ --lyt $(GDS_LAYERS) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake.*' \
		> $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -n 1 $(FINAL_DIR)/gds.log

$(FINAL_DIR)/wou_final.png: $(FINAL_DIR)/wou.def flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }

final: $(FLOW_FINAL) $(FINAL_DIR)/wou_final.png

# SCAN CHAIN DEFINITIONS
# Traced from the final database, so that they and its netlist agree.
$(FINAL_DIR)/wou_scan.stil: $(FINAL_DIR)/wou.odb flow/scan_definitions.tcl $(FLOW_CONFIG)
	rm -f $@
	$(call layout_stage,scan_definitions,flow/scan_definitions.tcl,$(FINAL_DIR))
	cat $(FINAL_DIR)/scan_definitions.rpt

final: $(FINAL_DIR)/wou_scan.stil

# The three manufacturability rules on the final database. It always runs
# and fails on any count above zero.
check-rules: $(FINAL_DIR)/wou.odb flow/check_rules.tcl flow/clock_nets.tcl flow/wires.tcl
	@$(LAYOUT_ENV) $(PNR) flow/check_rules.tcl > $(FINAL_DIR)/check_rules.log 2>&1; \
		status=$$?; cat $(FINAL_DIR)/wou_rules.rpt 2>/dev/null || tail -n 20 $(FINAL_DIR)/check_rules.log; \
		tail -n 1 $(FINAL_DIR)/check_rules.log; exit $$status

# Static drop on the final database, from a current estimate scaled to the
# workload's power. It fails above the margin that config.tcl sets.
$(FINAL_DIR)/ir.rpt: $(FINAL_DIR)/wou.odb flow/ir.tcl $(FLOW_CONFIG) flow/constraints.tcl
	rm -f $@
	$(call layout_stage,ir,flow/ir.tcl,$(FINAL_DIR))
	cat $@

ir: $(FINAL_DIR)/ir.rpt

layout: final check-rules ir

# The picture is drawn by OpenROAD's own viewer without a display, since
# the router's tool draws none.
PICTURE ?= openroad -no_init -no_splash -exit

$(PLACE_DIR)/wou_place.png: $(PLACE_DEF) flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

place-picture: $(PLACE_DIR)/wou_place.png

# The README's picture: the routed design without its supply grid, scaled
LAYOUT_PICTURE := doc/images/$(PRODUCT)_layout.png

layout-picture: $(FINAL_DIR)/wou_final.png
	convert $< -resize 300x $(LAYOUT_PICTURE)

check-floorplan: $(PLACED_DEF) flow/check_floorplan.tcl flow/bands.tcl
	@$(LAYOUT_ENV) CHECK_DEF=$(abspath $(PLACED_DEF)) $(PNR) flow/check_floorplan.tcl > $(SCAN_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(FAIL|pass) |check|Error" $(SCAN_DIR)/check_floorplan.log; exit $$status

.PHONY: place-picture layout-picture spares scan cts route eco final check-rules ir layout

# CLOCK TREE PICTURE
# Every clock wire and clock cell of the final layout beside the scripted
# trunk alone, scaled down for the documents.
CONVERT ?= convert
CLOCK_PICTURE := doc/images/$(PRODUCT)_clock_tree.png

$(FINAL_DIR)/wou_clock_tree.png: $(FINAL_DIR)/wou.def flow/clock_picture.tcl
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $<) PICTURE_TREE=$(abspath $(FINAL_DIR))/clock_tree_all.png \
		PICTURE_TRUNK=$(abspath $(FINAL_DIR))/clock_tree_trunk.png QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/clock_picture.tcl > $(FINAL_DIR)/clock_picture.log 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/clock_picture.log; exit 1; }
	$(CONVERT) $(FINAL_DIR)/clock_tree_all.png $(FINAL_DIR)/clock_tree_trunk.png -bordercolor white -border 6 \
		+append -resize 800x $@

clock-picture: $(FINAL_DIR)/wou_clock_tree.png
	cp $< $(CLOCK_PICTURE)

.PHONY: clock-picture

# SPARE CELL PICTURE
# The final layout's cells and macros without wires, dimmed, with a red
# frame around each spare cluster, scaled down for the documents.
SPARE_PICTURE := doc/images/$(PRODUCT)_spares.png

$(FINAL_DIR)/wou_spares.png: $(FINAL_DIR)/wou.def flow/spare_picture.tcl $(FLOW_CONFIG)
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $<) PICTURE_CELLS=$(abspath $(FINAL_DIR))/spares_cells.png \
		PICTURE_SPARES=$(abspath $(FINAL_DIR))/spares_boxes.txt QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/spare_picture.tcl > $(FINAL_DIR)/spare_picture.log 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/spare_picture.log; exit 1; }
	$(CONVERT) $(FINAL_DIR)/spares_cells.png -modulate 60 -fill none -stroke red -strokewidth 3 \
		-draw "$$(cat $(FINAL_DIR)/spares_boxes.txt)" -resize 300x $@

spare-picture: $(FINAL_DIR)/wou_spares.png
	cp $< $(SPARE_PICTURE)

.PHONY: spare-picture

# PIN TRIAL
# One pin group's nets routed alone on the placed design, every other net
# held, with the group in the pin style that PIN_TRIAL_STYLE names. The
# target fails on router violations or a pin without access.
PIN_TRIAL_GROUP ?= port_0
PIN_TRIAL_STYLE ?=
PIN_TRIAL_DIR := $(FLOW)/pin_trial/$(PIN_TRIAL_GROUP)/$(PIN_TRIAL_STYLE)

ifeq ($(PRODUCT),wou)
pin-trial:
	@echo "pin-trial: $(PRODUCT) keeps the pins of its footprint and has no pin table" >&2; exit 1
else
pin-trial: $(PLACE_DEF) flow/pin_trial.tcl flow/pins.tcl $(FLOW_CONFIG) $(PRODUCT_PINS)
	$(if $(PIN_TRIAL_STYLE),,$(error PIN_TRIAL_STYLE names no pin style))
	mkdir -p $(PIN_TRIAL_DIR)
	@echo "pin trial, $(PIN_TRIAL_GROUP) in style $(PIN_TRIAL_STYLE), log in $(PIN_TRIAL_DIR)/pin_trial.log"
	@PIN_TRIAL_GROUP=$(PIN_TRIAL_GROUP) PIN_TRIAL_STYLE=$(PIN_TRIAL_STYLE) $(LAYOUT_ENV) $(PNR) flow/pin_trial.tcl \
		> $(PIN_TRIAL_DIR)/pin_trial.log 2>&1; \
		status=$$?; cat $(PIN_TRIAL_DIR)/pin_trial.rpt 2>/dev/null || tail -n 30 $(PIN_TRIAL_DIR)/pin_trial.log; \
		exit $$status
endif

.PHONY: pin-trial

# CONGESTION PICTURE
# The global routing cells still over capacity after the router's own
# congestion repair, over the macros: yellow 1 to 2 tracks over, orange 3
# to 4, red 5 or more.
CONGESTION_PICTURE := doc/images/$(PRODUCT)_congestion.png
CONGESTION_PIXELS := 600

$(ROUTE_DIR)/congestion.png: $(ROUTE_DIR)/5_2_route.odb flow/congestion_picture.py
	$(CONVERT) -size $(CONGESTION_PIXELS)x$(CONGESTION_PIXELS) xc:white \
		-draw "$$(python3 flow/congestion_picture.py --report $(ROUTE_DIR)/congestion_repaired.rpt \
			--floorplan $(FLOORPLAN_DIR)/floorplan.rpt --pixels $(CONGESTION_PIXELS))" \
		-fill none -stroke black -draw "rectangle 0,0 $$(( $(CONGESTION_PIXELS) - 1 )),$$(( $(CONGESTION_PIXELS) - 1 ))" \
		-resize 300x $@

congestion-picture: $(ROUTE_DIR)/congestion.png
	cp $< $(CONGESTION_PICTURE)

.PHONY: congestion-picture
