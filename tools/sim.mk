# Gate-level checks in the simulator

SIM_BUILD := $(BUILD)
CHECKS := $(SIM_BUILD)/checks

# Stages read: place or route for the scan check, synth, place or route for
# the reset check
SCAN_STAGE ?= place
XCHECK_STAGE ?= place

# Netlist of level $(1) at stage $(2): synthesis's own, else one written here
# from the stage's database without its fill, decap and tap cells, which have
# no models
sim_netlist = $(if $(filter synth,$(2)),$(SIM_BUILD)/$(1)/synth/synth.v,$(CHECKS)/netlists/$(1)/$(2).v)

# The top may end at a later stage than the tile (its ECO).
SCAN_TOP_STAGE ?= $(SCAN_STAGE)
XCHECK_TOP_STAGE ?= $(XCHECK_STAGE)
SCAN_TILE_NETLIST ?= $(call sim_netlist,$(TILE_LEVEL),$(SCAN_STAGE))
SCAN_TOP_NETLIST ?= $(call sim_netlist,$(TOP_LEVEL),$(SCAN_TOP_STAGE))
XCHECK_TILE_NETLIST ?= $(call sim_netlist,$(TILE_LEVEL),$(XCHECK_STAGE))
XCHECK_TOP_NETLIST ?= $(call sim_netlist,$(TOP_LEVEL),$(XCHECK_TOP_STAGE))

define netlist_from_db
$(CHECKS)/netlists/$(1)/$(2).v: $(SIM_BUILD)/$(1)/$(2)/$(2).odb
	mkdir -p $$(@D)
	DESIGN_DB=$$< NETLIST=$$@ $$(LAYPNR) -threads $$(THREADS) -no_splash -exit tools/write_netlist.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; exit 1; }
endef
$(foreach level,$(TILE_LEVEL) $(TOP_LEVEL),$(foreach stage,place route eco,$(eval $(call netlist_from_db,$(level),$(stage)))))

# Generate the testbench, then simulate it, and fail if either step misses
# $(call run_check,SCRIPT,WORK,ARGUMENTS)
define run_check
	rm -rf $(2)
	@status=0; \
	python3 scripts/$(1).py --work $(2) $(3) || status=1; \
	THREADS=$(THREADS) tools/simulate.sh $(2) || status=1; \
	if [ $$status -ne 0 ]; then echo "$(1): FAILED, see $(2)"; fi; \
	exit $$status
endef

.PHONY: scan-shift-tile scan-shift-top xcheck-tile xcheck-top compare-models

# The LVT and SLVT models against the kit's RVT models
compare-models:
	rm -rf $(CHECKS)/compare_models
	python3 tests/models/compare_models.py --work $(CHECKS)/compare_models
	THREADS=$(THREADS) tools/simulate.sh $(CHECKS)/compare_models

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(call run_check,scan_shift,$(CHECKS)/scan_shift_tile,--level sju_tile --netlist $(SCAN_TILE_NETLIST) \
	  --chain-report $(SIM_BUILD)/$(TILE_LEVEL)/place/log.txt)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(call run_check,scan_shift,$(CHECKS)/scan_shift_top,--level sju_top --netlist $(SCAN_TOP_NETLIST) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --chain-report $(SIM_BUILD)/$(TOP_LEVEL)/place/log.txt \
	  --tile-chain-report $(SIM_BUILD)/$(TILE_LEVEL)/place/log.txt)

xcheck-tile: $(XCHECK_TILE_NETLIST)
	$(call run_check,reset_xcheck,$(CHECKS)/xcheck_tile,--level sju_tile --netlist $(XCHECK_TILE_NETLIST))

xcheck-top: $(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST)
	$(call run_check,reset_xcheck,$(CHECKS)/xcheck_top,--level sju_top --netlist $(XCHECK_TOP_NETLIST) \
	  --tile-netlist $(XCHECK_TILE_NETLIST))

