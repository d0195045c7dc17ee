# Giresun-SJU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
THREADS ?= 3
BUILD := $(abspath build)
FLOW_DIR := $(abspath flow)

# Kit libraries at the slow corner, every threshold voltage
VT_FLAVORS := LVT RVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

# Cells that no step may use
# DFFHQx4 is the one flop without a scan twin. The fractional sizes are kept
# out as in the kit's own flow, to ease routing.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# Sources, packages first
rtl_files = $(sort $(filter %_pkg.sv,$(wildcard $(1)))) $(sort $(filter-out %_pkg.sv,$(wildcard $(1))))
TILE_RTL := $(call rtl_files,rtl/common/*.sv) $(call rtl_files,rtl/tile/*.sv)
TOP_RTL := $(call rtl_files,rtl/common/*.sv) $(call rtl_files,rtl/tile/*.sv) $(call rtl_files,rtl/top/*.sv)

export FLOW_DIR PLATFORM_DIR LIB_FILES FAST_LIB_FILES DONT_USE_CELLS

# Input sums
# Each stage keeps a sum of its inputs' content (scripts, settings, sources,
# commands, tool versions and the sum of the stage before it), rewritten only
# when it changes, so a stage runs again on a change of content and never on a
# date.
SYNTH_WORDS = $(value run_synthesis) $(LIB_FILES) $(DONT_USE_CELLS)
LAYOUT_WORDS = $(value run_layout) $(LIB_FILES) $(DONT_USE_CELLS)
LATE_WORDS = $(LAYOUT_WORDS) $(FAST_LIB_FILES)
define input_sum
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum "$$file"; done; echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F:.sum=) changed"; fi
endef

# Run a step and show the end of its log if it fails
define logged
	$(1) || { tail -n 30 $(2); exit 1; }
endef

FORCE:
.PHONY: FORCE synth-tile floorplan-tile place-tile views-tile cts-tile route-tile gds-tile synth-top floorplan-top place-top \
  check-floorplan images prove-tile prove-top ci clean-tile clean-top

TILE := $(BUILD)/sju_tile
TOP := $(BUILD)/sju_top
LAYOUT_COMMON := flow/platform.tcl flow/pins.tcl flow/scan.tcl flow/report.tcl

# Merge tile

synth-tile: $(TILE)/synth/synth.v
floorplan-tile: $(TILE)/floorplan/floorplan.odb
place-tile: $(TILE)/place/place.odb
views-tile: $(TILE)/views/sju_tile.lef

$(TILE)/synth.sum: FORCE
	$(call input_sum,$(TILE_RTL) flow/sju_tile.sdc tools/synth.tcl,$(SYNTH_WORDS))

$(TILE)/synth/synth.v: $(TILE)/synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(LIB_FILES) > $(@D)/libs.f
	printf '%s\n' $(abspath $(TILE_RTL)) > $(@D)/sources.f
	$(call logged,$(call run_synthesis,sju_tile,$(@D),flow/sju_tile.sdc,),$(@D)/synth.log)
	@grep -h '^\(cells\|registers\|area\|worst\)' $(@D)/results.txt

$(TILE)/floorplan.sum: $(TILE)/synth.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/sju_tile/floorplan.tcl flow/sju_tile/pdn.tcl flow/sju_tile/settings.tcl,$(LAYOUT_WORDS))

$(TILE)/floorplan/floorplan.odb: $(TILE)/floorplan.sum $(TILE)/synth/synth.v
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) NETLIST=$(TILE)/synth/synth.v SDC=$(abspath flow/sju_tile.sdc) \
	  $(call run_layout,flow/sju_tile/floorplan.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TILE)/place.sum: $(TILE)/floorplan.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/ports.tcl flow/padding.tcl flow/sju_tile/place.tcl flow/sju_tile/settings.tcl,$(LAYOUT_WORDS))

$(TILE)/place/place.odb: $(TILE)/place.sum $(TILE)/floorplan/floorplan.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) FLOORPLAN_DB=$(TILE)/floorplan/floorplan.odb SDC=$(abspath flow/sju_tile.sdc) \
	  $(call run_layout,flow/sju_tile/place.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TILE)/views.sum: $(TILE)/place.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/views.tcl,$(LAYOUT_WORDS))

$(TILE)/views/sju_tile.lef: $(TILE)/views.sum $(TILE)/place/place.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) DESIGN_DB=$(TILE)/place/place.odb SDC=$(abspath flow/sju_tile.sdc) SDC_NO_DRIVERS=1 \
	  $(call run_layout,flow/views.tcl,$(@D)/log.txt),$(@D)/log.txt)

# Clock tree, routing and GDS of the tile
# From here on both corners are loaded: setup is repaired at SS and hold at FF.
TILE_LATE := flow/corners.tcl flow/stage_report.tcl flow/padding.tcl flow/sju_tile/settings.tcl flow/sju_tile/settings_cts.tcl

cts-tile: $(TILE)/cts/cts.odb
route-tile: $(TILE)/route/route.odb
gds-tile: $(TILE)/gds/sju_tile.gds

$(TILE)/cts.sum: $(TILE)/place.sum FORCE
	$(call input_sum,$< $(TILE_LATE) flow/sju_tile/cts.tcl,$(LATE_WORDS))

$(TILE)/cts/cts.odb: $(TILE)/cts.sum $(TILE)/place/place.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) PLACE_DB=$(TILE)/place/place.odb SDC=$(abspath flow/sju_tile.sdc) \
	  $(call run_layout,flow/sju_tile/cts.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TILE)/route.sum: $(TILE)/cts.sum FORCE
	$(call input_sum,$< $(TILE_LATE) flow/ports.tcl flow/sju_tile/settings_route.tcl flow/sju_tile/route.tcl,$(LATE_WORDS))

$(TILE)/route/route.odb: $(TILE)/route.sum $(TILE)/cts/cts.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) CTS_DB=$(TILE)/cts/cts.odb SDC=$(abspath flow/sju_tile.sdc) \
	  $(call run_layout,flow/sju_tile/route.tcl,$(@D)/log.txt),$(@D)/log.txt)

# The GDS is merged in KLayout from the routed DEF.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/gds.sum: $(TILE)/route.sum FORCE
	$(call input_sum,$< scripts/merge_gds.py,$(KIT_LEFS) $(KIT_GDS) $(shell klayout -v 2>/dev/null))

$(TILE)/gds/sju_tile.gds: $(TILE)/gds.sum $(TILE)/route/route.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$(TILE)/route/route.def -rd top=sju_tile \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" > $(@D)/log.txt 2>&1,$(@D)/log.txt)

runs/sju_tile_route.png: $(TILE)/route/route.odb flow/image.tcl
	IMAGE_DEF=$(TILE)/route/route.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TILE)/route/image.log 2>&1

clean-tile:
	rm -rf $(TILE)

# Join unit top

synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/place/place.odb

$(TOP)/synth.sum: FORCE
	$(call input_sum,$(TOP_RTL) flow/sju_top.sdc tools/synth.tcl,$(SYNTH_WORDS))

$(TOP)/synth/synth.v: $(TOP)/synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(LIB_FILES) > $(@D)/libs.f
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/sources.f
	$(call logged,$(call run_synthesis,sju_top,$(@D),flow/sju_top.sdc,sju_tile),$(@D)/synth.log)
	@grep -h '^\(cells\|registers\|area\|worst\)' $(@D)/results.txt

$(TOP)/floorplan.sum: $(TOP)/synth.sum $(TILE)/views.sum FORCE
	$(call input_sum,$(TOP)/synth.sum $(TILE)/views.sum $(LAYOUT_COMMON) flow/sju_top/floorplan.tcl flow/sju_top/pdn.tcl flow/sju_top/settings.tcl,$(LAYOUT_WORDS))

$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan.sum $(TOP)/synth/synth.v $(TILE)/views/sju_tile.lef
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) NETLIST=$(TOP)/synth/synth.v SDC=$(abspath flow/sju_top.sdc) \
	  MACRO_LEFS=$(TILE)/views/sju_tile.lef MACRO_LIBS=$(TILE)/views/sju_tile_ss.lib \
	  $(call run_layout,flow/sju_top/floorplan.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TOP)/place.sum: $(TOP)/floorplan.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/sju_top/place.tcl flow/sju_top/settings.tcl,$(LAYOUT_WORDS))

$(TOP)/place/place.odb: $(TOP)/place.sum $(TOP)/floorplan/floorplan.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) FLOORPLAN_DB=$(TOP)/floorplan/floorplan.odb SDC=$(abspath flow/sju_top.sdc) \
	  MACRO_LEFS=$(TILE)/views/sju_tile.lef MACRO_LIBS=$(TILE)/views/sju_tile_ss.lib \
	  $(call run_layout,flow/sju_top/place.tcl,$(@D)/log.txt),$(@D)/log.txt)

clean-top:
	rm -rf $(TOP)

# Stage gates
# Each stage's database is read in both modes, and the gate fails on untimed
# endpoints, unclocked registers, SDC names that match nothing, an illegal
# placement, open supply pins, unrouted nets, router DRC violations or negative
# setup slack at SS that signoff/pending does not list.
# $(call run_gate,LEVEL,STAGE,DATABASE,SDC,MACRO_ENV)
GATE_MODES := func shift
PENDING := $(abspath signoff/pending)
define run_gate
	@mkdir -p $(@D)/gate && rm -f $@
	@for mode in $(GATE_MODES); do \
	  GATE_LEVEL=$(1) GATE_STAGE=$(2) GATE_MODE=$$mode GATE_DB=$(3) GATE_SDC=$(abspath $(4)) GATE_OUT=$(@D)/gate \
	  GATE_PENDING=$(PENDING) GATE_DRC=$(@D)/route_drc.rpt $(5) \
	    $(call run_layout,scripts/stage_gate.tcl,$(@D)/gate/gate_$$mode.log); status=$$?; \
	  grep '^gate:' $(@D)/gate/gate_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(@D)/gate/gate_$$mode.log; exit 1; fi; \
	done
	@cat $(@D)/gate/gate_*.log | grep '^gate:' > $@
endef
GATE_INPUTS := scripts/stage_gate.tcl flow/platform.tcl $(wildcard signoff/pending)
TOP_MACRO_ENV := MACRO_LEFS=$(TILE)/views/sju_tile.lef MACRO_LIBS=$(TILE)/views/sju_tile_ss.lib

.PHONY: gate-place-tile gate-place-top gate-cts-tile gate-route-tile gates
gate-place-tile: $(TILE)/place/gate.txt
gate-place-top: $(TOP)/place/gate.txt
gate-cts-tile: $(TILE)/cts/gate.txt
gate-route-tile: $(TILE)/route/gate.txt
gates: gate-place-tile gate-place-top gate-cts-tile gate-route-tile

$(TILE)/place/gate.txt: $(TILE)/place/place.odb flow/sju_tile.sdc $(GATE_INPUTS)
	$(call run_gate,sju_tile,place,$<,flow/sju_tile.sdc,)

$(TOP)/place/gate.txt: $(TOP)/place/place.odb flow/sju_top.sdc $(GATE_INPUTS)
	$(call run_gate,sju_top,place,$<,flow/sju_top.sdc,$(TOP_MACRO_ENV))

$(TILE)/cts/gate.txt: $(TILE)/cts/cts.odb flow/sju_tile.sdc $(GATE_INPUTS)
	$(call run_gate,sju_tile,cts,$<,flow/sju_tile.sdc,)

$(TILE)/route/gate.txt: $(TILE)/route/route.odb flow/sju_tile.sdc $(GATE_INPUTS)
	$(call run_gate,sju_tile,route,$<,flow/sju_tile.sdc,)

# Gate test cases
# Each case gives a gate a bad input and passes only if the gate fails on the
# check it names (others may fail with it); "none" expects the gate to pass.
GATE_CASES := tests/cases/gates/cases.txt
.PHONY: test-gates
test-gates: $(TILE)/place/place.odb $(TILE)/route/route.odb $(TOP)/place/place.odb
	@rm -rf $(BUILD)/gate_cases && mkdir -p $(BUILD)/gate_cases
	@passed=0; failed=0; \
	while read -r name level stage sdc hook pending drc fails; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  out=$(BUILD)/gate_cases/$$name; mkdir -p $$out; \
	  macros=; [ $$level = sju_top ] && macros='$(TOP_MACRO_ENV)'; \
	  env GATE_LEVEL=$$level GATE_STAGE=$$stage GATE_MODE=func GATE_DB=$(BUILD)/$$level/$$stage/$$stage.odb \
	    GATE_SDC=$(abspath .)/$$sdc GATE_OUT=$$out \
	    GATE_PENDING=$$([ $$pending = - ] && echo $(PENDING) || echo $(abspath .)/$$pending) \
	    GATE_DRC=$$([ $$drc = - ] && echo $(BUILD)/$$level/$$stage/route_drc.rpt || echo $(abspath .)/$$drc) \
	    $$([ $$hook = - ] || echo GATE_HOOK=$(abspath .)/$$hook) $$macros \
	    $(call run_layout,scripts/stage_gate.tcl,$$out/gate.log); \
	  found=$$(sed -n 's/^gate: FAIL  \([a-z_]*\):.*/\1/p' $$out/gate.log | tr '\n' ' ' | sed 's/ $$//'); \
	  [ -n "$$found" ] || found=none; \
	  if [ "$$found" = "$$fails" ] || { [ $$fails != none ] && [[ " $$found " == *" $$fails "* ]]; }; then \
	    echo "test-gates: $$name: gate gave $$found, as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "test-gates: $$name: expected $$fails, gate gave $$found"; grep '^gate:' $$out/gate.log; failed=$$((failed + 1)); \
	  fi; \
	done < $(GATE_CASES); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Early sign-off of the placed levels
.PHONY: signoff-early-tile signoff-early-top
signoff-early-tile: $(TILE)/place/place.odb
	signoff run signoff/sju_tile.toml -j $(THREADS) --early $(TILE)/place/place.def --out build/signoff_early_tile

# The top's configuration must include flow/sju_top_layout.toml, which gives
# the tile's LEF; without it the run stops at the first tile instance.
signoff-early-top: $(TOP)/place/place.odb
	@grep -q 'flow/sju_top_layout.toml' signoff/sju_top.toml || \
	  { echo "signoff-early-top: signoff/sju_top.toml does not include flow/sju_top_layout.toml, so sju_tile has no LEF"; exit 1; }
	signoff run signoff/sju_top.toml -j $(THREADS) --early $(TOP)/place/place.def --out build/signoff_early_top

# Continuous integration: both levels through placement and the tile through
# routing, each stage's gate and the gates' own test cases, the floorplan
# check, the equivalence of both placed netlists with the RTL and the early
# sign-off of both levels
ci: gates test-gates check-floorplan prove-tile prove-top signoff-early-tile signoff-early-top

# Checks and pictures of the placed levels
# The placed netlist is proved against the RTL with the scan enable held low
# and the scan outputs, which the chains rewire, left out.

prove-tile: $(TILE)/place/place.odb
	$(call logged,$(call run_prove,sju_tile,$(TILE)/place/place.v,$(TILE)/synth,$(TILE)/prove,clk,s_scan_en,n_scan_out,s_reset=1),$(TILE)/prove/prove.log)

# At the top the chains in front of the bottom tiles now drive their scan-in
# pins, which the copy of the netlist gives back to the scan-in ports.
TOP_REWIRES := $(shell for column in 0 1 2 3; do \
  printf 'g_column[%d].g_tile[0].u_tile/s_scan_in={scan_in[%d],scan_in[%d],scan_in[%d],scan_in[%d]} ' \
  $$column $$((4 * column + 3)) $$((4 * column + 2)) $$((4 * column + 1)) $$((4 * column)); done)
prove-top: $(TOP)/place/place.odb
	$(call logged,$(call run_prove,sju_top,$(TOP)/place/place.v,$(TOP)/synth,$(TOP)/prove,clk ring_clk,scan_en,scan_out,rst_n=0 ring_rst_n=0,sju_tile,$(TOP_REWIRES)),$(TOP)/prove/prove.log)

check-floorplan: $(TILE)/place/place.odb $(TOP)/place/place.odb
	$(call logged,CHECK_LEVEL=sju_tile CHECK_DEF=$(TILE)/place/place.def \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(TILE)/check_floorplan.log 2>&1,$(TILE)/check_floorplan.log)
	$(call logged,CHECK_LEVEL=sju_top CHECK_DEF=$(TOP)/place/place.def MACRO_LEFS=$(TILE)/views/sju_tile.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1,$(TOP)/check_floorplan.log)

images: runs/sju_tile_place.png runs/sju_top_place.png

runs/sju_tile_place.png: $(TILE)/place/place.odb flow/image.tcl
	IMAGE_DEF=$(TILE)/place/place.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TILE)/image.log 2>&1

runs/sju_top_place.png: $(TOP)/place/place.odb flow/image.tcl
	IMAGE_DEF=$(TOP)/place/place.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.25 MACRO_LEFS=$(TILE)/views/sju_tile.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/image.log 2>&1
