# OWN CHECKS
# Checks of what the sign-off command does not measure. Layout inputs are
# never rebuilt from here, because that would run the whole flow: a target
# whose input is missing fails and names it.
CHECKS_OUT := $(PRODUCT_BUILD)/checks
CHECK_FINAL_DIR := $(FLOW)/final
CHECK_DEF := $(CHECK_FINAL_DIR)/$(TOP).def
CHECK_DB := $(CHECK_FINAL_DIR)/$(TOP).odb
CHECK_NETLIST := $(CHECK_FINAL_DIR)/$(TOP).v
CHECK_CHAINS := $(CHECK_FINAL_DIR)/$(TOP)_scan.stil
SCAN_CHAIN_COUNT := 16
SLVT_LIMIT_PCT := 28
CHECK_ENV := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW)) FLOW_PRODUCT=$(PRODUCT)

.PHONY: reset-x reset-x-rtl reset-x-synth reset-x-final scan-shift check-clock-tree \
	check-slvt check-density check-rules-count check-clock-slew own-checks unit-egress

# $(call require,FILES) stops the recipe when an input is missing.
define require
@for file in $(1); do \
	[ -r "$$file" ] || { echo "$@: input missing: $$file" >&2; exit 1; }; \
done
endef

# $(call run_sim,COMMAND,FILE_LIST,TOP,LOG,PASS_LINE) runs a bench and
# passes only on exit status 0, the pass line and no failure line.
define run_sim
@echo "$@: simulating, log in $(4)"
@$(1) -f $(2) --top $(3) > $(4) 2>&1; status=$$?; \
	grep -E "FAIL|^chain |rose|checked|passed" $(4) | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -qx "$(5)" $(4) || grep -q "FAIL" $(4); then \
		tail -n 5 $(4); echo "$@: FAIL" >&2; exit 1; \
	fi; \
	echo "$@: pass"
endef

# CELL MODELS
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS_OUT)/cells

$(CELL_MODELS)/cells.f: checks/cell_models.sh
	checks/cell_models.sh $(CELL_MODEL_DIR) $(CELL_MODELS)