# RTL testbench in the simulator
# A bind that finds no instance is dropped without a message, so every run
# must print the take check's start line.
MERGE_NODES := $(shell echo $$((3 * $(TILE_COUNT))))
TAKE_CHECK_START := take check: judging the take of $(MERGE_NODES) merge nodes
# Every run that the top's design file lists, from X in four states, with the
# kit's models of the cells that the wrappers instantiate. A run passes only
# on exit code 0 with BENCH PASS as the bench's last verdict.
BENCH_SIM := $(CHECKS)/bench_sim
BENCH_SIM_PERIOD_NS := 0.68
KIT_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

.PHONY: bench-sim
bench-sim:
	rm -rf $(BENCH_SIM) && mkdir -p $(BENCH_SIM)
	@{ for model in $(KIT_CELL_MODELS) tests/models/asap7_vt_cells.v; do echo "-v $$model"; done; \
	  echo "-f tb/sju_tb.f"; } > $(BENCH_SIM)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("designs/$(TOP_LEVEL).json"))["bench"]["plusargs"]))' \
	  > $(BENCH_SIM)/runs.txt
	@echo "bench-sim: $$(poppy --version 2>&1 | head -n 1), $$(wc -l < $(BENCH_SIM)/runs.txt) runs"
	@runs=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); runs=$$((runs + 1)); start=$$SECONDS; \
	  timeout 300 poppy sim -f $(BENCH_SIM)/files.f --top sju_tb --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
	    $(addprefix -D ,$(RTL_DEFINES)) --cache $(BENCH_SIM)/cache $$plusargs +period_ns=$(BENCH_SIM_PERIOD_NS) > $(BENCH_SIM)/$$name.log 2>&1 < /dev/null; \
	  status=$$?; verdict=$$(grep '^BENCH ' $(BENCH_SIM)/$$name.log | tail -n 1); \
	  if ! grep -q "$(TAKE_CHECK_START)" $(BENCH_SIM)/$$name.log; then \
	    echo "bench-sim: $$name FAILED: the take check did not attach to the $(MERGE_NODES) merge nodes"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "bench-sim: $$name passed ($$((SECONDS - start)) s)"; \
	  else \
	    echo "bench-sim: $$name FAILED (exit $$status): $${verdict:-no verdict}"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_SIM)/runs.txt; \
	echo "bench-sim: $$((runs - failed)) of $$runs runs passed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# Test case of the take check
# A copy of the RTL whose leaf A never takes stream 0's head early must fail
# the sustained run on the take check, and pass nothing else into BENCH PASS.
TAKE_CASE := $(CHECKS)/take_check_case
.PHONY: test-take-check
test-take-check:
	rm -rf $(TAKE_CASE) && mkdir -p $(TAKE_CASE)
	cp -r rtl $(TAKE_CASE)/
	cd $(TAKE_CASE) && patch -p1 < $(abspath tests/cases/take_check/first_below_bound.patch) > patch.log
	@{ for model in $(KIT_CELL_MODELS) tests/models/asap7_vt_cells.v; do echo "-v $$model"; done; \
	  sed 's|^rtl/|$(TAKE_CASE)/rtl/|' tb/sju_tb.f; } > $(TAKE_CASE)/files.f
	@timeout 300 poppy sim -f $(TAKE_CASE)/files.f --top sju_tb --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
	  +test=sustained +period_ns=$(BENCH_SIM_PERIOD_NS) > $(TAKE_CASE)/sustained.log 2>&1 < /dev/null; \
	  status=$$?; grep -m 1 'take check\|where the rule gives' $(TAKE_CASE)/sustained.log; \
	  if [ $$status -ne 0 ] && grep -q 'where the rule gives' $(TAKE_CASE)/sustained.log && \
	    ! grep -q '^BENCH PASS' $(TAKE_CASE)/sustained.log; then \
	    echo "test-take-check: the mutant failed on the take check, as expected"; \
	  else echo "test-take-check: the mutant was not caught (exit $$status)"; exit 1; fi

# Benches that kill surviving mutants
# Each bench runs on the RTL, where it must pass, and with one file swapped for
# its mutated copy, where it must end in BENCH FAIL. A mutant run that ends in
# no verdict, such as a build error, does not count as caught.
SURVIVOR_SIM ?= $(CHECKS)/survivor_benches
SURVIVOR_CASES := tests/cases/survivors

