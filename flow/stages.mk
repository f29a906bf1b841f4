# LAYOUT STAGES
# Floorplan, power grid, rule overlay and scan swap make one target, each
# script reading the checkpoint of the one before. Every stage reruns when
# the hash of its inputs changes.
FLOORPLAN_DIR := $(FLOW)/floorplan
PLACE_DIR := $(FLOW)/place
LAYOUT_ENV := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW)) \
	FLOW_NETLIST=$(abspath $(SYNTH_DIR)/$(TOP).v) FLOW_SDC=$(abspath $(FUNC_SDC))
LAYOUT_SETTINGS := $(THREADS) $(FLOW_HOME) $(TOOL_VERSIONS)
FLOORPLAN_STAGES := floorplan pdn overlay scan_swap
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v flow/config.tcl $(addprefix flow/,$(addsuffix .tcl,$(FLOORPLAN_STAGES)))
PLACE_INPUTS := $(FLOORPLAN_DIR)/4_scan.odb flow/config.tcl flow/bands.tcl flow/place.tcl \
	$(FUNC_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl

PLACED_DEF := $(PLACE_DIR)/wou_place.def
FLOW_LAST_NETLIST := $(PLACE_DIR)/wou_place.v

$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_DIR)/$(TOP).v FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(FLOORPLAN_INPUTS)

$(FLOORPLAN_DIR)/4_scan.odb: $(FLOORPLAN_DIR)/inputs.stamp
	rm -f $(FLOORPLAN_DIR)/*.odb $(FLOORPLAN_DIR)/*.def
	@for stage in $(FLOORPLAN_STAGES); do \
		echo "layout stage $$stage, log in $(FLOORPLAN_DIR)/$$stage.log"; \
		$(LAYOUT_ENV) $(PNR) flow/$$stage.tcl > $(FLOORPLAN_DIR)/$$stage.log 2>&1 \
			|| { tail -n 30 $(FLOORPLAN_DIR)/$$stage.log; exit 1; }; \
	done
	cat $(FLOORPLAN_DIR)/floorplan.rpt $(FLOORPLAN_DIR)/pdn.rpt $(FLOORPLAN_DIR)/overlay.rpt $(FLOORPLAN_DIR)/scan_swap.rpt

floorplan: $(FLOORPLAN_DIR)/4_scan.odb

$(PLACE_DIR)/inputs.stamp: $(FLOORPLAN_DIR)/4_scan.odb FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(PLACE_INPUTS)

$(PLACED_DEF): $(PLACE_DIR)/inputs.stamp $(FLOORPLAN_DIR)/4_scan.odb
	rm -f $(PLACE_DIR)/wou_place.*
	@echo "placement, log in $(PLACE_DIR)/place.log"
	@$(LAYOUT_ENV) $(PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -n 30 $(PLACE_DIR)/place.log; exit 1; }
	cat $(PLACE_DIR)/place.rpt $(PLACE_DIR)/timing.rpt

$(FLOW_LAST_NETLIST): $(PLACED_DEF)

place: $(PLACED_DEF)

# The placement stage runs global placement, repair and legalization in one
# session, so the flow through global placement is the whole stage.
place-global: place

# The picture is drawn by OpenROAD's own viewer without a display, since
# the router's tool draws none.
PICTURE ?= openroad -no_init -no_splash -exit

$(PLACE_DIR)/wou_place.png: $(PLACED_DEF) flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

place-picture: $(PLACE_DIR)/wou_place.png

check-floorplan: $(PLACED_DEF) flow/check_floorplan.tcl flow/bands.tcl
	@$(LAYOUT_ENV) $(PNR) flow/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(FAIL|pass) |check|Error" $(PLACE_DIR)/check_floorplan.log; exit $$status

.PHONY: place-picture
