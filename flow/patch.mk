# METAL-ONLY PATCH
# The current release's layout, rebuilt by the stages of flow/stages.mk and
# held to its checksums, is the base. A functional change stands in eco/ as
# patches to the RTL (rtl.patch) and the bench (bench.patch), which are
# applied to a copy. The patch
# stages synthesize the copy, compare it with the base netlist, connect
# spare cells of the base and route only the nets whose pins changed. Every
# later target of the release (views, sign-off, own checks) then runs with
# PATCH_VARIABLES, which point the build folders at the patched design.
# Both products take the same change: the patched sources and their
# synthesis are shared, in wou's patch folder, and each product patches
# its own base layout in a folder of its own.
PATCH := $(PRODUCT_BUILD)/patch
PATCH_SHARED := $(BUILD)/patch
PATCH_SRC := $(PATCH_SHARED)/src
PATCH_FLOW := $(PATCH)/flow
PATCH_SYNTH_DIR := $(PATCH_SHARED)/flow/synth
PATCH_SYNTH := $(PATCH_SYNTH_DIR)/$(TOP).v
PATCH_MAP := $(PATCH)/map
PATCH_LAYOUT := $(PATCH)/layout
PATCH_FINAL_DIR := $(PATCH_FLOW)/final
BASE_FINAL_DIR := $(PRODUCT_BUILD)/flow/final
PATCH_FILES := $(wildcard eco/rtl.patch eco/bench.patch)
PATCH_CONFIG := signoff/$(PRODUCT)_eco.toml
PATCH_BASE_SUMS := eco/base.sha256
PATCH_BASE_TARGET := final

# METAL REVISION 2
# Release 1.5.2 is a second metal-only change, on the first patch's layout
# (release 1.5.1), which is held to checksums of its own in the same file.
# Its patches are applied after the first ones. SPIN=1 builds release
# 1.5.1 alone, as the base of release 1.5.2. Each spin has its own folders,
# and the patch configurations in signoff/ serve the current release.
SPIN ?= 2
ifeq ($(SPIN),2)
PATCH := $(PRODUCT_BUILD)/patch2
PATCH_SHARED := $(BUILD)/patch2
PATCH_SRC := $(PATCH_SHARED)/src
PATCH_FLOW := $(PATCH)/flow
PATCH_SYNTH_DIR := $(PATCH_SHARED)/flow/synth
PATCH_SYNTH := $(PATCH_SYNTH_DIR)/$(TOP).v
PATCH_MAP := $(PATCH)/map
PATCH_LAYOUT := $(PATCH)/layout
PATCH_FINAL_DIR := $(PATCH_FLOW)/final
BASE_FINAL_DIR := $(PRODUCT_BUILD)/patch/flow/final
PATCH_FILES += eco/rtl_2.patch eco/bench_2.patch
PATCH_BASE_TARGET := SPIN=1 patch
PATCH_SYNTH_FIRST := SPIN=1 patch-synth
endif

# Spare kinds that the mapping may use, with their cells, and the prefix
# of the patch's new nets
PATCH_KINDS := INV=INVx2_ASAP7_75t_R NAND2=NAND2x1_ASAP7_75t_R NOR2=NOR2x1_ASAP7_75t_R XOR2=XOR2x1_ASAP7_75t_R \
	BUF=BUFx2_ASAP7_75t_R BUF4=BUFx4_ASAP7_75t_L SDFH=SDFHx1_ASAP7_75t_R
PATCH_NET_PREFIX := patch_n

