# Giresun-SJU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Configurations
# sju is the released block with three tiles a column. The derivative sju16
# builds the same RTL at four, on its own outlines and in a build folder of
# its own. Each level's folder takes the level's name.
CONFIGS := sju sju16
CONFIG ?= sju
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is '$(CONFIG)', not one of $(CONFIGS))
endif
TILE_LEVEL := $(CONFIG)_tile
TOP_LEVEL := $(CONFIG)_top
BUILD := $(abspath build)$(if $(filter-out sju,$(CONFIG)),/$(CONFIG))

# The derivative's settings follow the released ones in every flow script.
ifeq ($(CONFIG),sju16)
TILE_COUNT := 16
RTL_DEFINES := SJU_TILES_PER_COLUMN=4
FLOW_DERIVATIVE := sju16
export FLOW_DERIVATIVE
else
TILE_COUNT := 12
RTL_DEFINES :=
unexport FLOW_DERIVATIVE
endif
level_settings = flow/sju_$(1)/$(2).tcl $(if $(FLOW_DERIVATIVE),flow/$(FLOW_DERIVATIVE)_$(1)/$(2).tcl)
TILE_SETTINGS := $(call level_settings,tile,settings)
TILE_SETTINGS_CTS := $(call level_settings,tile,settings_cts)
TILE_SETTINGS_ROUTE := $(call level_settings,tile,settings_route)
TOP_SETTINGS := $(call level_settings,top,settings)
TOP_SETTINGS_CTS := $(call level_settings,top,settings_cts)
TOP_SETTINGS_ROUTE := $(call level_settings,top,settings_route)
SYNTH_ENV := $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)")

include tools/tools.mk
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
THREADS ?= 4
FLOW_DIR := $(abspath flow)

# Kit libraries at the slow corner, every threshold voltage
VT_FLAVORS := LVT RVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))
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
SYNTH_WORDS = $(value run_synthesis) $(LIB_FILES) $(DONT_USE_CELLS)$(if $(RTL_DEFINES), $(RTL_DEFINES))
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
.PHONY: FORCE synth-tile floorplan-tile place-tile views-tile cts-tile route-tile gds-tile handoff-tile synth-top floorplan-top \
  place-top check-floorplan images prove-tile prove-top ci clean-tile clean-top

TILE := $(BUILD)/$(TILE_LEVEL)
TOP := $(BUILD)/$(TOP_LEVEL)
LAYOUT_COMMON := flow/platform.tcl flow/pins.tcl flow/scan.tcl flow/report.tcl tools/layout_hooks.tcl

# Merge tile

synth-tile: $(TILE)/synth/synth.v
floorplan-tile: $(TILE)/floorplan/floorplan.odb
place-tile: $(TILE)/place/place.odb

$(TILE)/synth.sum: FORCE
	$(call input_sum,$(TILE_RTL) flow/sju_tile.sdc tools/synth.tcl,$(SYNTH_WORDS))

$(TILE)/synth/synth.v: $(TILE)/synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(LIB_FILES) > $(@D)/libs.f
	printf '%s\n' $(abspath $(TILE_RTL)) > $(@D)/sources.f
	$(call logged,$(SYNTH_ENV) $(call run_synthesis,sju_tile,$(@D),flow/sju_tile.sdc,),$(@D)/synth.log)
	@grep -h '^\(cells\|registers\|area\|worst\)' $(@D)/results.txt

$(TILE)/floorplan.sum: $(TILE)/synth.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/sju_tile/floorplan.tcl flow/sju_tile/pdn.tcl $(TILE_SETTINGS),$(LAYOUT_WORDS))

$(TILE)/floorplan/floorplan.odb: $(TILE)/floorplan.sum $(TILE)/synth/synth.v
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) NETLIST=$(TILE)/synth/synth.v SDC=$(abspath flow/sju_tile.sdc) \
	  $(call run_layout,flow/sju_tile/floorplan.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TILE)/place.sum: $(TILE)/floorplan.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/ports.tcl flow/padding.tcl flow/sju_tile/place.tcl $(TILE_SETTINGS),$(LAYOUT_WORDS))

$(TILE)/place/place.odb: $(TILE)/place.sum $(TILE)/floorplan/floorplan.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) FLOORPLAN_DB=$(TILE)/floorplan/floorplan.odb SDC=$(abspath flow/sju_tile.sdc) \
	  $(call run_layout,flow/sju_tile/place.tcl,$(@D)/log.txt),$(@D)/log.txt)

# Clock tree, routing and GDS of the tile
# From here on both corners are loaded: setup is repaired at SS and hold at FF.
TILE_LATE := flow/corners.tcl flow/stage_report.tcl flow/padding.tcl $(TILE_SETTINGS) $(TILE_SETTINGS_CTS)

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
	$(call input_sum,$< $(TILE_LATE) flow/ports.tcl $(TILE_SETTINGS_ROUTE) flow/sju_tile/route.tcl,$(LATE_WORDS))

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

# Timing views and abstract for the top
# Each corner is written in a session of its own from the routed tile and its
# extracted SPEF.
views-tile: $(TILE)/views/sju_tile.lef
TILE_VIEW_LIBS := $(foreach corner,ss tt ff,$(TILE)/views/sju_tile_$(corner).lib)

$(TILE)/views.sum: $(TILE)/route.sum FORCE
	$(call input_sum,$< flow/views.tcl tools/layout_hooks.tcl,$(value run_layout) $(LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

# $(call run_view,CORNER,LIBRARIES,ABSTRACT,DESIGN)
define run_view
$(call logged,STAGE_DIR=$(@D) $(4) SIGNOFF_MODE=func SDC_NO_DRIVERS=1 VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" \
	  VIEW_ABSTRACT=$(3) $(call run_layout,flow/views.tcl,$(@D)/log_$(1).txt),$(@D)/log_$(1).txt)
endef
TILE_VIEW_DESIGN := DESIGN_DB=$(TILE)/route/route.odb SPEF=$(TILE)/route/route.spef SDC=$(abspath flow/sju_tile.sdc)

$(TILE)/views/sju_tile.lef: $(TILE)/views.sum $(TILE)/route.sum $(TILE)/route/route.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_view,ss,$(LIB_FILES),1,$(TILE_VIEW_DESIGN))
	$(call run_view,tt,$(TYPICAL_LIB_FILES),0,$(TILE_VIEW_DESIGN))
	$(call run_view,ff,$(FAST_LIB_FILES),0,$(TILE_VIEW_DESIGN))
	@grep -h '^views:' $(@D)/log_*.txt

$(TILE_VIEW_LIBS): $(TILE)/views/sju_tile.lef ;

# Hand-off SDC
# The SDC takes the port budgets' reference register from a procedure of the
# sign-off environment. The hand-off copy holds the pins that it picks on the
# final layout, in each mode at each corner, and must give the same slack.
REFERENCE_TAGS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
HANDOFF_SDC_INPUTS := flow/reference_pins.tcl flow/handoff_sdc.tcl

# $(call handoff_sdc,DESIGN_DB,SPEF,SOURCE_SDC,MACRO_VIEW_PREFIX)
define handoff_sdc
	rm -rf $(@D) && mkdir -p $(@D)
	@for tag in $(REFERENCE_TAGS); do mode=$${tag%_*}; corner=$${tag#*_}; \
	  case $$corner in ss) libs="$(LIB_FILES)";; tt) libs="$(TYPICAL_LIB_FILES)";; *) libs="$(FAST_LIB_FILES)";; esac; \
	  DESIGN_DB=$(1) SPEF=$(2) SDC=$(abspath $(3)) SIGNOFF_MODE=$$mode REFERENCE_CORNER=$$corner REFERENCE_LIB_FILES="$$libs" \
	    $(if $(4),REFERENCE_MACRO_LIB_FILES=$(4)_$$corner.lib) REFERENCE_OUT=$(@D)/$$tag.txt \
	    $(call run_layout,flow/reference_pins.tcl,$(@D)/$$tag.log) || { tail -n 5 $(@D)/$$tag.log; exit 1; }; \
	  grep -h '^reference:' $(@D)/$$tag.log; \
	done
	@SDC=$(abspath $(3)) REFERENCE_FILES="$(foreach tag,$(REFERENCE_TAGS),$(@D)/$(tag).txt)" HANDOFF_SDC=$@ \
	  $(call run_layout,flow/handoff_sdc.tcl,$(@D)/handoff_sdc.log) || { tail -n 5 $(@D)/handoff_sdc.log; exit 1; }
	@grep -h '^handoff-sdc:' $(@D)/handoff_sdc.log
	@for tag in func_ss shift_ff; do mode=$${tag%_*}; corner=$${tag#*_}; \
	  case $$corner in ss) libs="$(LIB_FILES)";; *) libs="$(FAST_LIB_FILES)";; esac; \
	  DESIGN_DB=$(1) SPEF=$(2) SDC=$@ SDC_CORNER=$$corner SIGNOFF_MODE=$$mode REFERENCE_CORNER=$$corner REFERENCE_LIB_FILES="$$libs" \
	    $(if $(4),REFERENCE_MACRO_LIB_FILES=$(4)_$$corner.lib) \
	    $(call run_layout,flow/reference_pins.tcl,$(@D)/check_$$tag.log) || { tail -n 5 $(@D)/check_$$tag.log; rm -f $@; exit 1; }; \
	  expected=$$(grep '^reference: slack' $(@D)/$$tag.log); found=$$(grep '^reference: slack' $(@D)/check_$$tag.log); \
	  if [ -n "$$found" ] && [ "$$found" = "$$expected" ]; then echo "handoff-sdc: $$tag gives the same slack ($${found#reference: slack })"; \
	  else echo "handoff-sdc: $$tag: '$$found' against '$$expected'"; rm -f $@; exit 1; fi; \
	done