# $(call kill_check,NAME,TOP,LIST_COMMAND,RTL_FILE,MUTANT_FILE,DEFINES)
define kill_check
	rm -rf $(SURVIVOR_SIM)/$(1) && mkdir -p $(SURVIVOR_SIM)/$(1)
	@{ for model in $(KIT_CELL_MODELS) tests/models/asap7_vt_cells.v; do echo "-v $$model"; done; $(3); } > $(SURVIVOR_SIM)/$(1)/rtl.f
	@sed 's|^$(strip $(4))$$|$(strip $(5))|' $(SURVIVOR_SIM)/$(1)/rtl.f > $(SURVIVOR_SIM)/$(1)/mutant.f
	@grep -qx '$(strip $(5))' $(SURVIVOR_SIM)/$(1)/mutant.f || { echo "$(1): $(strip $(4)) is not in the file list"; exit 1; }
	@for side in rtl mutant; do \
	  echo "$(1): $$side run"; \
	  timeout 300 poppy sim -f $(SURVIVOR_SIM)/$(1)/$$side.f --top $(2) --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
	    $(addprefix -D ,$(6)) --cache $(SURVIVOR_SIM)/$(1)/cache_$$side > $(SURVIVOR_SIM)/$(1)/$$side.log 2>&1 < /dev/null; \
	  echo $$? > $(SURVIVOR_SIM)/$(1)/$$side.status; \
	done
	@rtl=$$(cat $(SURVIVOR_SIM)/$(1)/rtl.status); mutant=$$(cat $(SURVIVOR_SIM)/$(1)/mutant.status); \
	  rtl_verdict=$$(grep '^BENCH ' $(SURVIVOR_SIM)/$(1)/rtl.log | tail -n 1); \
	  mutant_verdict=$$(grep '^BENCH ' $(SURVIVOR_SIM)/$(1)/mutant.log | tail -n 1); \
	  grep -h '^ERROR [a-z]' $(SURVIVOR_SIM)/$(1)/mutant.log | head -n 3; \
	  if [ $$rtl -ne 0 ] || [ "$$rtl_verdict" != "BENCH PASS" ]; then \
	    echo "$(1): FAILED on the RTL (exit $$rtl): $${rtl_verdict:-no verdict}"; exit 1; fi; \
	  if [ $$mutant -eq 0 ] || [ "$$mutant_verdict" != "BENCH FAIL" ]; then \
	    echo "$(1): FAILED, the mutant was not caught (exit $$mutant): $${mutant_verdict:-no verdict}"; exit 1; fi; \
	  echo "$(1): passes on the RTL and fails on $(strip $(5))"
endef

.PHONY: test-job-lane16 test-refill-queue

# Jobs B and C back to back on column 0's job lane, which catches the
# inverted clock of tile (0,2)'s job gate (survivor 23 of sju16_top)
test-job-lane16:
	$(call kill_check,test-job-lane16,sju16_job_lane_tb,grep -v '^tb/sju_t' tb/sju_tb.f; echo $(SURVIVOR_CASES)/sju16_job_lane_tb.sv,\
	  rtl/tile/sju_column_stop.sv,$(SURVIVOR_CASES)/sju16_mutant23_column_stop.sv,SJU_TILES_PER_COLUMN=4)

# Lone refill choices issued in their arrival cycle (survivor 103 of sju16_top)
test-refill-queue:
	$(call kill_check,test-refill-queue,sju16_refill_queue_tb,echo --timescale 1ns/1ps; \
	  printf '%s\n' rtl/common/sju_clock_gate.sv rtl/top/sju_gated_reset_bank.sv rtl/top/sju_refill_queue.sv $(SURVIVOR_CASES)/sju16_refill_queue_tb.sv,\
	  rtl/top/sju_refill_queue.sv,$(SURVIVOR_CASES)/sju16_mutant103_refill_queue.sv,)