# New registers of the change and the spare flops that take them
PATCH_BINDING := eco/binding_$(PRODUCT).txt
# A new net gets spare buffers beyond 40 um from driver to load, because
# the x1 and x2 spares give slow edges on longer wires of M2 and M3 alone.
PATCH_REPEAT_UM := 40
# Lowest layer that a base net losing a pin may not use, since such a net
# is routed again whole. The early nets of the release scheduler's
# eligibility, where the hold goes in without a cost in slack, run on M5
# and M6, so the patch holds V6 and the layers above; M7 keeps the clock
# trunks and reserved tracks, M8 and M9 the supply.
PATCH_HELD_FROM := V6
# Units in which no point may stay undecided, with their higher step limit
PATCH_STRICT_UNITS := u_completion.u_release u_regs
PATCH_STRICT_RLIMIT := 120000000
# Points that may still differ after the insertion, each mapped on its own
PATCH_MAX_CHANGED := 16
# Setup slack of the base for the choice of the insertion points
PATCH_SLACK_SPEF := $(FLOW)/route/5_2_route.spef
PATCH_MAP_SETTINGS = $(PATCH_REPEAT_UM) $(PATCH_HELD_FROM) $(PATCH_STRICT_UNITS) $(PATCH_STRICT_RLIMIT) $(PATCH_MAX_CHANGED) \
	$(TOOL_VERSIONS)

# Metal revision bits, each a pair of tie cells of which one drives the ID
# register's read path. A new revision moves a bit's loads to the other tie.
PATCH_REVISION_BITS := $(foreach bit,0 1 2 3,u_regs.u_revision_$(bit))

PATCH_ENV := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(PATCH_FLOW)) \
	PATCH_DIR=$(abspath $(PATCH_LAYOUT)) PATCH_FINAL_DIR=$(abspath $(PATCH_FINAL_DIR)) PATCH_NET_PREFIX=$(PATCH_NET_PREFIX)

# The solver's bound a point is a count of its own steps, not a time, so
# that a busy machine leaves the same points undecided. 12 million steps
# are about 2 s of one otherwise idle core.
PATCH_SOLVER_JOBS ?= 8
PATCH_SOLVER_RLIMIT := 12000000
# The step count of a query depends on the solver's build
SOLVER_VERSION = $(shell z3 --version)

PATCH_VARIABLES = FLOW=$(PATCH_FLOW) SYNTH_DIR=$(PATCH_SYNTH_DIR) CHECKS_OUT=$(PATCH)/checks SIGNOFF_OUT=$(PATCH)/signoff \
	HANDOFF_DIR=$(PATCH)/handoff CHECK_LEF=$(PATCH)/handoff/$(TOP).lef SIGNOFF_CONFIG=$(PATCH_CONFIG) \
	DESIGN_JSON=$(PATCH_SRC)/design.json HANDOFF_MASKS=$(PATCH)/checks/mask-layers/masks.txt

.PHONY: patch patch-base-check patch-base-record patch-sources patch-synth patch-map patch-layout patch-final

# BASE
# The base must be the current release's final netlist and DEF of the
# product byte for byte. The check stands outside the patch's own rules, so
# that the own checks of the patched design (PATCH_VARIABLES) run it too.
# Each product has its own two lines in the checksum file.
patch-base-check:
	$(call require,$(PATCH_BASE_SUMS) $(BASE_FINAL_DIR)/$(TOP).def $(BASE_FINAL_DIR)/$(TOP).v)
	@echo "base layout of $(PRODUCT) against $(PATCH_BASE_SUMS):"
	@grep -E "  $(BASE_FINAL_DIR)/$(TOP)\.(def|v)$$" $(PATCH_BASE_SUMS) > $(BUILD)/base-$(PRODUCT).sha256 || true
	@[ "$$(wc -l < $(BUILD)/base-$(PRODUCT).sha256)" -eq 2 ] \
		|| { echo "FAIL $(PATCH_BASE_SUMS) holds no checksums of $(BASE_FINAL_DIR)" >&2; exit 1; }
	@sha256sum --check --strict $(BUILD)/base-$(PRODUCT).sha256 || { echo "FAIL the base is not the released layout" >&2; exit 1; }

