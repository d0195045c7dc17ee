# Tool commands for the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Versions, which every stage's input sum includes
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) --version 2>/dev/null)

# Synthesis: $(call run_synthesis,TOP,DIR,SDC,BLACKBOXES)
run_synthesis = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synth.log 2>&1

# Layout steps: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of a layout netlist with the RTL:
# $(call run_prove,TOP,NETLIST,SYNTH_DIR,WORK_DIR,CLOCKS,HELD_PORTS,SCAN_OUTPUTS,RESETS,BLACKBOX,REWIRES)
run_prove = mkdir -p $(4) && tools/prove.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" "$(9)" "$(10)" > $(4)/prove.log 2>&1

# Layout commands beyond OpenROAD's, which the flow's scripts call by proc
LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
export LAYOUT_HOOKS
