# Every command line of the team's tools. The Makefile and flow/stages.mk
# call these variables and never the tools by name:
#   SYNTH        synthesis; SYNTH_RUN builds $(SYNTH_DIR)/$(TOP).v from the RTL
#   PNR          place and route in batch, 4 threads: $(PNR) [-log FILE] SCRIPT.tcl
#                (OpenROAD commands and Tcl)
#   SIM          simulator, compiles and runs: $(SIM) -f FILES.f --top TB
#   SIM_RTL, SIM_GATES  the same in four states for own benches, on RTL and
#                on netlists with the PDK's cell models
#   EQCHECK      equivalence checker; EQUIVALENCE_RUN proves $(EQ_NETLIST) against the RTL
#   TOOL_VERSIONS  the four versions, part of every stage's stamp

THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim --threads $(THREADS)
EQCHECK = eqcheck

TOOL_VERSIONS = $(eval TOOL_VERSIONS := $$(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version))$(TOOL_VERSIONS)

# OWN FOUR-STATE BENCHES
# Netlists run without specify blocks, so the cell models' zero delays and
# timing checks play no part.
SIM_RTL = $(SIM) --timescale 1ns/1ps
SIM_GATES = $(SIM_RTL) -nospecify

# SYNTHESIS
# The script reads its inputs from the environment.
SYNTH_RUN = env THREADS=$(THREADS) \
	SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(SYNTH) tools/synth.tcl

SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# Scan outputs are taken off both designs because the RTL ties them low.
EQ_REMOVED_PORTS = scan_out
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst '$(space)','$(comma)$(space)',$(foreach item,$(1),'$(item)'))
EQ_LIBS = $(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))
EQ_CLOCKS = $(call quoted_list,$(CLOCK_PORTS))

define EQUIVALENCE_RUN
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/inputs
@echo "equivalence of $(EQ_NETLIST) with the RTL, in $(EQ_DIR)"
@$(SYNTH) ref --top $(TOP) --threads $(THREADS) \
	$(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	--findings $(EQ_DIR)/inputs/reference.findings \
	-o $(EQ_DIR)/inputs/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	|| { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
tclsh scripts/drop_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/inputs/$(TOP).v $(EQ_REMOVED_PORTS)
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" \
	-e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
@cd $$(readlink -f $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; exit $$status
endef

EQ_TOOL_FILES = tools/eqcheck.yaml tools/tools.mk