# A new release's clean sign-off build records the product's checksums for
# the next metal-only change, keeping the other product's.
patch-base-record:
	$(call require,$(BASE_FINAL_DIR)/$(TOP).def $(BASE_FINAL_DIR)/$(TOP).v)
	touch $(PATCH_BASE_SUMS)
	grep -v -E "  $(BASE_FINAL_DIR)/$(TOP)\.(def|v)$$" $(PATCH_BASE_SUMS) > $(PATCH_BASE_SUMS).part || true
	sha256sum $(BASE_FINAL_DIR)/$(TOP).def $(BASE_FINAL_DIR)/$(TOP).v >> $(PATCH_BASE_SUMS).part
	mv $(PATCH_BASE_SUMS).part $(PATCH_BASE_SUMS)
	cat $(PATCH_BASE_SUMS)

# The patch is built from the base's folders only. With PATCH_VARIABLES
# the folders of flow/stages.mk are the patched design's, which no stage
# may build, so the rules below are left out.
ifneq ($(abspath $(FLOW)),$(abspath $(PATCH_FLOW)))

# SOURCES
# The stamps of the two stages that empty their folders lie beside them.
$(PATCH_SHARED)/src.stamp: FORCE
	@scripts/stamp.sh $@ '' $(PATCH_FILES) scripts/patch_sources.sh design.json \
		$(RTL_FILES) $(sort $(wildcard tb/* model/*.sv model/sram/*.v))

$(PATCH_SRC)/design.json: $(PATCH_SHARED)/src.stamp
	@[ -n "$(PATCH_FILES)" ] || { echo "FAIL eco/ holds no rtl.patch or bench.patch, so there is no change to apply" >&2; exit 1; }
	scripts/patch_sources.sh $(PATCH_SRC) $(PATCH_FILES)

patch-sources: $(PATCH_SRC)/design.json

# SYNTHESIS
# The patched copy goes through the same synthesis as the base.
patch-synth: patch-sources
	$(if $(PATCH_SYNTH_FIRST),@$(MAKE) --no-print-directory $(PATCH_SYNTH_FIRST))
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(PATCH_SYNTH_DIR) DESIGN_JSON=$(PATCH_SRC)/design.json

# CONE COMPARISON AND MAPPING
$(PATCH_MAP)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ '$(PATCH_KINDS) $(PATCH_NET_PREFIX) $(PATCH_REVISION_BITS) $(PATCH_SOLVER_RLIMIT) $(SOLVER_VERSION) $(PATCH_MAP_SETTINGS)' \
		$(BASE_FINAL_DIR)/$(TOP).v $(BASE_FINAL_DIR)/$(TOP).def $(PATCH_SYNTH) flow/patch_cones.py flow/patch_slack.tcl \
		$(wildcard $(PATCH_BINDING)) $(PATCH_SLACK_SPEF) $(FUNC_SDC) $(SLOW_LIBS) $(MACRO_LIBS)

$(PATCH_MAP)/patch.tcl: $(PATCH_MAP)/inputs.stamp
	rm -rf $(PATCH_MAP)/*.smt2 $(PATCH_MAP)/patch.rpt $@
	@echo "cone comparison, log in $(PATCH_MAP)/patch.log"
	@python3 flow/patch_cones.py --base $(BASE_FINAL_DIR)/$(TOP).v --new $(PATCH_SYNTH) --def $(BASE_FINAL_DIR)/$(TOP).def \
		$(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --lef ,$(GDS_LEFS)) \
		--hold test_mode=0 --hold scan_en=0 --spare-prefix spare_ $(addprefix --spare-cell ,$(PATCH_KINDS)) \
		--net-prefix $(PATCH_NET_PREFIX) $(addprefix --revision ,$(PATCH_REVISION_BITS)) \
		--binding $(PATCH_BINDING) --held-from $(PATCH_HELD_FROM) --repeat-um $(PATCH_REPEAT_UM) \
		--max-changed $(PATCH_MAX_CHANGED) $(addprefix --strict-unit ,$(PATCH_STRICT_UNITS)) \
		--strict-rlimit $(PATCH_STRICT_RLIMIT) --slack-spef $(PATCH_SLACK_SPEF) --slack-sdc $(FUNC_SDC) \
		--slack-command '$(PATCH_ENV) $(PNR) flow/patch_slack.tcl' \
		--jobs $(PATCH_SOLVER_JOBS) --solver-rlimit $(PATCH_SOLVER_RLIMIT) \
		--workdir $(PATCH_MAP) --tcl $@.part --report $(PATCH_MAP)/patch.rpt > $(PATCH_MAP)/patch.log 2>&1 \
		|| { tail -n 20 $(PATCH_MAP)/patch.log; exit 1; }
	rm -f $(PATCH_MAP)/*.smt2
	mv $@.part $@
	grep -v "^    " $(PATCH_MAP)/patch.rpt

patch-map: $(PATCH_MAP)/patch.tcl

# SPARE CONNECTIONS AND ROUTING
# The base database gets the patch's connections; a scratch session then
# holds every other net as fixed metal and routes the changed nets, whose
# wiring is spliced into the connected DEF.
$(PATCH)/layout.stamp: $(PATCH_MAP)/patch.tcl FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_SETTINGS)' $(BASE_FINAL_DIR)/$(TOP).odb $(PATCH_MAP)/patch.tcl $(FLOW_CONFIG) \
		flow/patch_config.tcl flow/patch_connect.tcl flow/patch_route.tcl flow/patch_splice.py

$(PATCH_LAYOUT)/spliced.def: $(PATCH)/layout.stamp
	rm -rf $(PATCH_LAYOUT)
	mkdir -p $(PATCH_LAYOUT)
	@echo "patch stage connect, log in $(PATCH_LAYOUT)/connect.log"
	@$(PATCH_ENV) PATCH_BASE_DB=$(abspath $(BASE_FINAL_DIR))/$(TOP).odb PATCH_CONNECTIONS=$(abspath $(PATCH_MAP))/patch.tcl \
		$(PNR) flow/patch_connect.tcl > $(PATCH_LAYOUT)/connect.log 2>&1 || { tail -n 30 $(PATCH_LAYOUT)/connect.log; exit 1; }
	@echo "patch stage route, log in $(PATCH_LAYOUT)/route.log"
	@$(PATCH_ENV) $(PNR) flow/patch_route.tcl > $(PATCH_LAYOUT)/route.log 2>&1 || { tail -n 30 $(PATCH_LAYOUT)/route.log; exit 1; }
	python3 flow/patch_splice.py $(PATCH_LAYOUT)/connected.def $(PATCH_LAYOUT)/routed_changed.def \
		$(PATCH_LAYOUT)/changed_nets.txt $@
	cat $(PATCH_LAYOUT)/connect.rpt $(PATCH_LAYOUT)/route.rpt

patch-layout: $(PATCH_LAYOUT)/spliced.def

# FINAL
# The patched database, DEF and netlist, the GDS merged as for the base,
# and the scan chain definitions traced again.
$(PATCH_FINAL_DIR)/$(TOP).odb: $(PATCH_LAYOUT)/spliced.def flow/patch_final.tcl
	rm -rf $(PATCH_FINAL_DIR)
	mkdir -p $(PATCH_FINAL_DIR)
	@$(PATCH_ENV) $(PNR) flow/patch_final.tcl > $(PATCH_LAYOUT)/final.log 2>&1 || { tail -n 30 $(PATCH_LAYOUT)/final.log; exit 1; }

$(PATCH_FINAL_DIR)/$(TOP).def $(PATCH_FINAL_DIR)/$(TOP).v: $(PATCH_FINAL_DIR)/$(TOP).odb

$(PATCH_FINAL_DIR)/$(TOP).gds: $(PATCH_FINAL_DIR)/$(TOP).odb $(PATCH_FINAL_DIR)/$(TOP).def flow/gds.py
	rm -f $@
	$(GDS_PYTHON) flow/gds.py --def $(PATCH_FINAL_DIR)/$(TOP).def --out $@ --lyt $(GDS_LAYERS) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake.*' \
		> $(PATCH_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(PATCH_FINAL_DIR)/gds.log; exit 1; }
	tail -n 1 $(PATCH_FINAL_DIR)/gds.log

$(PATCH_FINAL_DIR)/$(TOP)_scan.stil: $(PATCH_FINAL_DIR)/$(TOP).odb flow/scan_definitions.tcl $(FLOW_CONFIG)
	rm -f $@
	@$(PATCH_ENV) $(PNR) flow/scan_definitions.tcl > $(PATCH_FINAL_DIR)/scan_definitions.log 2>&1 \
		|| { tail -n 30 $(PATCH_FINAL_DIR)/scan_definitions.log; exit 1; }
	cat $(PATCH_FINAL_DIR)/scan_definitions.rpt

$(PATCH_FINAL_DIR)/ir.rpt: $(PATCH_FINAL_DIR)/$(TOP).odb flow/ir.tcl $(FLOW_CONFIG) flow/constraints.tcl
	rm -f $@
	@$(PATCH_ENV) $(PNR) flow/ir.tcl > $(PATCH_FINAL_DIR)/ir.log 2>&1 || { tail -n 30 $(PATCH_FINAL_DIR)/ir.log; exit 1; }
	cat $@

patch-final: $(PATCH_FINAL_DIR)/$(TOP).gds $(PATCH_FINAL_DIR)/$(TOP)_scan.stil $(PATCH_FINAL_DIR)/ir.rpt

# The whole patch from the base layout on, with its own checks
patch: patch-synth
	@$(MAKE) --no-print-directory $(PATCH_BASE_TARGET)
	@$(MAKE) --no-print-directory patch-base-check
	@$(MAKE) --no-print-directory patch-final
	@$(MAKE) --no-print-directory $(PATCH_VARIABLES) check-held-wiring check-mask-layers


# PATCH PICTURE
# The whole layout, dimmed, with a frame around the patch, beside the
# patch's area with its rerouted nets, and the used spare cells and revision
# ties framed.
PATCH_PICTURE := doc/images/wou_patch.png

$(PATCH_FINAL_DIR)/wou_patch.png: $(PATCH_FINAL_DIR)/$(TOP).def $(PATCH_LAYOUT)/changed_nets.txt flow/patch_picture.tcl
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $<) PICTURE_NETS=$(abspath $(PATCH_LAYOUT))/changed_nets.txt \
		PICTURE_WHOLE=$(abspath $(PATCH_FINAL_DIR))/patch_whole.png PICTURE_ZOOM=$(abspath $(PATCH_FINAL_DIR))/patch_zoom.png \
		PICTURE_BOXES=$(abspath $(PATCH_FINAL_DIR))/patch_boxes.txt QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/patch_picture.tcl > $(PATCH_FINAL_DIR)/patch_picture.log 2>&1 \
		|| { tail -n 20 $(PATCH_FINAL_DIR)/patch_picture.log; exit 1; }
	$(CONVERT) $(PATCH_FINAL_DIR)/patch_whole.png -modulate 60 -fill none -stroke red -strokewidth 3 \
		-draw "$$(grep '^whole' $(PATCH_FINAL_DIR)/patch_boxes.txt | cut -d' ' -f2-)" -resize x600 $(PATCH_FINAL_DIR)/patch_whole_framed.png
	$(CONVERT) $(PATCH_FINAL_DIR)/patch_zoom.png -fill none -stroke red -strokewidth 3 \
		-draw "$$(grep '^zoom' $(PATCH_FINAL_DIR)/patch_boxes.txt | cut -d' ' -f2- | tr '\n' ' ')" \
		-resize x600 $(PATCH_FINAL_DIR)/patch_zoom_framed.png
	$(CONVERT) $(PATCH_FINAL_DIR)/patch_whole_framed.png $(PATCH_FINAL_DIR)/patch_zoom_framed.png \
		-bordercolor white -border 6 +append $@

patch-picture: $(PATCH_FINAL_DIR)/wou_patch.png
	cp $< $(PATCH_PICTURE)

.PHONY: patch-picture

endif