endef

# Hand-off parasitics
# The set's SPEF is extracted again from the routed DEF in OpenROAD with the
# kit's rules, as sign-off extracts it. The layout tool's extractor reads 11%
# more wire capacitance on the block (69.2 pF against sign-off's 62.3 pF),
# which left setup in shift mode 11.26 ps short of sign-off in the read-back,
# and the set must time as sign-off timed it. The flow's stages keep their own
# extraction.
# $(call handoff_spef,DEF,MACRO_LEFS)
define handoff_spef
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,SPEF_DEF=$(1) SPEF_OUT=$@ $(if $(2),MACRO_LEFS=$(2)) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl > $(@D)/log.txt 2>&1,$(@D)/log.txt)
	@awk '/^\*D_NET/ { nets++; total += $$3 } END { if (!nets) { print "handoff-spef: FAIL: $@ holds no net"; exit 1 } \
	  printf "handoff-spef: %s holds %d nets, %.1f pF\n", FILENAME, nets, total }' $@
endef

$(TILE)/handoff_spef/sju_tile.spef: $(TILE)/route/route.odb flow/handoff_spef.tcl
	$(call handoff_spef,$(TILE)/route/route.def,)

$(TILE)/handoff_sdc/sju_tile.sdc: $(TILE)/route/route.odb $(TILE)/handoff_spef/sju_tile.spef flow/sju_tile.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(TILE)/route/route.odb,$(TILE)/handoff_spef/sju_tile.spef,flow/sju_tile.sdc,)

# Hand-off set for the top and for sign-off
# The derivative's layouts keep the RTL's module names, and its set takes the
# level names instead, so that it can stand in one library beside the released
# set. Each file is renamed as it is copied into the set, and RENAMED.tsv keeps
# the sum that each file had before, which the read-back matches with the
# views that sign-off read.
HANDOFF := $(BUILD)/handoff/$(TILE_LEVEL)
HANDOFF_OLD_NAMES := $(if $(filter-out sju,$(CONFIG)),sju_tile sju_top)
HANDOFF_RENAMES := $(if $(HANDOFF_OLD_NAMES),--rename sju_tile=$(TILE_LEVEL) --rename sju_top=$(TOP_LEVEL))
HANDOFF_COPY := python3 scripts/rename_handoff.py copy $(HANDOFF_RENAMES) $(if $(HANDOFF_RENAMES),--record)

handoff-tile: $(TILE)/views/sju_tile.lef $(TILE_VIEW_LIBS) $(TILE)/gds/sju_tile.gds $(TILE)/handoff_sdc/sju_tile.sdc \
  $(TILE)/handoff_spef/sju_tile.spef scripts/rename_handoff.py
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(HANDOFF_COPY) $(TILE)/gds/sju_tile.gds $(TILE)/views/sju_tile.lef $(TILE_VIEW_LIBS) $(TILE)/handoff_sdc/sju_tile.sdc $(HANDOFF)/
	$(HANDOFF_COPY) $(TILE)/route/route.v $(HANDOFF)/$(TILE_LEVEL).v
	$(HANDOFF_COPY) $(TILE)/handoff_spef/sju_tile.spef $(HANDOFF)/$(TILE_LEVEL).spef
	cd $(HANDOFF) && sha256sum * > SHA256SUMS && cat SHA256SUMS

runs/$(TILE_LEVEL)_route.png: $(TILE)/route/route.odb flow/image.tcl
	IMAGE_DEF=$(TILE)/route/route.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TILE)/route/image.log 2>&1

clean-tile:
	rm -rf $(TILE)

# Join unit top
# The tile is timed by its slow view at the slow corner and by its fast view at
# the fast one.
TOP_MACRO_ENV := MACRO_LEFS=$(TILE)/views/sju_tile.lef MACRO_LIBS=$(TILE)/views/sju_tile_ss.lib \
  MACRO_FAST_LIBS=$(TILE)/views/sju_tile_ff.lib

synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/place/place.odb

$(TOP)/synth.sum: FORCE
	$(call input_sum,$(TOP_RTL) flow/sju_top.sdc tools/synth.tcl,$(SYNTH_WORDS))

$(TOP)/synth/synth.v: $(TOP)/synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(LIB_FILES) > $(@D)/libs.f
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/sources.f
	$(call logged,$(SYNTH_ENV) $(call run_synthesis,sju_top,$(@D),flow/sju_top.sdc,sju_tile),$(@D)/synth.log)
	@grep -h '^\(cells\|registers\|area\|worst\)' $(@D)/results.txt

$(TOP)/floorplan.sum: $(TOP)/synth.sum $(TILE)/views.sum FORCE
	$(call input_sum,$(TOP)/synth.sum $(TILE)/views.sum $(LAYOUT_COMMON) flow/sju_top/floorplan.tcl flow/sju_top/pdn.tcl $(TOP_SETTINGS),$(LAYOUT_WORDS))

$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan.sum $(TOP)/synth/synth.v $(TILE)/views/sju_tile.lef $(TILE_VIEW_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) NETLIST=$(TOP)/synth/synth.v SDC=$(abspath flow/sju_top.sdc) $(TOP_MACRO_ENV) \
	  $(call run_layout,flow/sju_top/floorplan.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TOP)/place.sum: $(TOP)/floorplan.sum FORCE
	$(call input_sum,$< $(LAYOUT_COMMON) flow/sju_top/place.tcl $(TOP_SETTINGS),$(LAYOUT_WORDS))

$(TOP)/place/place.odb: $(TOP)/place.sum $(TOP)/floorplan/floorplan.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) FLOORPLAN_DB=$(TOP)/floorplan/floorplan.odb SDC=$(abspath flow/sju_top.sdc) $(TOP_MACRO_ENV) \
	  $(call run_layout,flow/sju_top/place.tcl,$(@D)/log.txt),$(@D)/log.txt)

# The top's stages run at eight threads, the count of its recorded runs.
TOP_THREADS ?= 8
$(TOP)/floorplan/floorplan.odb $(TOP)/place/place.odb $(TOP)/cts/cts.odb $(TOP)/route/route.odb $(TOP)/eco/eco.odb: private THREADS = $(TOP_THREADS)

# Clock tree, routing and GDS of the top
# The tile is read by its views: the slow one at SS and the fast one at FF.
TOP_LATE := flow/corners.tcl flow/stage_report.tcl $(TOP_SETTINGS) $(TOP_SETTINGS_CTS) flow/sju_top/tile_clocks.tcl \
  flow/sju_top/tile_pins.tcl flow/sju_top/hold.tcl tools/layout_hooks.tcl

.PHONY: cts-top route-top gds-top views-top handoff-top
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/route.odb
gds-top: $(TOP)/gds/sju_top.gds

$(TOP)/cts.sum: $(TOP)/place.sum FORCE
	$(call input_sum,$< $(TOP_LATE) flow/ports.tcl flow/sju_top/cts.tcl,$(LATE_WORDS))

$(TOP)/cts/cts.odb: $(TOP)/cts.sum $(TOP)/place/place.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) PLACE_DB=$(TOP)/place/place.odb SDC=$(abspath flow/sju_top.sdc) $(TOP_MACRO_ENV) \
	  $(call run_layout,flow/sju_top/cts.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TOP)/route.sum: $(TOP)/cts.sum FORCE
	$(call input_sum,$< $(TOP_LATE) flow/ports.tcl flow/abutment.tcl $(TOP_SETTINGS_ROUTE) flow/sju_top/route.tcl,$(LATE_WORDS))

$(TOP)/route/route.odb: $(TOP)/route.sum $(TOP)/cts/cts.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) CTS_DB=$(TOP)/cts/cts.odb SDC=$(abspath flow/sju_top.sdc) $(TOP_MACRO_ENV) \
	  $(call run_layout,flow/sju_top/route.tcl,$(@D)/log.txt),$(@D)/log.txt)

# ECO on the routed database: repair on the extracted wires, with only what it
# touches routed again
.PHONY: eco-top
eco-top: $(TOP)/eco/eco.odb

$(TOP)/eco.sum: $(TOP)/route.sum FORCE
	$(call input_sum,$< $(TOP_LATE) flow/ports.tcl $(TOP_SETTINGS_ROUTE) flow/sju_top/hold_recovery.tcl flow/sju_top/port_clocks.tcl flow/sju_top/eco.tcl,$(LATE_WORDS))