# RESET WITH UNKNOWN START
# The RTL and the synthesized netlist, with the register file models and
# every flop starting unknown.
RESET_DIR := $(CHECKS_OUT)/reset-x
RESET_BENCH := tests/reset/wou_reset_x_tb.sv
MACRO_MODELS := $(wildcard model/sram/*.v)
RESET_NETLIST := $(SYNTH_DIR)/$(TOP).v

reset-x: reset-x-rtl reset-x-synth

# The RTL instantiates the clock gate and the tie cells of the kit. The
# bench expects the ID that the checked RTL's constants give.
RTL_CELL_MODELS := $(wildcard model/cells/*.v)
RESET_ID = $(shell tclsh scripts/id_value.tcl $(filter %/wou_regs.sv,$(RTL_FILES)))
RESET_SIM_ARGS = +id=$(or $(RESET_ID),missing)

reset-x-rtl: $(RTL_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS) $(RESET_BENCH)
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS) $(RESET_BENCH) > $(RESET_DIR)/rtl.f
	$(call run_sim,$(SIM_RTL) $(RESET_SIM_ARGS),$(RESET_DIR)/rtl.f,wou_reset_x_tb,$(RESET_DIR)/rtl.log,RESET X PASS)

reset-x-synth: $(RESET_NETLIST) $(CELL_MODELS)/cells.f $(MACRO_MODELS) $(RESET_BENCH)
	@mkdir -p $(RESET_DIR)
	@{ cat $(CELL_MODELS)/cells.f; printf '%s\n' $(MACRO_MODELS) $(RESET_NETLIST) $(RESET_BENCH); } > $(RESET_DIR)/synth.f
	$(call run_sim,$(SIM_GATES) $(RESET_SIM_ARGS),$(RESET_DIR)/synth.f,wou_reset_x_tb,$(RESET_DIR)/synth.log,RESET X PASS)

# The final netlist carries the stitched chains, so scan_out is checked
# behind their test_mode gates.
reset-x-final: $(CELL_MODELS)/cells.f $(MACRO_MODELS) $(RESET_BENCH)
	$(call require,$(CHECK_NETLIST))
	@mkdir -p $(RESET_DIR)
	@{ cat $(CELL_MODELS)/cells.f; printf '%s\n' $(MACRO_MODELS) $(CHECK_NETLIST) $(RESET_BENCH); } > $(RESET_DIR)/final.f
	$(call run_sim,$(SIM_GATES) $(RESET_SIM_ARGS),$(RESET_DIR)/final.f,wou_reset_x_tb,$(RESET_DIR)/final.log,RESET X PASS)

# EGRESS UNIT BENCH
# UNIT_RTL names another RTL folder, such as a copy with a planted fault.
UNIT_RTL ?= rtl

unit-egress: tests/unit/run_egress.sh tests/unit/wou_egress_tb.sv
	@SIM_RTL="$(SIM_RTL)" UNIT_BUILD=$(CHECKS_OUT)/unit tests/unit/run_egress.sh $(UNIT_RTL)

# SCAN SHIFT
# The chains come from the hand-off definitions, and every cell they name
# is checked in the netlist.
SCAN_SHIFT_DIR := $(CHECKS_OUT)/scan-shift
SCAN_BENCH := tests/scan/wou_scan_shift_tb.sv

scan-shift: $(CELL_MODELS)/cells.f $(MACRO_MODELS) $(SCAN_BENCH) tests/scan/chain_header.tcl
	$(call require,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@mkdir -p $(SCAN_SHIFT_DIR)
	tclsh tests/scan/chain_header.tcl $(CHECK_CHAINS) $(SCAN_SHIFT_DIR)/wou_scan_chains.svh $(SCAN_CHAIN_COUNT)
	@{ echo "+incdir+$(SCAN_SHIFT_DIR)"; cat $(CELL_MODELS)/cells.f; \
		printf '%s\n' $(MACRO_MODELS) $(CHECK_NETLIST) $(SCAN_BENCH); } > $(SCAN_SHIFT_DIR)/files.f
	$(call run_sim,$(SIM_GATES),$(SCAN_SHIFT_DIR)/files.f,wou_scan_shift_tb,$(SCAN_SHIFT_DIR)/shift.log,SCAN SHIFT PASS)

# CLOCK TREE
# Parasitics come from the extraction that CLOCK_PARASITICS names, never
# from a choice by file dates: sign-off's (the default, which make signoff
# writes ahead of these checks) or the hand-off views' own, which make
# builds from the final database. Each extraction gives figures of its own
# (1.8 ps of skew apart on one layout). The check fails without the sign-off
# parasitics or where they are older than the final DEF.
CLOCK_DIR := $(CHECKS_OUT)/clock-tree
CLOCK_MODES := func shift
CLOCK_CORNERS := SS FF
CLOCK_PARASITICS ?= signoff
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).txt))

$(CLOCK_DIR)/%.txt: FORCE checks/clock_tree.tcl $(FLOW_CONFIG)
	@rm -f $@ $@.part
	$(call require,$(CHECK_DEF))
	@mkdir -p $(CLOCK_DIR)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	case "$(CLOCK_PARASITICS)" in \
	signoff) spef=$(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef; \
		[ -r $$spef ] || { echo "FAIL no sign-off parasitics $$spef: run the sign-off on this layout first" >&2; exit 1; }; \
		[ $$spef -nt $(CHECK_DEF) ] || { echo "FAIL $$spef is older than $(CHECK_DEF)" >&2; exit 1; };; \
	handoff) spef=$(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
		$(MAKE) --no-print-directory $$spef || exit 1;; \
	*) echo "FAIL CLOCK_PARASITICS is $(CLOCK_PARASITICS), not signoff or handoff" >&2; exit 1;; \
	esac; \
	echo "clock tree $$mode $$corner, parasitics $$spef"; \
	$(CHECK_ENV) CHECK_DEF=$(CHECK_DEF) CHECK_SDC=constraints/$(TOP)_$$mode.sdc CHECK_MODE=$$mode \
		CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_REPORT=$@.part \
		$(PNR) checks/clock_tree.tcl > $(CLOCK_DIR)/$*.log 2>&1; status=$$?; \
	grep -E "^(func|shift|FAIL|clock tree|Error)" $(CLOCK_DIR)/$*.log; \
	[ $$status -eq 0 ] && mv $@.part $@

check-clock-tree: $(CLOCK_REPORTS)

# SLVT SHARE
check-slvt: checks/vt_share.tcl
	$(call require,$(CHECK_DEF))
	@mkdir -p $(CHECKS_OUT)
	@$(CHECK_ENV) CHECK_DEF=$(CHECK_DEF) CHECK_SLVT_LIMIT=$(SLVT_LIMIT_PCT) \
		$(PNR) checks/vt_share.tcl > $(CHECKS_OUT)/slvt.log 2>&1; status=$$?; \
	grep -E "^(standard|  |SLVT|FAIL|Error)" $(CHECKS_OUT)/slvt.log; exit $$status

# UTILIZATION AND BAND DENSITY
check-density: checks/density.tcl flow/bands.tcl
	$(call require,$(CHECK_DEF))
	@mkdir -p $(CHECKS_OUT)
	@$(CHECK_ENV) CHECK_DEF=$(CHECK_DEF) $(PNR) checks/density.tcl > $(CHECKS_OUT)/density.log 2>&1; status=$$?; \
	sed -n '/^fill cells/,$$p' $(CHECKS_OUT)/density.log | grep -v "^\[INFO"; exit $$status

# MANUFACTURABILITY RULES
# The rule script writes its report beside the database it reads, so it
# reads a link in our own folder and leaves the layout's folder alone.
RULES_DIR := $(CHECKS_OUT)/rules

check-rules-count: checks/rule_counts.tcl flow/check_rules.tcl flow/clock_nets.tcl
	$(call require,$(CHECK_DB))
	@rm -rf $(RULES_DIR)
	@mkdir -p $(RULES_DIR)
	@ln -s $(abspath $(CHECK_DB)) $(RULES_DIR)/$(TOP).odb
	@$(CHECK_ENV) CHECK_DB=$(abspath $(RULES_DIR))/$(TOP).odb $(PNR) flow/check_rules.tcl \
		> $(RULES_DIR)/rules.log 2>&1; \
	echo "rule script on $(CHECK_DB): exit status $$?, log in $(RULES_DIR)/rules.log"
	@tclsh checks/rule_counts.tcl $(RULES_DIR)/$(TOP)_rules.rpt

# CLOCK-PATH SLEW
# No script measures a clock-path slew limit yet, so one that appears in
# the constraints fails here until it is measured.
CHECK_SDC_FILES ?= $(wildcard constraints/*.sdc)

check-clock-slew:
	@[ -n "$(CHECK_SDC_FILES)" ] || { echo "$@: no constraints found" >&2; exit 1; }
	$(call require,$(CHECK_SDC_FILES))
	@if grep -n -- "set_max_transition.*-clock_path" $(CHECK_SDC_FILES); then \
		echo "FAIL a clock-path slew limit is set, and no script measures it" >&2; exit 1; \
	fi
	@echo "no clock-path slew limit (set_max_transition -clock_path) in $(CHECK_SDC_FILES), so none is measured"

# SUMMARY
OWN_CHECKS := unit-egress reset-x reset-x-final scan-shift check-clock-tree check-slvt check-density check-rules-count check-clock-slew

own-checks:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/summary.txt
	@for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then result=pass; else result=FAIL; fi; \
		printf '%-20s %s\n' $$check $$result >> $(CHECKS_OUT)/summary.txt; \
	done; \
	echo "=== summary"; cat $(CHECKS_OUT)/summary.txt; \
	! grep -q FAIL $(CHECKS_OUT)/summary.txt

# RESERVED TRACKS AND PINS OF THE ABSTRACT
# The hand-off abstract comes from make handoff, which make signoff runs
# ahead of these checks.
CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef

check-lef: checks/lef_tracks.tcl $(FLOW_CONFIG)
	$(call require,$(CHECK_LEF) $(CHECK_DEF))
	@mkdir -p $(CHECKS_OUT)
	@$(CHECK_ENV) CHECK_LEF=$(CHECK_LEF) CHECK_DEF=$(CHECK_DEF) tclsh checks/lef_tracks.tcl \
		> $(CHECKS_OUT)/lef.log 2>&1; status=$$?; \
	cat $(CHECKS_OUT)/lef.log; exit $$status

.PHONY: check-lef
OWN_CHECKS += check-lef

# RELEASE BASES
# Each product's final netlist and DEF must keep the checksums of its
# base release (wou release 1.4's, wou_square release 1.5's) while the
# scripts that both products share change, because the metal-only
# revisions start from them.
OWN_CHECKS += patch-base-check

# METAL-ONLY PATCH
-include checks/patch_checks.mk
