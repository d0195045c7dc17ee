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

# Cells that no step may use
# DFFHQx4 is the one flop without a scan twin. The fractional sizes are kept
# out as in the kit's own flow, to ease routing.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# Sources, packages first
rtl_files = $(sort $(filter %_pkg.sv,$(wildcard $(1)))) $(sort $(filter-out %_pkg.sv,$(wildcard $(1))))
TILE_RTL := $(call rtl_files,rtl/common/*.sv) $(call rtl_files,rtl/tile/*.sv)
TOP_RTL := $(call rtl_files,rtl/common/*.sv) $(call rtl_files,rtl/tile/*.sv) $(call rtl_files,rtl/top/*.sv)

export FLOW_DIR PLATFORM_DIR LIB_FILES DONT_USE_CELLS

# Input sums
# Each stage keeps a sum of its inputs' content (scripts, settings, sources,
# commands, tool versions and the sum of the stage before it), rewritten only
# when it changes, so a stage runs again on a change of content and never on a
# date.
SYNTH_WORDS = $(value run_synthesis) $(LIB_FILES) $(DONT_USE_CELLS)
LAYOUT_WORDS = $(value run_layout) $(LIB_FILES) $(DONT_USE_CELLS)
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
.PHONY: FORCE synth-tile floorplan-tile place-tile views-tile synth-top floorplan-top place-top \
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
	$(call input_sum,$< $(LAYOUT_COMMON) flow/sju_tile/place.tcl flow/sju_tile/settings.tcl,$(LAYOUT_WORDS))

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

# Continuous integration: both levels through placement, the floorplan check
# and the equivalence of both placed netlists with the RTL
ci: check-floorplan prove-tile prove-top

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