$(TOP)/eco/eco.odb: $(TOP)/eco.sum $(TOP)/route/route.odb
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,STAGE_DIR=$(@D) ROUTE_DB=$(TOP)/route/route.odb SDC=$(abspath flow/sju_top.sdc) $(TOP_MACRO_ENV) \
	  $(call run_layout,flow/sju_top/eco.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(TOP)/eco/eco.def $(TOP)/eco/eco.v $(TOP)/eco/eco.spef: $(TOP)/eco/eco.odb ;

# The tiles' cells come from the tile's own GDS.
$(TOP)/gds.sum: $(TOP)/eco.sum $(TILE)/gds.sum FORCE
	$(call input_sum,$(TOP)/eco.sum $(TILE)/gds.sum scripts/merge_gds.py,$(KIT_LEFS) $(KIT_GDS) $(shell klayout -v 2>/dev/null))

$(TOP)/gds/sju_top.gds: $(TOP)/gds.sum $(TOP)/eco/eco.odb $(TILE)/gds/sju_tile.gds
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$(TOP)/eco/eco.def -rd top=sju_top \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(TILE)/views/sju_tile.lef" \
	  -rd cells="$(KIT_GDS) $(TILE)/gds/sju_tile.gds" > $(@D)/log.txt 2>&1,$(@D)/log.txt)

# Timing views and abstract of the top for the chip
# Each corner is written in a session of its own from the top after its ECO,
# with the tile's view of the same corner.
views-top: $(TOP)/views/sju_top.lef
TOP_VIEW_LIBS := $(foreach corner,ss tt ff,$(TOP)/views/sju_top_$(corner).lib)
TOP_VIEW_DESIGN := DESIGN_DB=$(TOP)/eco/eco.odb SPEF=$(TOP)/eco/eco.spef SDC=$(abspath flow/sju_top.sdc)

$(TOP)/views.sum: $(TOP)/eco.sum $(TILE)/views.sum FORCE
	$(call input_sum,$(TOP)/eco.sum $(TILE)/views.sum flow/views.tcl tools/layout_hooks.tcl,$(value run_layout) $(LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

$(TOP)/views/sju_top.lef: $(TOP)/views.sum $(TOP)/eco.sum $(TOP)/eco/eco.odb $(TILE_VIEW_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_view,ss,$(LIB_FILES),1,$(TOP_VIEW_DESIGN) VIEW_MACRO_LIB_FILES=$(TILE)/views/sju_tile_ss.lib)
	$(call run_view,tt,$(TYPICAL_LIB_FILES),0,$(TOP_VIEW_DESIGN) VIEW_MACRO_LIB_FILES=$(TILE)/views/sju_tile_tt.lib)
	$(call run_view,ff,$(FAST_LIB_FILES),0,$(TOP_VIEW_DESIGN) VIEW_MACRO_LIB_FILES=$(TILE)/views/sju_tile_ff.lib)
	@grep -h '^views:' $(@D)/log_*.txt

$(TOP_VIEW_LIBS): $(TOP)/views/sju_top.lef ;

# Hand-off set of the block
# The block's netlist and GDS contain the tiles, so the tile's set goes with it.
HANDOFF_TOP := $(BUILD)/handoff/$(TOP_LEVEL)
$(TOP)/handoff_spef/sju_top.spef: $(TOP)/eco/eco.odb $(TILE)/views/sju_tile.lef flow/handoff_spef.tcl
	$(call handoff_spef,$(TOP)/eco/eco.def,$(TILE)/views/sju_tile.lef)

$(TOP)/handoff_sdc/sju_top.sdc: $(TOP)/eco/eco.odb $(TOP)/handoff_spef/sju_top.spef flow/sju_top.sdc $(HANDOFF_SDC_INPUTS) $(TILE_VIEW_LIBS)
	$(call handoff_sdc,$(TOP)/eco/eco.odb,$(TOP)/handoff_spef/sju_top.spef,flow/sju_top.sdc,$(TILE)/views/sju_tile)

handoff-top: $(TOP)/views/sju_top.lef $(TOP_VIEW_LIBS) $(TOP)/gds/sju_top.gds $(TOP)/handoff_sdc/sju_top.sdc \
  $(TOP)/handoff_spef/sju_top.spef handoff-tile
	rm -rf $(HANDOFF_TOP) && mkdir -p $(HANDOFF_TOP)
	cp $(HANDOFF)/$(TILE_LEVEL)* $(if $(HANDOFF_RENAMES),$(HANDOFF)/RENAMED.tsv) $(HANDOFF_TOP)/
	$(HANDOFF_COPY) $(TOP)/gds/sju_top.gds $(TOP)/views/sju_top.lef $(TOP_VIEW_LIBS) $(TOP)/handoff_sdc/sju_top.sdc $(HANDOFF_TOP)/
	$(HANDOFF_COPY) $(TOP)/eco/eco.v $(HANDOFF_TOP)/$(TOP_LEVEL).v
	$(HANDOFF_COPY) $(TOP)/handoff_spef/sju_top.spef $(HANDOFF_TOP)/$(TOP_LEVEL).spef
	cd $(HANDOFF_TOP) && sha256sum * > SHA256SUMS && cat SHA256SUMS

# Whole hand-off set and its manifest
# The views, the hand-off SPEF and SDC files and the GDS of both levels are
# written a second time from the same layouts, and the manifest marks every
# file that differs between the two builds, with the differing lines. The
# netlists are copies of the stage files and are not written twice. The
# derivative's second build is renamed as its set is, into copies beside the
# files as written, which the repeated SDC still reads.
HANDOFF_REPEAT := $(BUILD)/handoff_repeat
REPEAT_TILE := $(HANDOFF_REPEAT)/$(TILE_LEVEL)
REPEAT_TOP := $(HANDOFF_REPEAT)/$(TOP_LEVEL)
REPEAT_TILE_DIRS := $(REPEAT_TILE)/views $(REPEAT_TILE)/handoff_spef $(REPEAT_TILE)/handoff_sdc $(REPEAT_TILE)/gds
REPEAT_TOP_DIRS := $(REPEAT_TOP)/views $(REPEAT_TOP)/handoff_spef $(REPEAT_TOP)/handoff_sdc $(REPEAT_TOP)/gds

# $(call merge_gds,DEF,TOP,MACRO_LEFS,MACRO_GDS)
define merge_gds
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$(1) -rd top=$(2) \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(3)" \
	  -rd cells="$(KIT_GDS) $(4)" > $(@D)/log.txt 2>&1,$(@D)/log.txt)
endef

# $(call rename_repeat,FILES)
rename_repeat = $(if $(HANDOFF_RENAMES),python3 scripts/rename_handoff.py copy $(HANDOFF_RENAMES) $(1) $(@D)/)

$(REPEAT_TILE)/views/sju_tile.lef: $(TILE)/views/sju_tile.lef flow/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_view,ss,$(LIB_FILES),1,$(TILE_VIEW_DESIGN))
	$(call run_view,tt,$(TYPICAL_LIB_FILES),0,$(TILE_VIEW_DESIGN))
	$(call run_view,ff,$(FAST_LIB_FILES),0,$(TILE_VIEW_DESIGN))
	$(call rename_repeat,$@ $(foreach corner,ss tt ff,$(@D)/sju_tile_$(corner).lib))

$(REPEAT_TILE)/handoff_spef/sju_tile.spef: $(TILE)/handoff_spef/sju_tile.spef
	$(call handoff_spef,$(TILE)/route/route.def,)
	$(call rename_repeat,$@)

$(REPEAT_TILE)/handoff_sdc/sju_tile.sdc: $(TILE)/handoff_sdc/sju_tile.sdc $(REPEAT_TILE)/handoff_spef/sju_tile.spef
	$(call handoff_sdc,$(TILE)/route/route.odb,$(REPEAT_TILE)/handoff_spef/sju_tile.spef,flow/sju_tile.sdc,)
	$(call rename_repeat,$@)

$(REPEAT_TILE)/gds/sju_tile.gds: $(TILE)/gds/sju_tile.gds scripts/merge_gds.py
	$(call merge_gds,$(TILE)/route/route.def,sju_tile,,)
	$(call rename_repeat,$@)

$(REPEAT_TOP)/views/sju_top.lef: $(TOP)/views/sju_top.lef flow/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_view,ss,$(LIB_FILES),1,$(TOP_VIEW_DESIGN) VIEW_MACRO_LIB_FILES=$(TILE)/views/sju_tile_ss.lib)
	$(call run_view,tt,$(TYPICAL_LIB_FILES),0,$(TOP_VIEW_DESIGN) VIEW_MACRO_LIB_FILES=$(TILE)/views/sju_tile_tt.lib)
	$(call run_view,ff,$(FAST_LIB_FILES),0,$(TOP_VIEW_DESIGN) VIEW_MACRO_LIB_FILES=$(TILE)/views/sju_tile_ff.lib)
	$(call rename_repeat,$@ $(foreach corner,ss tt ff,$(@D)/sju_top_$(corner).lib))

$(REPEAT_TOP)/handoff_spef/sju_top.spef: $(TOP)/handoff_spef/sju_top.spef
	$(call handoff_spef,$(TOP)/eco/eco.def,$(TILE)/views/sju_tile.lef)
	$(call rename_repeat,$@)

$(REPEAT_TOP)/handoff_sdc/sju_top.sdc: $(TOP)/handoff_sdc/sju_top.sdc $(REPEAT_TOP)/handoff_spef/sju_top.spef
	$(call handoff_sdc,$(TOP)/eco/eco.odb,$(REPEAT_TOP)/handoff_spef/sju_top.spef,flow/sju_top.sdc,$(TILE)/views/sju_tile)
	$(call rename_repeat,$@)

$(REPEAT_TOP)/gds/sju_top.gds: $(TOP)/gds/sju_top.gds scripts/merge_gds.py
	$(call merge_gds,$(TOP)/eco/eco.def,sju_top,$(TILE)/views/sju_tile.lef,$(TILE)/gds/sju_tile.gds)
	$(call rename_repeat,$@)

HANDOFF_REPEAT_FILES := $(REPEAT_TILE)/views/sju_tile.lef $(REPEAT_TILE)/handoff_spef/sju_tile.spef \
  $(REPEAT_TILE)/handoff_sdc/sju_tile.sdc $(REPEAT_TILE)/gds/sju_tile.gds $(REPEAT_TOP)/views/sju_top.lef \
  $(REPEAT_TOP)/handoff_spef/sju_top.spef $(REPEAT_TOP)/handoff_sdc/sju_top.sdc $(REPEAT_TOP)/gds/sju_top.gds

.PHONY: handoff handoff-readback test-handoff-readback
handoff: handoff-top $(HANDOFF_REPEAT_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write $(HANDOFF) --repeat $(REPEAT_TILE_DIRS)
	python3 scripts/handoff_manifest.py write $(HANDOFF_TOP) --repeat $(REPEAT_TILE_DIRS) $(REPEAT_TOP_DIRS)

# Read-back of the block's set
# A timing session of its own for each mode and corner reads only the set's
# files and the kit's libraries of the corner, and its worst slack of each
# kind must lie within the views' 10 ps of the sign-off report's. Every file
# that the sessions read, and every sum in the manifest, is checked first,
# and a derivative's set must hold none of the RTL's module names.
# The sessions run in OpenSTA, as sign-off's do, because the layout timer took
# the port budgets' reference latency early for setup and late for hold, the
# other way round from sign-off. They read the kit's SEQ files from a copy
# whose clock gates pass the clock when scan_en holds them open.
READBACK_SET ?= $(HANDOFF_TOP)
READBACK_REPORT ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/report.json
READBACK_OUT ?= $(BUILD)/handoff_readback
READBACK_RUNS := func_ss func_ff shift_ss
READBACK_FILES := $(TOP_LEVEL).v $(TOP_LEVEL).spef $(TOP_LEVEL).sdc $(TILE_LEVEL)_ss.lib $(TILE_LEVEL)_ff.lib $(TILE_LEVEL).v
READBACK_STA ?= sta
READBACK_NAMES := READBACK_TILE=$(TILE_LEVEL) READBACK_TOP=$(TOP_LEVEL) READBACK_TILE_COUNT=$(TILE_COUNT)

# Flat timing of the set
# The tile's views in the set are also held against the set's tile netlist, as
# make flat-timing holds the build's: the worst slack through every tile pin
# within 10 ps, setup at SS and hold at FF, in the layout timer. The tile's
# wires come from the routed tile's SPEF, on which the views were written,
# because on the set's own SPEF 418 tile pins of release 1.1 lay up to 13.2 ps
# above the views.
READBACK_FLAT_RUNS := model_ss flat_ss model_ff flat_ff
READBACK_FLAT_TILE_SPEF ?= $(TILE)/route/route.spef

handoff-readback: scripts/handoff_readback.tcl scripts/handoff_readback.py scripts/handoff_manifest.py scripts/open_clock_gate_liberty.py \
  scripts/handoff_flat.tcl scripts/compare_flat_timing.py scripts/rename_handoff.py
	@rm -rf $(READBACK_OUT) && mkdir -p $(READBACK_OUT)
	@python3 scripts/handoff_manifest.py check $(READBACK_SET) --need $(READBACK_FILES) --prefix handoff-readback
	@$(if $(HANDOFF_OLD_NAMES),python3 scripts/rename_handoff.py check $(HANDOFF_OLD_NAMES:%=--absent %) --prefix handoff-readback \
	  $(READBACK_SET)/*)
	@for run in $(READBACK_RUNS); do mode=$${run%_*}; corner=$${run#*_}; \
	  case $$corner in ss) libs="$(LIB_FILES)";; *) libs="$(FAST_LIB_FILES)";; esac; \
	  libs=$$(python3 scripts/open_clock_gate_liberty.py --out $(READBACK_OUT)/liberty_$$corner $$libs) || \
	    { echo "handoff-readback: FAIL: no clock gate Liberty for $$corner"; exit 1; }; \
	  echo "handoff-readback: $$mode at $$corner started"; start=$$SECONDS; \
	  READBACK_SET=$(abspath $(READBACK_SET)) READBACK_CORNER=$$corner READBACK_LIB_FILES="$$libs" $(READBACK_NAMES) \
	    READBACK_OUT=$(READBACK_OUT)/$$run.tsv SIGNOFF_MODE=$$mode SDC_CORNER=$$corner \
	    $(READBACK_STA) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl > $(READBACK_OUT)/$$run.log 2>&1 || \
	    { tail -n 20 $(READBACK_OUT)/$$run.log; echo "handoff-readback: FAIL: the $$mode session at $$corner stopped"; exit 1; }; \
	  grep -h '^handoff-readback:' $(READBACK_OUT)/$$run.log; \
	  echo "handoff-readback: $$mode at $$corner took $$((SECONDS - start)) s"; \
	done
	@for run in $(READBACK_FLAT_RUNS); do kind=$${run%_*}; corner=$${run#*_}; \
	  case $$corner in ss) libs="$(LIB_FILES)";; *) libs="$(FAST_LIB_FILES)";; esac; \
	  echo "handoff-readback: flat timing, $$kind run at $$corner started"; start=$$SECONDS; \
	  READBACK_SET=$(abspath $(READBACK_SET)) $(READBACK_NAMES) FLAT_RUN=$$kind FLAT_CORNER=$$corner FLAT_LIB_FILES="$$libs" \
	    FLAT_TILE_SPEF=$(abspath $(READBACK_FLAT_TILE_SPEF)) FLAT_OUT=$(abspath $(READBACK_OUT)) SIGNOFF_MODE=func SDC_CORNER=$$corner \
	    $(call run_layout,scripts/handoff_flat.tcl,$(READBACK_OUT)/$$run.log) || \
	    { tail -n 20 $(READBACK_OUT)/$$run.log; echo "handoff-readback: FAIL: the flat timing $$kind run at $$corner stopped"; exit 1; }; \
	  grep -h '^handoff-readback:' $(READBACK_OUT)/$$run.log; \
	  echo "handoff-readback: flat timing, $$kind run at $$corner took $$((SECONDS - start)) s"; \
	done
	@status=0; \
	if ! $(FLAT_COMPARE) --report $(READBACK_OUT)/flat_timing.rpt --pair ss setup $(READBACK_OUT)/model_ss.tsv $(READBACK_OUT)/flat_ss.tsv \
	  --pair ff hold $(READBACK_OUT)/model_ff.tsv $(READBACK_OUT)/flat_ff.tsv | sed 's/^flat-timing: /handoff-readback: flat timing: /'; then \
	  echo "handoff-readback: FAIL: the set's tile views differ from flat timing of the tile ($(READBACK_OUT)/flat_timing.rpt)"; status=1; fi; \
	python3 scripts/handoff_readback.py --report $(READBACK_REPORT) --set $(READBACK_SET) --limit $(FLAT_LIMIT_PS) $(HANDOFF_RENAMES) \
	  --expect $$(( 4 * $(words $(READBACK_RUNS)) )) --table $(READBACK_OUT)/readback.rpt $(foreach run,$(READBACK_RUNS),$(READBACK_OUT)/$(run).tsv) || status=1; \
	exit $$status

# Test cases of the read-back
# Each case runs the read-back on a copy of the set with one file left out or
# changed, and passes only if the read-back fails with the message of the
# case at the stage of the case: files, before the first timing session, or
# timing, after every session ran on a set that matches its manifest. An
# edited file gets its manifest entry rewritten, so only the timing
# comparison can catch it. File names and messages write {tile} and {top} for
# the levels' names, and a derivative's set also runs the cases of its names.
HANDOFF_CASES := tests/cases/handoff/cases.txt $(if $(HANDOFF_OLD_NAMES),tests/cases/handoff/renamed.txt)
HANDOFF_CASE := $(BUILD)/handoff_cases

# The renaming itself is tested on small files of its own
.PHONY: test-rename-handoff
test-rename-handoff: scripts/rename_handoff.py tests/cases/handoff/test_rename.py
	python3 tests/cases/handoff/test_rename.py scripts/rename_handoff.py $(BUILD)/rename_case

test-handoff-readback: $(HANDOFF_CASES) $(wildcard tests/cases/handoff/*.sed) test-rename-handoff
	@[ -f $(HANDOFF_TOP)/MANIFEST.tsv ] || { echo "test-handoff-readback: $(HANDOFF_TOP) has no manifest; run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@passed=0; failed=0; \
	while read -r name action file stage message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  file=$$(echo "$$file" | sed 's/{tile}/$(TILE_LEVEL)/g; s/{top}/$(TOP_LEVEL)/g'); \
	  message=$$(echo "$$message" | sed 's/{tile}/$(TILE_LEVEL)/g; s/{top}/$(TOP_LEVEL)/g'); \
	  echo "test-handoff-readback: $$name: $$action $$file"; \
	  out=$(HANDOFF_CASE)/$$name; mkdir -p $$out/set; \
	  cp $(HANDOFF_TOP)/* $$out/set/; \
	  case $$action in \
	    remove) rm $$out/set/$$file;; \
	    append) echo '# changed after the manifest' >> $$out/set/$$file;; \
	    edit) sed -i -f tests/cases/handoff/$$name.sed $$out/set/$$file; \
	      if cmp -s $(HANDOFF_TOP)/$$file $$out/set/$$file; then echo "test-handoff-readback: $$name: $$name.sed left $$file unchanged"; exit 1; fi; \
	      python3 scripts/handoff_manifest.py update $$out/set $$file || exit 1;; \
	    *) echo "test-handoff-readback: $$name: unknown action $$action"; exit 1;; \
	  esac; \
	  $(MAKE) --no-print-directory handoff-readback READBACK_SET=$$out/set READBACK_OUT=$$out/readback \
	    > $$out/readback.log 2>&1 < /dev/null; status=$$?; \
	  grep '^handoff-readback:' $$out/readback.log; \
	  started=$$(grep -c '^handoff-readback: .* started$$' $$out/readback.log); \
	  case $$stage in \
	    files) [ $$started -eq 0 ];; \
	    timing) [ $$started -eq $(words $(READBACK_RUNS) $(READBACK_FLAT_RUNS)) ] && grep -q '^handoff-readback: .* match MANIFEST.tsv$$' $$out/readback.log;; \
	    *) echo "test-handoff-readback: $$name: unknown stage $$stage"; exit 1;; \
	  esac; at_stage=$$?; \
	  if [ $$status -ne 0 ] && [ $$at_stage -eq 0 ] && grep -qF "handoff-readback: FAIL: $$message" $$out/readback.log; then \
	    echo "test-handoff-readback: $$name: the read-back failed on $$file at the $$stage stage, as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "test-handoff-readback: $$name: expected a failure at the $$stage stage ($$message), exit $$status, $$started sessions"; failed=$$((failed + 1)); \
	  fi; \
	  rm -rf $$out/set; \
	done < <(cat $(HANDOFF_CASES)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

runs/$(TOP_LEVEL)_route.png: $(TOP)/eco/eco.odb flow/image.tcl
	IMAGE_DEF=$(TOP)/eco/eco.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.25 MACRO_LEFS=$(TILE)/views/sju_tile.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/route/image.log 2>&1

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
	  GATE_PENDING=$(PENDING) GATE_DRC=$(@D)/$(2)_drc.rpt $(5) \
	    $(call run_layout,scripts/stage_gate.tcl,$(@D)/gate/gate_$$mode.log); status=$$?; \
	  grep '^gate:' $(@D)/gate/gate_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(@D)/gate/gate_$$mode.log; exit 1; fi; \
	done
	@cat $(@D)/gate/gate_*.log | grep '^gate:' > $@
endef
GATE_INPUTS := scripts/stage_gate.tcl flow/corners.tcl $(wildcard signoff/pending)

.PHONY: gate-place-tile gate-place-top gate-cts-tile gate-route-tile gate-cts-top gate-route-top gate-eco-top gates
gate-place-tile: $(TILE)/place/gate.txt
gate-place-top: $(TOP)/place/gate.txt
gate-cts-tile: $(TILE)/cts/gate.txt
gate-route-tile: $(TILE)/route/gate.txt
gate-cts-top: $(TOP)/cts/gate.txt
gate-route-top: $(TOP)/route/gate.txt
gate-eco-top: $(TOP)/eco/gate.txt
# The top's route stage may leave its last few ps of setup to the ECO on the
# routed database, whose gate holds the routed result to zero.
gates: gate-place-tile gate-place-top gate-cts-tile gate-route-tile gate-cts-top gate-route-top gate-eco-top
TOP_ROUTE_DEFER := GATE_DEFER=eco GATE_DEFER_PS=5

$(TILE)/place/gate.txt: $(TILE)/place/place.odb flow/sju_tile.sdc $(GATE_INPUTS)
	$(call run_gate,$(TILE_LEVEL),place,$<,flow/sju_tile.sdc,)

$(TOP)/place/gate.txt: $(TOP)/place/place.odb flow/sju_top.sdc $(GATE_INPUTS)
	$(call run_gate,$(TOP_LEVEL),place,$<,flow/sju_top.sdc,$(TOP_MACRO_ENV))

$(TILE)/cts/gate.txt: $(TILE)/cts/cts.odb flow/sju_tile.sdc $(GATE_INPUTS)
	$(call run_gate,$(TILE_LEVEL),cts,$<,flow/sju_tile.sdc,)

$(TILE)/route/gate.txt: $(TILE)/route/route.odb flow/sju_tile.sdc $(GATE_INPUTS)
	$(call run_gate,$(TILE_LEVEL),route,$<,flow/sju_tile.sdc,)

$(TOP)/cts/gate.txt: $(TOP)/cts/cts.odb flow/sju_top.sdc $(GATE_INPUTS) $(TOP_SETTINGS_CTS) tools/layout_hooks.tcl
	$(call run_gate,$(TOP_LEVEL),cts,$<,flow/sju_top.sdc,$(TOP_MACRO_ENV) GATE_SETTINGS="$(abspath flow/sju_top/settings_cts.tcl)")

$(TOP)/route/gate.txt: $(TOP)/route/route.odb flow/sju_top.sdc $(GATE_INPUTS)
	$(call run_gate,$(TOP_LEVEL),route,$<,flow/sju_top.sdc,$(TOP_MACRO_ENV) $(TOP_ROUTE_DEFER))

# The ECO's result is judged on the open extractor's wires, which agree with
# sign-off's, because the router's own extraction reads about 11% more
# capacitance (runs/sju_top_hold_recovery.rst).
$(TOP)/eco/gate.txt: $(TOP)/eco/eco.odb $(TOP)/handoff_spef/sju_top.spef flow/sju_top.sdc $(GATE_INPUTS)
	$(call run_gate,$(TOP_LEVEL),eco,$<,flow/sju_top.sdc,$(TOP_MACRO_ENV) GATE_SPEF=$(TOP)/handoff_spef/sju_top.spef)

# Gate test cases
# Each case gives a gate a bad input and passes only if the gate fails on the
# check it names (others may fail with it); "none" expects the gate to pass.
GATE_CASES := tests/cases/gates/cases.txt
.PHONY: test-gates
test-gates: $(TILE)/place/place.odb $(TILE)/route/route.odb $(TOP)/place/place.odb $(TOP)/route/route.odb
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

# Flat timing across the hierarchy
# The worst slack through every tile pin, with the tiles timed by their views
# and by their routed netlists and SPEF, must agree within 10 ps: setup at SS
# and hold at FF. Each run loads one corner. Until the top is routed its wires
# are estimated from the placement; give the routed top's netlist and SPEF in
# FLAT_TOP_NETLIST and FLAT_TOP_SPEF.
FLAT := $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP)/place/place.v
FLAT_TOP_SPEF ?= $(FLAT)/top_place.spef
FLAT_LIMIT_PS := 10

$(FLAT)/top_place.spef: $(TOP)/place/place.odb scripts/placement_spef.tcl
	@mkdir -p $(@D)
	$(call logged,DESIGN_DB=$< SPEF=$@ $(call run_layout,scripts/placement_spef.tcl,$(FLAT)/top_place.log),$(FLAT)/top_place.log)

# $(call run_flat,RUN,CORNER,LIBRARIES,OUT,TILE_LIB)
define run_flat
@echo "flat-timing: $(1) run at $(2) started"; start=$$SECONDS; \
FLAT_RUN=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(4) FLAT_LIB_FILES="$(3)" TILE_LIB=$(5) \
  TILE_COUNT=$(TILE_COUNT) TILE_NETLIST=$(TILE)/route/route.v TILE_SPEF=$(TILE)/route/route.spef TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) TOP_SDC=$(abspath flow/sju_top.sdc) SIGNOFF_MODE=func \
  $(call run_layout,scripts/flat_timing.tcl,$(4)/$(1)_$(2).log) || \
  { tail -n 20 $(4)/$(1)_$(2).log; echo "flat-timing: FAIL: the $(1) run at $(2) stopped"; exit 1; }; \
grep -h '^flat-timing: .*pins timed\|^flat-timing: worst' $(4)/$(1)_$(2).log; \
echo "flat-timing: $(1) run at $(2) took $$((SECONDS - start)) s"
endef

FLAT_COMPARE = python3 scripts/compare_flat_timing.py --limit $(FLAT_LIMIT_PS)

.PHONY: flat-timing test-flat-timing
flat-timing: $(TILE_VIEW_LIBS) $(TILE)/route/route.odb $(TOP)/place/place.odb $(FLAT_TOP_SPEF)
	@rm -f $(FLAT)/*.tsv $(FLAT)/*.sdc $(FLAT)/flat_timing.rpt && mkdir -p $(FLAT)
	$(call run_flat,model,ss,$(LIB_FILES),$(FLAT),$(TILE)/views/sju_tile_ss.lib)
	$(call run_flat,flat,ss,$(LIB_FILES),$(FLAT))
	$(call run_flat,model,ff,$(FAST_LIB_FILES),$(FLAT),$(TILE)/views/sju_tile_ff.lib)
	$(call run_flat,flat,ff,$(FAST_LIB_FILES),$(FLAT))
	@$(FLAT_COMPARE) --report $(FLAT)/flat_timing.rpt \
	  --pair ss setup $(FLAT)/model_ss.tsv $(FLAT)/flat_ss.tsv --pair ff hold $(FLAT)/model_ff.tsv $(FLAT)/flat_ff.tsv

# Test case of flat timing
# A slow view whose clock-to-output arc of n_chunk_data[0] is 30 ps late is
# compared with the view as written: the comparison must fail on the pins of
# that path alone, and the view against itself must pass.
FLAT_CASE := $(BUILD)/flat_timing_case
test-flat-timing: $(TILE_VIEW_LIBS) $(TOP)/place/place.odb $(FLAT_TOP_SPEF)
	@rm -rf $(FLAT_CASE) && mkdir -p $(FLAT_CASE)/written $(FLAT_CASE)/altered
	python3 tests/cases/flat_timing/alter_arc.py $(TILE)/views/sju_tile_ss.lib $(FLAT_CASE)/sju_tile_ss.lib
	$(call run_flat,model,ss,$(LIB_FILES),$(FLAT_CASE)/written,$(TILE)/views/sju_tile_ss.lib)
	$(call run_flat,model,ss,$(LIB_FILES),$(FLAT_CASE)/altered,$(FLAT_CASE)/sju_tile_ss.lib)
	@$(FLAT_COMPARE) --report $(FLAT_CASE)/same.rpt --pair ss setup $(FLAT_CASE)/written/model_ss.tsv \
	  $(FLAT_CASE)/written/model_ss.tsv > $(FLAT_CASE)/same.txt; status=$$?; cat $(FLAT_CASE)/same.txt; \
	  [ $$status -eq 0 ] || { echo "test-flat-timing: the view against itself failed"; exit 1; }
	@$(FLAT_COMPARE) --report $(FLAT_CASE)/altered.rpt --pair ss setup $(FLAT_CASE)/written/model_ss.tsv \
	  $(FLAT_CASE)/altered/model_ss.tsv > $(FLAT_CASE)/altered.txt; status=$$?; cat $(FLAT_CASE)/altered.txt; \
	  [ $$status -ne 0 ] && grep -q '^flat-timing: FAIL' $(FLAT_CASE)/altered.txt || \
	    { echo "test-flat-timing: the altered view passed"; exit 1; }; \
	  awk -v limit=$(FLAT_LIMIT_PS) '$$6 ~ /^[-+][0-9.]+$$/ && ($$6 > limit || -$$6 > limit) { \
	    if ($$1 ~ /_chunk_data\[0\]$$/) path++; else { print "test-flat-timing: off the altered path: " $$0; other++ } } \
	    END { print "test-flat-timing: " path + 0 " pins on the altered path over the limit, " other + 0 " elsewhere"; \
	    exit !(path > 0 && other == 0) }' $(FLAT_CASE)/altered.rpt || exit 1; \
	  echo "test-flat-timing: the altered view failed on the chunk_data[0] path alone, as expected"

# Clock and cell checks of the routed levels
# Each clock check loads one corner in one mode. The tile's figures of each
# corner and mode are kept for the top, which puts them behind the arrival at
# every tile clock pin. A check passes only if it exits 0 with PASS as its
# last line. The top's database may be set to a placed one for a trial, with
# CHECK_TOP_PARASITICS=placement.
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
CHECK_TAGS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(corner)_$(mode)))
CLOCK_CHECK_INPUTS := scripts/check_clocks.tcl scripts/check_limits.tcl
CELL_CHECK_INPUTS := scripts/check_cells.tcl scripts/check_limits.tcl
TILE_CLOCK_FIGURES := $(foreach tag,$(CHECK_TAGS),$(TILE)/checks/clocks_$(tag).txt)
TILE_VIEW_SS := $(TILE)/views/sju_tile_ss.lib
TILE_VIEW_FF := $(TILE)/views/sju_tile_ff.lib
CHECK_TOP_DB ?= $(TOP)/eco/eco.odb
CHECK_TOP_PARASITICS ?= $(TOP)/handoff_spef/sju_top.spef

# $(call run_layout_check,SCRIPT,PREFIX,LOG,ENV)
define run_layout_check
env $(4) $(call run_layout,$(1),$(3)); check_status=$$?; grep '^$(2):' $(3); \
  [ $$check_status -eq 0 ] && [ "$$(grep '^$(2):' $(3) | tail -n 1)" = "$(2): PASS" ]
endef

.PHONY: check-clocks-tile check-clocks-top check-cells-tile check-cells-top

# The tile's figures are kept even where its own limits fail, and its
# verdicts are read back from the logs.
$(TILE)/checks/clocks_%.txt: $(TILE)/route/route.odb flow/sju_tile.sdc $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(@D)
	@CHECK_LEVEL=sju_tile CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_DB=$< \
	  CHECK_PARASITICS=$(TILE)/route/route.spef CHECK_SDC=$(abspath flow/sju_tile.sdc) CHECK_OUT=$(@D) \
	  $(call run_layout,scripts/check_clocks.tcl,$(@D)/clocks_$*.log) || true
	@[ -s $@ ] || { tail -n 5 $(@D)/clocks_$*.log; echo "check-clocks: sju_tile $*: no figures"; exit 1; }

check-clocks-tile: $(TILE_CLOCK_FIGURES)
	@status=0; for tag in $(CHECK_TAGS); do \
	  log=$(TILE)/checks/clocks_$$tag.log; grep '^check-clocks:' $$log; \
	  [ "$$(grep '^check-clocks:' $$log | tail -n 1)" = "check-clocks: PASS" ] || status=1; \
	done; exit $$status

check-clocks-top: $(CHECK_TOP_DB) $(filter-out placement,$(CHECK_TOP_PARASITICS)) $(TILE_CLOCK_FIGURES) flow/sju_top.sdc $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(TOP)/checks
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(call run_layout_check,scripts/check_clocks.tcl,check-clocks,$(TOP)/checks/clocks_$${corner}_$$mode.log,CHECK_LEVEL=sju_top \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DB=$(CHECK_TOP_DB) CHECK_PARASITICS=$(CHECK_TOP_PARASITICS) \
	    CHECK_SDC=$(abspath flow/sju_top.sdc) CHECK_OUT=$(TOP)/checks CHECK_MACRO_LIB=$$([ $$corner = SS ] && echo $(TILE_VIEW_SS) || echo $(TILE_VIEW_FF)) \
	    CHECK_TILE_FIGURES=$(TILE)/checks/clocks_$${corner}_$$mode.txt) || status=1; \
	done; done; exit $$status

check-cells-tile: $(TILE)/route/route.odb $(CELL_CHECK_INPUTS)
	@mkdir -p $(TILE)/checks
	@$(call run_layout_check,scripts/check_cells.tcl,check-cells,$(TILE)/checks/cells.log,CHECK_LEVEL=sju_tile CHECK_NAME=$(TILE_LEVEL) CHECK_DB=$< CHECK_OUT=$(TILE)/checks)

check-cells-top: $(CHECK_TOP_DB) $(CELL_CHECK_INPUTS)
	@mkdir -p $(TOP)/checks
	@$(call run_layout_check,scripts/check_cells.tcl,check-cells,$(TOP)/checks/cells.log,CHECK_LEVEL=sju_top CHECK_NAME=$(TOP_LEVEL) CHECK_DB=$< CHECK_OUT=$(TOP)/checks)

# Named paths of the routed levels
# The slack of the paths that the level's settings name (the merge
# recurrence in the tile, the ready paths at the top), in the flow's own
# timing of the last database, with both corners loaded.
PATHS_INPUTS := scripts/named_paths.tcl flow/corners.tcl
.PHONY: paths-tile paths-top
paths-tile: $(TILE)/route/route.odb flow/sju_tile.sdc $(TILE_SETTINGS) $(PATHS_INPUTS)
	@mkdir -p $(TILE)/checks
	@PATHS_LEVEL=sju_tile PATHS_DB=$< PATHS_SPEF=$(TILE)/route/route.spef PATHS_SDC=$(abspath flow/sju_tile.sdc) \
	  PATHS_OUT=$(TILE)/checks $(call run_layout,scripts/named_paths.tcl,$(TILE)/checks/named_paths.log); \
	  status=$$?; grep '^named-paths:' $(TILE)/checks/named_paths.log; exit $$status

paths-top: $(TOP)/eco/eco.odb flow/sju_top.sdc $(TOP_SETTINGS) $(PATHS_INPUTS)
	@mkdir -p $(TOP)/checks
	@PATHS_LEVEL=sju_top PATHS_DB=$< PATHS_SPEF=$(TOP)/eco/eco.spef PATHS_SDC=$(abspath flow/sju_top.sdc) \
	  PATHS_OUT=$(TOP)/checks $(TOP_MACRO_ENV) $(call run_layout,scripts/named_paths.tcl,$(TOP)/checks/named_paths.log); \
	  status=$$?; grep '^named-paths:' $(TOP)/checks/named_paths.log; exit $$status

# Check test cases
# Each case gives a clock or cell check a bad input and passes only if the
# check fails on the item it names (others may fail with it); "none" expects
# the check to pass. Clock cases at the top run on the placed top with
# estimated parasitics against a tile figure file of the case's own.
CHECK_CASES := tests/cases/checks/cases.txt
.PHONY: test-checks
test-checks: $(TILE)/route/route.odb $(TOP)/place/place.odb $(TILE)/views/sju_tile.lef $(CLOCK_CHECK_INPUTS) $(CELL_CHECK_INPUTS)
	@rm -rf $(BUILD)/check_cases && mkdir -p $(BUILD)/check_cases
	@passed=0; failed=0; \
	while read -r name check level stage corner mode parasitics limits hook figures fails; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  out=$(BUILD)/check_cases/$$name; mkdir -p $$out; \
	  if [ $$parasitics != - ]; then parasitics=$(abspath .)/$$parasitics; \
	  elif [ $$stage = route ]; then parasitics=$(BUILD)/$$level/route/route.spef; else parasitics=placement; fi; \
	  env CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DB=$(BUILD)/$$level/$$stage/$$stage.odb \
	    CHECK_PARASITICS=$$parasitics CHECK_SDC=$(abspath flow)/$$level.sdc CHECK_OUT=$$out \
	    CHECK_MACRO_LIB=$$([ $$corner = FF ] && echo $(TILE_VIEW_FF) || echo $(TILE_VIEW_SS)) \
	    $$([ $$limits = - ] || echo CHECK_LIMITS=$(abspath .)/$$limits) $$([ $$hook = - ] || echo CHECK_HOOK=$(abspath .)/$$hook) \
	    $$([ $$figures = - ] || echo CHECK_TILE_FIGURES=$(abspath .)/$$figures) \
	    $(call run_layout,scripts/check_$$check.tcl,$$out/check.log) < /dev/null; status=$$?; \
	  found=$$(sed -n 's/^check-[a-z]*: FAIL  \([a-z_]*\):.*/\1/p' $$out/check.log | tr '\n' ' ' | sed 's/ $$//'); \
	  [ -n "$$found" ] || found=none; \
	  verdict=$$(grep '^check-[a-z]*:' $$out/check.log | tail -n 1); \
	  if [ $$fails = none ] && [ $$found = none ] && [ $$status -eq 0 ] && [ "$$verdict" = "check-$$check: PASS" ]; then good=1; \
	  elif [ $$fails != none ] && [ $$status -ne 0 ] && [[ " $$found " == *" $$fails "* ]]; then good=1; else good=0; fi; \
	  if [ $$good = 1 ]; then \
	    echo "test-checks: $$name: check-$$check gave $$found, as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "test-checks: $$name: expected $$fails, check-$$check gave $$found (exit $$status)"; grep '^check-' $$out/check.log; failed=$$((failed + 1)); \
	  fi; \
	done < $(CHECK_CASES); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Extraction correlation
# The router's extraction of the final top against the open extractor's,
# which reads the layout as sign-off does, and the comparison's test cases.
SPEF_CASES := tests/cases/extraction
.PHONY: compare-extraction test-compare-spef
compare-extraction: $(TOP)/eco/eco.spef $(TOP)/handoff_spef/sju_top.spef scripts/compare_spef.py
	@mkdir -p $(TOP)/checks
	python3 scripts/compare_spef.py $(TOP)/eco/eco.spef $(TOP)/handoff_spef/sju_top.spef | tee $(TOP)/checks/extraction.txt

# Slack of the final top with every wire capacitance of the open extractor's
# scaled by 0.9 and by 1.1, in both modes
.PHONY: capacitance-sensitivity
capacitance-sensitivity: $(TOP)/eco/eco.odb $(TOP)/handoff_spef/sju_top.spef scripts/scale_spef.py scripts/capacitance_sensitivity.tcl
	@mkdir -p $(TOP)/sensitivity
	@for factor in 0.9 1.0 1.1; do \
	  spef=$(TOP)/sensitivity/sju_top_$$factor.spef; \
	  python3 scripts/scale_spef.py $(TOP)/handoff_spef/sju_top.spef $$spef $$factor || exit 1; \
	  for mode in func shift; do \
	    SENSITIVITY_DB=$(TOP)/eco/eco.odb SENSITIVITY_SPEF=$$spef SENSITIVITY_MODE=$$mode SENSITIVITY_SDC=$(abspath flow/sju_top.sdc) \
	      $(TOP_MACRO_ENV) $(call run_layout,scripts/capacitance_sensitivity.tcl,$(TOP)/sensitivity/$${factor}_$$mode.log) || exit 1; \
	    grep '^sensitivity:' $(TOP)/sensitivity/$${factor}_$$mode.log || exit 1; \
	  done; \
	done

test-compare-spef: scripts/compare_spef.py $(wildcard $(SPEF_CASES)/*)
	@passed=0; failed=0; \
	while read -r test reference code message; do \
	  case "$$test" in ''|'#'*) continue;; esac; \
	  output=$$(python3 scripts/compare_spef.py --quiet $(SPEF_CASES)/$$test $(SPEF_CASES)/$$reference 2>&1); status=$$?; \
	  if [ $$status -eq $$code ] && { [ "$$message" = - ] || [[ "$$output" == *"$$message"* ]]; }; then \
	    echo "test-compare-spef: $$test against $$reference: exit $$status, as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "test-compare-spef: $$test against $$reference: exit $$status, expected $$code ($$message)"; echo "$$output" | tail -n 3; failed=$$((failed + 1)); \
	  fi; \
	done < $(SPEF_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Early sign-off of the placed levels
.PHONY: signoff-early-tile signoff-early-top
signoff-early-tile: $(TILE)/place/place.odb
	signoff run signoff/$(TILE_LEVEL).toml -j $(THREADS) --early $(TILE)/place/place.def --out $(BUILD)/signoff_early_tile

# The top's configuration must give the tile's LEF of its own build; without
# it the run stops at the first tile instance.
signoff-early-top: $(TOP)/place/place.odb
	@grep -q '^lef = "$(patsubst $(abspath .)/%,%,$(TILE))/views/sju_tile.lef"' signoff/$(TOP_LEVEL).toml || \
	  { echo "signoff-early-top: signoff/$(TOP_LEVEL).toml gives no LEF of sju_tile from $(TILE)"; exit 1; }
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --early $(TOP)/place/place.def --out $(BUILD)/signoff_early_top

# Continuous integration
# Both configurations run side by side, each through routing at both levels
# with each stage's gate, the floorplan check, the equivalence of both routed
# netlists with the RTL and the early sign-off of both placed levels. The
# released configuration also runs the test cases of the gates, of flat
# timing, of the clock and cell checks and of the extraction comparison, which
# exercise the checks themselves.
CI_TARGETS := gates check-floorplan prove-tile prove-top signoff-early-tile signoff-early-top
ifeq ($(CONFIG),sju)
CI_TARGETS += test-gates test-flat-timing test-checks test-compare-spef
endif
.PHONY: ci ci-config
ci-config: $(CI_TARGETS)

ci:
	@mkdir -p build
	@status=0; pids=; \
	for config in $(CONFIGS); do \
	  $(MAKE) --no-print-directory CONFIG=$$config ci-config > build/ci_$$config.log 2>&1 & pids="$$pids $$!"; \
	  echo "ci: $$config started (build/ci_$$config.log)"; \
	done; \
	set -- $$pids; \
	for config in $(CONFIGS); do \
	  if wait $$1; then echo "ci: $$config passed"; else echo "ci: $$config FAILED"; tail -n 30 build/ci_$$config.log; status=1; fi; \
	  shift; \
	done; \
	exit $$status

# Checks and pictures
# The last netlist of each level's flow (the tile's routed one, the top's
# ECO) is proved against the RTL with the
# scan enable held low and the scan outputs, which the chains rewire, left
# out.

# The reference is read with the configuration's defines.
prove-tile prove-top: export SYNTH_DEFINES = $(RTL_DEFINES)

prove-tile: $(TILE)/route/route.odb
	$(call logged,$(call run_prove,sju_tile,$(TILE)/route/route.v,$(TILE)/synth,$(TILE)/prove,clk,s_scan_en,n_scan_out,s_reset=1),$(TILE)/prove/prove.log)

# At the top the chains in front of the bottom tiles now drive their scan-in
# pins, which the copy of the netlist gives back to the scan-in ports.
TOP_REWIRES := $(shell for column in 0 1 2 3; do \
  printf 'g_column[%d].g_tile[0].u_tile/s_scan_in={scan_in[%d],scan_in[%d],scan_in[%d],scan_in[%d]} ' \
  $$column $$((4 * column + 3)) $$((4 * column + 2)) $$((4 * column + 1)) $$((4 * column)); done)
prove-top: $(TOP)/eco/eco.odb
	$(call logged,$(call run_prove,sju_top,$(TOP)/eco/eco.v,$(TOP)/synth,$(TOP)/prove,clk ring_clk,scan_en,scan_out,rst_n=0 ring_rst_n=0,sju_tile,$(TOP_REWIRES)),$(TOP)/prove/prove.log)

check-floorplan: $(TILE)/place/place.odb $(TOP)/place/place.odb
	$(call logged,CHECK_LEVEL=sju_tile CHECK_DEF=$(TILE)/place/place.def \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(TILE)/check_floorplan.log 2>&1,$(TILE)/check_floorplan.log)
	$(call logged,CHECK_LEVEL=sju_top CHECK_DEF=$(TOP)/place/place.def MACRO_LEFS=$(TILE)/views/sju_tile.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1,$(TOP)/check_floorplan.log)

# Mesh against the column edges
# The derivative's floorplan passes as built, and the released one is
# reported and not judged, from the build folders of both configurations. The derivative's floorplan with its M8 straps moved 1.48 um
# up, back to the released offset of 5.0 um, puts column 3's bottom and top
# edges on VDD straps and must fail.
MESH_ROOT ?= $(abspath build)
MESH_CASE := $(BUILD)/mesh_cases
MESH_CASES := \
  released:sju_top:$(MESH_ROOT)/sju_top/floorplan/floorplan.def:$(MESH_ROOT)/sju_tile/views/sju_tile.lef:not_judged \
  derivative:sju16_top:$(MESH_ROOT)/sju16/sju16_top/floorplan/floorplan.def:$(MESH_ROOT)/sju16/sju16_tile/views/sju_tile.lef:pass \
  derivative_offset5:sju16_top:$(MESH_CASE)/moved.def:$(MESH_ROOT)/sju16/sju16_tile/views/sju_tile.lef:MISS

.PHONY: test-check-floorplan-mesh
test-check-floorplan-mesh: scripts/check_floorplan.tcl tests/cases/checks/move_mesh.py
	@rm -rf $(MESH_CASE) && mkdir -p $(MESH_CASE)
	python3 tests/cases/checks/move_mesh.py $(MESH_ROOT)/sju16/sju16_top/floorplan/floorplan.def $(MESH_CASE)/moved.def M8 1.48
	@passed=0; failed=0; \
	for entry in $(MESH_CASES); do \
	  IFS=: read -r name level layout tile expected <<< "$$entry"; \
	  log=$(MESH_CASE)/$$name.log; \
	  echo "test-check-floorplan-mesh: $$name: $$layout"; \
	  env -u FLOW_DERIVATIVE CHECK_LEVEL=$$level CHECK_DEF=$$layout MACRO_LEFS=$$tile QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; \
	  grep '^check: \(column [0-9] edges\|.*mesh_edges\)' $$log; \
	  found=$$(sed -n 's/^check: \(pass\|MISS\|not judged\) *mesh_edges.*/\1/p' $$log | tr ' ' _); \
	  if [ "$$found" = "$$expected" ]; then \
	    echo "test-check-floorplan-mesh: $$name: $$found, as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "test-check-floorplan-mesh: $$name: expected $$expected, the check gave $${found:-no result}"; [ -n "$$found" ] || tail -n 5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

images: runs/$(TILE_LEVEL)_place.png runs/$(TOP_LEVEL)_place.png

runs/$(TILE_LEVEL)_place.png: $(TILE)/place/place.odb flow/image.tcl
	IMAGE_DEF=$(TILE)/place/place.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TILE)/image.log 2>&1

runs/$(TOP_LEVEL)_place.png: $(TOP)/place/place.odb flow/image.tcl
	IMAGE_DEF=$(TOP)/place/place.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.25 MACRO_LEFS=$(TILE)/views/sju_tile.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/image.log 2>&1

# Sign-off
# Every level is rebuilt to GDS, signoff runs whole on the tile and then on
# the top, and the project's own checks run on the routed layouts. Run it as
# make -k signoff, so that one run reports every miss; it fails unless both
# levels end in SIGNOFF PASS and every check passes. The feed points of the
# static drop are generated again from the routed layouts first.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-config signoff-tile signoff-top signoff-checks power-sources-tile power-sources-top \
  $(foreach config,$(CONFIGS),signoff-$(config))
signoff-config: signoff-tile signoff-top signoff-checks

# Each configuration alone, and both one after the other
$(foreach config,$(CONFIGS),signoff-$(config)):
	$(MAKE) --no-print-directory CONFIG=$(@:signoff-%=%) signoff-config

signoff: $(foreach config,$(CONFIGS),signoff-$(config))

# Feed points of the static drop
# They are generated into the build folder from the layouts just built and
# must equal the committed files that sign-off reads, so that no run judges
# feed points that no commit holds. On a difference make stops; review it and
# commit the new file, or run make with POWER_SOURCES_UPDATE=1 to copy it over.
# The tile is fed where the top's mesh lands on it, which the top's floorplan
# gives.
POWER := $(BUILD)/power
POWER_COMMITTED ?= flow

# $(call same_power_sources,LEVEL)
define same_power_sources
	@if cmp -s $(POWER)/$(1)_power.toml $(POWER_COMMITTED)/$(1)_power.toml; then \
	  echo "power-sources: $(POWER_COMMITTED)/$(1)_power.toml matches the layout just built"; \
	elif [ "$(POWER_SOURCES_UPDATE)" = 1 ]; then \
	  cp $(POWER)/$(1)_power.toml $(POWER_COMMITTED)/$(1)_power.toml; \
	  echo "power-sources: $(POWER_COMMITTED)/$(1)_power.toml rewritten from the layout just built; commit it"; \
	else \
	  diff $(POWER_COMMITTED)/$(1)_power.toml $(POWER)/$(1)_power.toml | head -n 12; \
	  echo "power-sources: $(POWER_COMMITTED)/$(1)_power.toml differs from the feed points of the layout just built"; \
	  echo "power-sources: ($(POWER)/$(1)_power.toml). Sign-off stops here: commit the new file first."; \
	  exit 1; \
	fi
endef

power-sources-tile: $(TOP)/floorplan/floorplan.odb $(TILE)/route/route.odb
	@mkdir -p $(POWER)
	python3 scripts/power_sources.py $(TILE_LEVEL) --top-def $(TOP)/floorplan/floorplan.def \
	  --tile-def $(TILE)/route/route.def --output $(POWER)/$(TILE_LEVEL)_power.toml
	$(call same_power_sources,$(TILE_LEVEL))

power-sources-top: $(TOP)/eco/eco.odb
	@mkdir -p $(POWER)
	python3 scripts/power_sources.py $(TOP_LEVEL) --top-def $(TOP)/eco/eco.def --output $(POWER)/$(TOP_LEVEL)_power.toml
	$(call same_power_sources,$(TOP_LEVEL))

# Test case of the feed point guard
# A committed copy with one feed point moved must stop make, and the copy as
# committed must pass.
.PHONY: test-power-sources
test-power-sources: $(TOP)/floorplan/floorplan.odb $(TILE)/route/route.odb
	@rm -rf $(BUILD)/power_case && mkdir -p $(BUILD)/power_case
	@cp flow/$(TILE_LEVEL)_power.toml $(BUILD)/power_case/
	@$(MAKE) --no-print-directory power-sources-tile POWER_COMMITTED=$(BUILD)/power_case || \
	  { echo "test-power-sources: the committed feed points failed"; exit 1; }
	@sed -i '0,/\["M5", /s/\["M5", [0-9.]*,/["M5", 0.000,/' $(BUILD)/power_case/$(TILE_LEVEL)_power.toml
	@if $(MAKE) --no-print-directory power-sources-tile POWER_COMMITTED=$(BUILD)/power_case > $(BUILD)/power_case/moved.log 2>&1; then \
	  cat $(BUILD)/power_case/moved.log; echo "test-power-sources: a moved feed point passed"; exit 1; fi
	@cat $(BUILD)/power_case/moved.log
	@grep -q '^power-sources: .* differs from the feed points' $(BUILD)/power_case/moved.log && \
	  echo "test-power-sources: a moved feed point stopped make, as expected"

# $(call run_signoff,LEVEL)
# A release gives SIGNOFF_FLAGS=--release, under which nothing may be open.
SIGNOFF_FLAGS ?=
define run_signoff
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	  tail -n 40 $(SIGNOFF_OUT)/$(1).log; grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(1).log
endef

signoff-tile: gds-tile views-tile power-sources-tile
	$(call run_signoff,$(TILE_LEVEL))

# The top's levels check reads the tile's whole run, so the tile goes first.
signoff-top: gds-top power-sources-top | signoff-tile
	$(call run_signoff,$(TOP_LEVEL))

# The route stages write these beside their databases.
$(TILE)/route/route.def $(TILE)/route/route.v $(TILE)/route/route.spef: $(TILE)/route/route.odb ;
$(TOP)/route/route.def $(TOP)/route/route.v $(TOP)/route/route.spef: $(TOP)/route/route.odb ;

# Own checks on the routed layouts
signoff-checks: route-tile eco-top views-tile
	@status=0; \
	for target in check-clocks-tile check-clocks-top check-cells-tile check-cells-top; do \
	  $(MAKE) $$target || { echo "signoff-checks: $$target failed"; status=1; }; \
	done; \
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP)/eco/eco.v FLAT_TOP_SPEF=$(TOP)/eco/eco.spef || { echo "signoff-checks: flat-timing failed"; status=1; }; \
	$(MAKE) scan-shift-tile xcheck-tile SCAN_STAGE=route XCHECK_STAGE=route || { echo "signoff-checks: tile simulations failed"; status=1; }; \
	$(MAKE) scan-shift-top xcheck-top SCAN_STAGE=route XCHECK_STAGE=route \
	  SCAN_TOP_STAGE=eco XCHECK_TOP_STAGE=eco || { echo "signoff-checks: top simulations failed"; status=1; }; \
	CHECK_LEVEL=sju_tile CHECK_DEF=$(TILE)/route/route.def QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(TILE)/route/check_floorplan.log 2>&1 || { tail -n 20 $(TILE)/route/check_floorplan.log; status=1; }; \
	CHECK_LEVEL=sju_top CHECK_DEF=$(TOP)/eco/eco.def MACRO_LEFS=$(TILE)/views/sju_tile.lef QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(TOP)/eco/check_floorplan.log 2>&1 || { tail -n 20 $(TOP)/eco/check_floorplan.log; status=1; }; \
	echo "signoff-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# Surviving mutants of the top
# Each proof runs on the smallest module that holds its mutant, within a bound
# of about 20 minutes, and ends proved, counterexample or undecided
# (runs/survivor_proofs.rst). The target fails only where a proof gave no
# verdict or a broken copy was not caught. A mutant that is not proved stays
# listed as a survivor.
SURVIVOR_BUILD ?= $(BUILD)/survivors

.PHONY: prove-survivors
prove-survivors:
	scripts/prove_survivors.sh $(SURVIVOR_BUILD)

# Surviving mutants of the derivative's top
# Survivors 6, 20, 24 and 100 are answered by proofs, and 23 and 103 by
# benches that pass on the RTL and fail on the mutated copies
# (runs/survivor_proofs.rst, section "Survivors of the 16-tile block").
SURVIVOR16_BUILD ?= $(BUILD)/survivors16

.PHONY: prove-survivors16 kill-survivors16
prove-survivors16:
	scripts/prove_survivors16.sh $(SURVIVOR16_BUILD)/proofs

kill-survivors16:
	$(MAKE) test-job-lane16 test-refill-queue SURVIVOR_SIM=$(SURVIVOR16_BUILD)/benches
