DESIGN ?= catmint_l2
BUILD_DIR ?= build
NUM_THREADS ?= 4
LB_ENTRIES ?= 11
CLOCK_PERIOD := 12.0
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OUT_DIR := $(abspath $(BUILD_DIR))/$(DESIGN)
VIEW_DIR := $(OUT_DIR)/views
FLOW_SDC := $(abspath constraints/func.sdc)

SRAM_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The kit's probe cells carry metal on every layer, and the lpflow cells are
# for power domains that this block doesn't have.
DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

export DESIGN NUM_THREADS LB_ENTRIES CLOCK_PERIOD OUT_DIR VIEW_DIR FLOW_SDC SRAM_NAMES SLOW_LIB DONT_USE
export FLOW_DIR := $(abspath flow)
export SRAM_LIBS := $(foreach macro,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(macro)_TT_1p8V_25C.lib)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
KIT_TCL := flow/kit.tcl

.PHONY: all views synth floorplan scan_swap scan_stitch pdn global_place place cts global_route detail_route route_eco finish gds handoff check-clocks check-clocks-bad signoff image ci-flow check-floorplan check-floorplan-bad scan-sim scan-sim-bad check-copies check-copies-bad xcheck xcheck-bad ci model clean
.DELETE_ON_ERROR:

all: place image

# A stage runs again when the hash of its inputs changes, not their dates. Each
# stamp holds the hash of the files and settings that the stage reads, and is
# rewritten only when that hash differs. A stage's database depends on its
# stamp alone, because a rerun that wrote an identical database upstream
# would otherwise redo every later stage by date (run 56 rebuilt its tree so).
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# run-time macro views
$(OUT_DIR)/stamps/views: FORCE
	$(call stamp,flow/macro_views.tcl $(foreach macro,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(macro)_TT_1p8V_25C.lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef),$(SRAM_NAMES))

$(VIEW_DIR)/done: $(OUT_DIR)/stamps/views
	$(foreach macro,$(SRAM_NAMES),tclsh flow/macro_views.tcl $(macro) $(VIEW_DIR) &&) true
	touch $@

views: $(VIEW_DIR)/done

# synthesis
$(OUT_DIR)/stamps/synth: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(SLOW_LIB) $(SRAM_LIBS),$(RTL_FILES) $(LB_ENTRIES) $(CLOCK_PERIOD) $(DONT_USE))

$(OUT_DIR)/synth.v: $(OUT_DIR)/stamps/synth
	@mkdir -p $(OUT_DIR)/reports
	RTL_FILES="$(abspath $(RTL_FILES))" yosys -q -l $(OUT_DIR)/synth.log -c flow/synth.tcl
	@sed -n '/=== design hierarchy ===/,$$p' $(OUT_DIR)/reports/synth_stat.txt | grep -m1 ' cells$$'
	@grep "Chip area for top module" $(OUT_DIR)/reports/synth_stat.txt

synth: $(OUT_DIR)/synth.v

# floorplan
$(OUT_DIR)/stamps/floorplan: $(OUT_DIR)/synth.v $(VIEW_DIR)/done FORCE
	$(call stamp,flow/floorplan.tcl $(KIT_TCL) constraints/func.sdc $(OUT_DIR)/synth.v $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.lef,$(DONT_USE))

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/stamps/floorplan
	$(OPENROAD) -log $(OUT_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(OUT_DIR)/2_floorplan.odb

# scan flops
# Every flop is swapped for its scan twin on the floorplan, and the chains are
# stitched by location after global placement, ahead of repair and
# legalisation.
$(OUT_DIR)/stamps/scan_swap: $(OUT_DIR)/2_floorplan.odb FORCE
	$(call stamp,flow/scan_swap.tcl flow/scan_enable_tree.tcl $(KIT_TCL) $(OUT_DIR)/2_floorplan.odb,)

$(OUT_DIR)/2_1_scan_swap.odb: $(OUT_DIR)/stamps/scan_swap
	$(OPENROAD) -log $(OUT_DIR)/scan_swap.log flow/scan_swap.tcl > /dev/null
	@grep "^scan_swap:\\|^scan_enable_tree:" $(OUT_DIR)/scan_swap.log

scan_swap: $(OUT_DIR)/2_1_scan_swap.odb

$(OUT_DIR)/stamps/scan_stitch: $(OUT_DIR)/4_1_global_place.odb FORCE
	$(call stamp,flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(KIT_TCL) $(OUT_DIR)/4_1_global_place.odb,)

$(OUT_DIR)/4_2_scan_stitch.odb: $(OUT_DIR)/stamps/scan_stitch
	$(OPENROAD) -log $(OUT_DIR)/scan_stitch.log flow/scan_stitch.tcl > /dev/null
	@grep "^scan_stitch:\\|^scan_enable_tree:" $(OUT_DIR)/scan_stitch.log

scan_stitch: $(OUT_DIR)/4_2_scan_stitch.odb

# power grid
$(OUT_DIR)/stamps/pdn: $(OUT_DIR)/2_1_scan_swap.odb FORCE
	$(call stamp,flow/pdn.tcl $(KIT_TCL) $(OUT_DIR)/2_1_scan_swap.odb,)

$(OUT_DIR)/3_pdn.odb: $(OUT_DIR)/stamps/pdn
	$(OPENROAD) -log $(OUT_DIR)/pdn.log flow/pdn.tcl > /dev/null

pdn: $(OUT_DIR)/3_pdn.odb

# placement
$(OUT_DIR)/stamps/global_place: $(OUT_DIR)/3_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl $(KIT_TCL) constraints/func.sdc $(OUT_DIR)/3_pdn.odb,)

$(OUT_DIR)/4_1_global_place.odb: $(OUT_DIR)/stamps/global_place
	$(OPENROAD) -log $(OUT_DIR)/global_place.log flow/global_place.tcl > /dev/null

global_place: $(OUT_DIR)/4_1_global_place.odb

$(OUT_DIR)/stamps/place: $(OUT_DIR)/4_2_scan_stitch.odb FORCE
	$(call stamp,flow/place.tcl flow/grt_settings.tcl $(KIT_TCL) constraints/func.sdc $(OUT_DIR)/4_2_scan_stitch.odb,)

$(OUT_DIR)/4_place.odb: $(OUT_DIR)/stamps/place
	$(OPENROAD) -log $(OUT_DIR)/place.log flow/place.tcl > /dev/null
	@grep -A12 "^tns\|^worst slack\|Design area" $(OUT_DIR)/place.log | grep -v "^--" || true

place: $(OUT_DIR)/4_place.odb

# Stages after placement
# Their stamps also hold the thread count, because the tree builder, the
# repair and the routers give the same result only at the same count.

# clock tree
$(OUT_DIR)/stamps/cts: $(OUT_DIR)/4_place.odb FORCE
	$(call stamp,flow/cts.tcl $(KIT_TCL) constraints/func.sdc $(OUT_DIR)/4_place.odb,$(NUM_THREADS))

$(OUT_DIR)/5_1_cts.odb: $(OUT_DIR)/stamps/cts
	@mkdir -p $(OUT_DIR)/reports
	$(OPENROAD) -log $(OUT_DIR)/cts.log flow/cts.tcl > /dev/null
	@grep "^cts:" $(OUT_DIR)/cts.log
	@cat $(OUT_DIR)/reports/cts_summary.rpt

cts: $(OUT_DIR)/5_1_cts.odb

# global routing
# One session routes, repairs antennas, and then repairs slew, capacitance,
# setup and hold with the routes' parasitics, rerouting only the nets that
# each repair touches. Its log holds the overflow figures. Detailed routing
# routes the repaired netlist afresh in its own session and follows that
# route.
$(OUT_DIR)/stamps/global_route: $(OUT_DIR)/5_1_cts.odb FORCE
	$(call stamp,flow/global_route.tcl flow/grt_settings.tcl $(KIT_TCL) constraints/func.sdc $(OUT_DIR)/5_1_cts.odb,$(NUM_THREADS))

$(OUT_DIR)/5_2_grt.odb: $(OUT_DIR)/stamps/global_route
	@mkdir -p $(OUT_DIR)/reports
	$(OPENROAD) -log $(OUT_DIR)/global_route.log flow/global_route.tcl > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(OUT_DIR)/global_route.log | tail -9
	@grep "Inserted .* diodes" $(OUT_DIR)/global_route.log || true
	@cat $(OUT_DIR)/reports/grt_summary.rpt

global_route: $(OUT_DIR)/5_2_grt.odb

# detailed routing
# DRT_END_ITERATION and DRT_ANTENNA_ROUNDS cap the router for a trial run;
# empty, they leave the script's 64 passes and 3 rounds of diodes.
DRT_END_ITERATION ?=
DRT_ANTENNA_ROUNDS ?=
export DRT_END_ITERATION DRT_ANTENNA_ROUNDS

# It starts only from a global route without overflow. The figure is the
# last total of the global routing log, and a log without one, or with an
# incremental route that kept overflow (GRT-0115), stops the stage.
$(OUT_DIR)/stamps/detail_route: $(OUT_DIR)/5_2_grt.odb FORCE
	$(call stamp,flow/drt_antennas.tcl flow/detail_route.tcl flow/grt_settings.tcl $(KIT_TCL) constraints/func.sdc $(OUT_DIR)/5_2_grt.odb,$(NUM_THREADS) $(DRT_END_ITERATION) $(DRT_ANTENNA_ROUNDS))

$(OUT_DIR)/5_3_drt.odb: $(OUT_DIR)/stamps/detail_route
	@overflow=$$(sed -n '/Final congestion report/,/^Total/p' $(OUT_DIR)/global_route.log | awk '/^Total/ {value = $$NF} END {print value}'); \
	  if [ -z "$$overflow" ]; then echo "no overflow figure in global_route.log"; exit 1; fi; \
	  if [ "$$overflow" != 0 ]; then echo "global routing overflows by $$overflow; detailed routing not started"; exit 1; fi; \
	  if awk '/Final congestion report/ {last = NR} /GRT-0115/ {warned = NR} END {exit !(warned > last)}' $(OUT_DIR)/global_route.log; then \
	    echo "the last route in global_route.log kept overflow; detailed routing not started"; exit 1; fi
	$(OPENROAD) -log $(OUT_DIR)/drt_antennas.log flow/drt_antennas.tcl > /dev/null
	@grep "^drt_antennas:\|Inserted .* diodes" $(OUT_DIR)/drt_antennas.log
	$(OPENROAD) -log $(OUT_DIR)/detail_route.log flow/detail_route.tcl > /dev/null
	@grep "^detail_route:\|Total number of violations" $(OUT_DIR)/detail_route.log | tail -3

detail_route: $(OUT_DIR)/5_3_drt.odb

# closing ECO, a trial stage outside the flow
# Up to ECO_ROUNDS rounds of repair on the routed layout with its own
# extracted parasitics. Each round reroutes globally only the nets that it
# changes, and then routes every net in detail along the guides. The same
# DRT_END_ITERATION and DRT_ANTENNA_ROUNDS cap its router. finish reads
# 5_3_drt.odb, because on run 57's layout the stage's incremental global
# route sent a changed net round the column (1.34 pF) and setup went from
# -3.98 to -10.29 ns (run 58).
ECO_ROUNDS ?= 1
export ECO_ROUNDS
$(OUT_DIR)/stamps/route_eco: $(OUT_DIR)/5_3_drt.odb FORCE
	$(call stamp,flow/route_eco.tcl flow/eco_antennas.tcl eco/extract.tcl eco/clock_pins.tcl flow/grt_settings.tcl $(KIT_TCL) constraints/func.sdc $(RCX_RULES) $(OUT_DIR)/5_3_drt.odb,$(NUM_THREADS) $(DRT_END_ITERATION) $(DRT_ANTENNA_ROUNDS) $(ECO_ROUNDS))

$(OUT_DIR)/5_4_eco.odb: $(OUT_DIR)/stamps/route_eco
	@mkdir -p $(OUT_DIR)/reports
	ECO_SCRIPT_DIR=$(abspath eco) $(OPENROAD) -log $(OUT_DIR)/route_eco.log flow/route_eco.tcl > /dev/null
	@grep "^route_eco:" $(OUT_DIR)/route_eco.log
	$(OPENROAD) -log $(OUT_DIR)/eco_antennas.log flow/eco_antennas.tcl > /dev/null
	@grep "^eco_antennas:" $(OUT_DIR)/eco_antennas.log

route_eco: $(OUT_DIR)/5_4_eco.odb

# fill, final database, netlist and parasitics at each corner
HANDOFF_DIR := $(OUT_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
RCX_RULES := $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)

$(OUT_DIR)/stamps/finish: $(OUT_DIR)/5_3_drt.odb FORCE
	$(call stamp,flow/finish.tcl $(KIT_TCL) constraints/func.sdc $(RCX_RULES) $(OUT_DIR)/5_3_drt.odb,$(NUM_THREADS))

$(OUT_DIR)/final.odb: $(OUT_DIR)/stamps/finish
	$(OPENROAD) -log $(OUT_DIR)/finish.log flow/finish.tcl > /dev/null
	@cat $(OUT_DIR)/reports/final_summary.rpt

$(OUT_DIR)/final.def $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEFS): $(OUT_DIR)/final.odb
	@test -s $@

finish: $(OUT_DIR)/final.odb

# GDS
export PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach macro,$(SRAM_NAMES),$(VIEW_DIR)/$(macro).lef)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

$(OUT_DIR)/final.gds: $(OUT_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(DESIGN) $(PLATFORM_DIR)/sky130hd.lyt $(GDS_LEFS) -- $(GDS_CELLS) > $(OUT_DIR)/gds.log
	@tail -1 $(OUT_DIR)/gds.log

gds: $(OUT_DIR)/final.gds

# hand-off views: GDS, LEF, netlist, Liberty and SPEF for each corner, SDC for each mode
$(HANDOFF_DIR)/$(DESIGN).gds: $(OUT_DIR)/final.gds
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(OUT_DIR)/final.odb flow/abstract.tcl
	$(OPENROAD) -log $(OUT_DIR)/abstract.log flow/abstract.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(OUT_DIR)/final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef flow/timing_model.tcl
	HANDOFF_CORNER=$* $(OPENROAD) -log $(OUT_DIR)/timing_model_$*.log flow/timing_model.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(OUT_DIR)/final.odb constraints/%.sdc $(HANDOFF_SPEFS) flow/handoff_sdc.tcl $(KIT_TCL)
	HANDOFF_MODE=$* HANDOFF_SDC=$(abspath constraints/$*.sdc) $(OPENROAD) -log $(OUT_DIR)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null

handoff: $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# clock insertion delay and skew at every corner
# Limits in ns: insertion delay, skew, skew among the 12 used macro clock pins.
CLOCK_LIMITS := 3.5 0.7 0.15
# CORNER in CLOCK_SPEF stands for each corner's name.
CLOCK_DB ?= $(OUT_DIR)/final.odb
CLOCK_SPEF ?= $(HANDOFF_DIR)/$(DESIGN)_CORNER.spef
CLOCK_LOG ?= $(OUT_DIR)/clock_tree

check-clocks:
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(subst CORNER,$$corner,$(CLOCK_SPEF)) CLOCK_CORNER=$$corner CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	    $(OPENROAD) -log $(CLOCK_LOG)_$$corner.log scripts/clock_tree.tcl > /dev/null || failed=1; \
	  grep -E "^(corner|$$corner|FAIL|CLOCK TREE|Error)" $(CLOCK_LOG)_$$corner.log; \
	  grep -q "^CLOCK TREE PASS" $(CLOCK_LOG)_$$corner.log || failed=1; \
	done; \
	exit $$failed

# The check must fail on limits that the tree misses.
check-clocks-bad:
	if $(MAKE) --no-print-directory check-clocks CLOCK_LIMITS="1.0 0.1 0.01" CLOCK_LOG=$(OUT_DIR)/clock_tree_bad; then \
	  echo "check-clocks passed limits of 1.0, 0.1 and 0.01 ns"; exit 1; fi
	grep -h "^FAIL" $(OUT_DIR)/clock_tree_bad_*.log

# sign-off
# Every result is rebuilt first. The sign-off command and each of the
# project's own checks run even when an earlier one fails, and the target
# fails at the end if any did. The scan shift and four-state simulations run
# on the final netlist, and the floorplan check holds the database at the start
# of placement, whose utilization is the one that the specification sets.
# The flight model's ECO, its sign-off and its own checks run last.
SIGNOFF_CHECKS := check-clocks scan-sim xcheck check-floorplan signoff-flight
SIGNOFF_CHECK_VARS := SCAN_DB=$(OUT_DIR)/final.odb XCHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
  CHECK_DB=$(OUT_DIR)/4_2_scan_stitch.odb

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(OUT_DIR)/synth.v $(OUT_DIR)/final.odb $(OUT_DIR)/final.gds handoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/full $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

$(OUT_DIR)/reports/place.png: $(OUT_DIR)/4_place.odb flow/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl > $(OUT_DIR)/image.log 2>&1
	@test -s $@
	convert $@ -resize 640x -colors 32 -strip $(OUT_DIR)/reports/place_small.png

image: $(OUT_DIR)/reports/place.png

# CI: the flow through global placement and scan stitching, held to its
# constraints, macros, supplies, floorplan and scan targets
ci-flow: $(OUT_DIR)/4_2_scan_stitch.odb
	CHECK_DB=$< $(OPENROAD) -log $(OUT_DIR)/ci_checks.log flow/ci_checks.tcl > /dev/null || \
	  { grep "CI FAIL" $(OUT_DIR)/ci_checks.log; exit 1; }
	@grep "CI PASS" $(OUT_DIR)/ci_checks.log
	$(MAKE) check-floorplan CHECK_DB=$<

CHECK_DB ?= $(OUT_DIR)/4_place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a floorplan with a turned tag macro and a moved pin,
# and on chains that are cut, cross a clock, are out of balance or end on a
# synchroniser. Each chain fault must show under its own item.
check-floorplan-bad: $(OUT_DIR)/4_2_scan_stitch.odb
	CHECK_DB=$< BAD_DB=$(OUT_DIR)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > $(OUT_DIR)/floorplan_bad.log
	if CHECK_DB=$(OUT_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT_DIR)/check_floorplan_bad.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "^FAIL" $(OUT_DIR)/check_floorplan_bad.log
	CHECK_DB=$< SCAN_CHAINS=$(OUT_DIR)/scan_chains.txt BAD_DB=$(OUT_DIR)/chains_bad.odb \
	  $(OPENROAD) tests/cases/chains_bad.tcl > $(OUT_DIR)/chains_bad.log
	if CHECK_DB=$(OUT_DIR)/chains_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT_DIR)/check_chains_bad.log; then \
	  echo "check_floorplan passed bad scan chains"; exit 1; fi
	grep "^FAIL" $(OUT_DIR)/check_chains_bad.log
	@for item in scan_chain/2 scan_clock/0 scan_clock/8 scan_balance scan_synchronisers scan_coverage; do \
	  grep -q "^FAIL $$item:" $(OUT_DIR)/check_chains_bad.log || { echo "check_floorplan missed $$item"; exit 1; }; done

# The three copies of every redundant register and line buffer entry must
# survive synthesis as separate instances with their flops.
check-copies: $(OUT_DIR)/synth.v
	python3 scripts/count_copies.py $< $(LB_ENTRIES)

check-copies-bad: $(OUT_DIR)/synth.v
	sed -f tests/cases/merged_copies.sed $< > $(OUT_DIR)/synth_merged.v
	if python3 scripts/count_copies.py $(OUT_DIR)/synth_merged.v $(LB_ENTRIES); then \
	  echo "count_copies passed a netlist with a merged copy"; exit 1; fi

# scan shift simulation
# Every chain shifts a pattern through every flop of the netlist, and a netlist
# with a cut chain and two flops out of order must fail on those chains alone.
SCAN_DB ?= $(OUT_DIR)/4_place.odb
SCAN_DIR := $(OUT_DIR)/scan_shift

scan-sim: $(SCAN_DB) $(OUT_DIR)/4_2_scan_stitch.odb
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/netlist.v $(OPENROAD) -log $(SCAN_DIR)/netlist.log flow/scan_netlist.tcl > /dev/null
	tclsh scripts/scan_shift.tcl $(SCAN_DIR)/netlist.v $(OUT_DIR)/scan_chains.txt $(SCAN_DIR)/good

scan-sim-bad: $(SCAN_DB) $(OUT_DIR)/4_2_scan_stitch.odb
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(OUT_DIR)/scan_chains.txt SCAN_NETLIST=$(SCAN_DIR)/bad.v \
	  $(OPENROAD) -log $(SCAN_DIR)/bad_netlist.log tests/cases/scan_shift_bad.tcl > /dev/null
	if tclsh scripts/scan_shift.tcl $(SCAN_DIR)/bad.v $(OUT_DIR)/scan_chains.txt $(SCAN_DIR)/bad > $(SCAN_DIR)/bad.log; then \
	  echo "scan_shift passed a netlist with a cut chain and two flops out of order"; exit 1; fi
	grep "^FAIL\|^SCAN" $(SCAN_DIR)/bad.log
	grep -q "^FAIL chain 4 " $(SCAN_DIR)/bad.log && grep -q "^FAIL chain 6 " $(SCAN_DIR)/bad.log
	test "$$(grep -c '^FAIL chain' $(SCAN_DIR)/bad.log)" -eq 2

# The landing checks, as CI runs them
ci:
	NUM_THREADS=$(NUM_THREADS) scripts/ci.sh

# Four-state reset check under Icarus, on the synthesized netlist until the
# final one exists
XCHECK_NETLIST ?= $(OUT_DIR)/synth.v
.PHONY: xcheck xcheck-bad

xcheck: $(XCHECK_NETLIST)
	scripts/xcheck.sh $< $(OUT_DIR)/xcheck

# The check must fail on a netlist whose port 2 hresp flop has lost its reset.
xcheck-bad: $(XCHECK_NETLIST)
	sed -f tests/cases/xcheck_no_reset.sed $< > $(OUT_DIR)/xcheck_no_reset.v
	if cmp -s $< $(OUT_DIR)/xcheck_no_reset.v; then \
	  echo "xcheck_no_reset.sed changed nothing in $<"; exit 1; fi
	if scripts/xcheck.sh $(OUT_DIR)/xcheck_no_reset.v $(OUT_DIR)/xcheck_bad; then \
	  echo "xcheck passed a netlist with an output flop out of reset"; exit 1; fi
	grep -q "^XCHECK UNKNOWN ahb2_hresp" $(OUT_DIR)/xcheck_bad/xcheck.log

# Register upsets in one copy under the testbench's traffic, on the RTL. The
# same runs with every upset in two copies must fail on read or writeback
# data.
.PHONY: upset-sim upset-sim-bad

upset-sim:
	scripts/upset_sim.sh $(OUT_DIR)/upset_sim

upset-sim-bad:
	if scripts/upset_sim.sh $(OUT_DIR)/upset_sim_bad +upset_copies=2 > $(OUT_DIR)/upset_sim_bad.log; then \
	  echo "the upset runs passed with every upset in two copies"; exit 1; fi
	grep "^UPSET" $(OUT_DIR)/upset_sim_bad.log
	@for test in upset_entries upset_registers; do \
	  grep -q "BENCH FAIL.* read 0x\|BENCH FAIL.*writeback" $(OUT_DIR)/upset_sim_bad/$$test.log || \
	    { echo "$$test did not fail on read or writeback data"; exit 1; }; done

clean:
	rm -rf $(OUT_DIR)

FORCE:

# Murphi models, run outside CI
include model/model.mk

# flight model
# The flight-model ECO starts from a copy of the engineering model's final
# database and its extracted parasitics, and writes its own database, GDS and
# hand-off views under $(FLIGHT_DIR). The base flow is left as it is, so make
# still rebuilds the engineering model.
FLIGHT_DIR := $(abspath $(BUILD_DIR))/$(DESIGN)_flight
FLIGHT_HANDOFF_DIR := $(FLIGHT_DIR)/handoff
FLIGHT_SPEF_DIR := $(FLIGHT_DIR)/base_parasitics
FLIGHT_FUNC_SDC := $(abspath constraints/flight_func.sdc)

# ECO_END_ITERATION and ECO_ANTENNA_ROUNDS cap the ECO's router for a trial.
ECO_END_ITERATION ?=
ECO_ANTENNA_ROUNDS ?=
export ECO_END_ITERATION ECO_ANTENNA_ROUNDS

.PHONY: flight flight-gds flight-handoff flight-report check-flight check-flight-bad check-flight-limits check-flight-limits-bad signoff-flight

$(FLIGHT_SPEF_DIR)/%.spef: $(OUT_DIR)/final.odb eco/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_CORNER=$* EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(@D)/$*.log eco/extract.tcl > /dev/null

FLIGHT_BASE_SPEFS := $(FLIGHT_SPEF_DIR)/ss_100C_1v60.spef $(FLIGHT_SPEF_DIR)/ff_n40C_1v95.spef

$(FLIGHT_DIR)/stamps/flight: $(OUT_DIR)/final.odb FORCE
	$(call stamp,eco/flight.tcl eco/flight_finish.tcl eco/measure.tcl eco/extract.tcl $(KIT_TCL) flow/grt_settings.tcl constraints/flight_func.sdc constraints/func.sdc $(OUT_DIR)/final.odb,$(NUM_THREADS) $(ECO_END_ITERATION) $(ECO_ANTENNA_ROUNDS))

$(FLIGHT_DIR)/final.odb: $(FLIGHT_DIR)/stamps/flight $(OUT_DIR)/final.odb $(FLIGHT_BASE_SPEFS)
	FLOW_SDC=$(FLIGHT_FUNC_SDC) ECO_BASE_DB=$(OUT_DIR)/final.odb ECO_SPEF_DIR=$(FLIGHT_SPEF_DIR) ECO_DIR=$(FLIGHT_DIR) \
	  ECO_SCRIPT_DIR=$(abspath eco) $(OPENROAD) -log $(FLIGHT_DIR)/flight.log eco/flight.tcl > /dev/null
	ECO_DIR=$(FLIGHT_DIR) $(OPENROAD) -log $(FLIGHT_DIR)/flight_finish.log eco/flight_finish.tcl > /dev/null
	@grep -h "^flight:" $(FLIGHT_DIR)/flight.log $(FLIGHT_DIR)/flight_finish.log
	@cat $(FLIGHT_DIR)/reports/eco_base.rpt $(FLIGHT_DIR)/reports/eco_repair.rpt

$(FLIGHT_DIR)/final.def $(FLIGHT_HANDOFF_DIR)/$(DESIGN).v: $(FLIGHT_DIR)/final.odb
	@test -s $@

flight: $(FLIGHT_DIR)/final.odb

$(FLIGHT_DIR)/final.gds: $(FLIGHT_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(DESIGN) $(PLATFORM_DIR)/sky130hd.lyt $(GDS_LEFS) -- $(GDS_CELLS) > $(FLIGHT_DIR)/gds.log
	@tail -1 $(FLIGHT_DIR)/gds.log

flight-gds: $(FLIGHT_DIR)/final.gds

# flight hand-off views: GDS, LEF, Liberty, SPEF for each corner, netlist and
# SDC for each mode
$(FLIGHT_HANDOFF_DIR)/$(DESIGN).gds: $(FLIGHT_DIR)/final.gds
	cp $< $@

$(FLIGHT_HANDOFF_DIR)/$(DESIGN).lef: $(FLIGHT_DIR)/final.odb flow/abstract.tcl
	OUT_DIR=$(FLIGHT_DIR) $(OPENROAD) -log $(FLIGHT_DIR)/abstract.log flow/abstract.tcl > /dev/null

$(FLIGHT_HANDOFF_DIR)/$(DESIGN)_%.spef: $(FLIGHT_DIR)/final.odb eco/extract.tcl
	EXTRACT_CORNER=$* EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(FLIGHT_DIR)/extract_$*.log eco/extract.tcl > /dev/null

# flow/timing_model.tcl reads OUT_DIR/final.odb and OUT_DIR/handoff/DESIGN_CORNER.spef,
# so each corner runs in a folder of links to the flight database and to that
# corner's SPEF.
$(FLIGHT_HANDOFF_DIR)/$(DESIGN)_%.lib: $(FLIGHT_DIR)/final.odb $(FLIGHT_HANDOFF_DIR)/$(DESIGN)_%.spef flow/timing_model.tcl
	@mkdir -p $(FLIGHT_DIR)/corners/$*/handoff
	ln -sf $(FLIGHT_DIR)/final.odb $(FLIGHT_DIR)/corners/$*/final.odb
	ln -sf $(FLIGHT_HANDOFF_DIR)/$(DESIGN)_$*.spef $(FLIGHT_DIR)/corners/$*/handoff/$(DESIGN)_$*.spef
	OUT_DIR=$(FLIGHT_DIR)/corners/$* FLOW_SDC=$(FLIGHT_FUNC_SDC) HANDOFF_CORNER=$* \
	  $(OPENROAD) -log $(FLIGHT_DIR)/timing_model_$*.log flow/timing_model.tcl > /dev/null
	mv $(FLIGHT_DIR)/corners/$*/handoff/$(DESIGN)_$*.lib $@

$(FLIGHT_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(FLIGHT_DIR)/final.odb constraints/flight_%.sdc eco/mode_sdc.tcl \
  $(FLIGHT_HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef $(FLIGHT_HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.spef
	MODE_DB=$(FLIGHT_DIR)/final.odb MODE_SDC=$(abspath constraints/flight_$*.sdc) MODE_OUT=$@ MODE_SPEF_DIR=$(FLIGHT_HANDOFF_DIR) \
	  $(OPENROAD) -log $(FLIGHT_DIR)/mode_sdc_$*.log eco/mode_sdc.tcl > /dev/null

# The ECO's own figures on the extracted flight layout, beside its base and
# repair figures, for comparison with sign-off's.
$(FLIGHT_DIR)/reports/eco_final.rpt: $(FLIGHT_DIR)/final.odb eco/report.tcl eco/measure.tcl \
  $(FLIGHT_HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef $(FLIGHT_HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.spef
	FLOW_SDC=$(FLIGHT_FUNC_SDC) ECO_DIR=$(FLIGHT_DIR) ECO_SCRIPT_DIR=$(abspath eco) \
	  $(OPENROAD) -log $(FLIGHT_DIR)/report.log eco/report.tcl > /dev/null
	@cat $@

flight-report: $(FLIGHT_DIR)/reports/eco_final.rpt

FLIGHT_HANDOFF := $(addprefix $(FLIGHT_HANDOFF_DIR)/$(DESIGN),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

flight-handoff: $(FLIGHT_HANDOFF)

# flight ECO limits against the base: changed cells, displacement, hold
# buffer area and the clock tree's nets and sinks
FLIGHT_CHECK_DB ?= $(FLIGHT_DIR)/final.odb
FLIGHT_CHECK_LOG ?= $(FLIGHT_DIR)/check_flight.log

check-flight:
	@mkdir -p $(dir $(FLIGHT_CHECK_LOG))
	@status=0; \
	CHECK_BASE_DB=$(OUT_DIR)/final.odb CHECK_FLIGHT_DB=$(FLIGHT_CHECK_DB) \
	  $(OPENROAD) -log $(FLIGHT_CHECK_LOG) scripts/check_flight.tcl > /dev/null || status=1; \
	grep -E "^(PASS|FAIL|FLIGHT|Error)" $(FLIGHT_CHECK_LOG); \
	grep -q "^FLIGHT PASS" $(FLIGHT_CHECK_LOG) || status=1; \
	exit $$status

# The check must fail on resized, moved and reclocked cells, and on too much
# hold buffer area, each under its own item and only there.
check-flight-bad:
	@mkdir -p $(FLIGHT_DIR)
	CHECK_BASE_DB=$(OUT_DIR)/final.odb BAD_KIND=cells BAD_DB=$(FLIGHT_DIR)/flight_bad_cells.odb \
	  $(OPENROAD) -log $(FLIGHT_DIR)/flight_bad_cells.log tests/cases/flight_bad.tcl > /dev/null
	CHECK_BASE_DB=$(OUT_DIR)/final.odb BAD_KIND=hold BAD_DB=$(FLIGHT_DIR)/flight_bad_hold.odb \
	  $(OPENROAD) -log $(FLIGHT_DIR)/flight_bad_hold.log tests/cases/flight_bad.tcl > /dev/null
	@for kind in cells hold; do \
	  if $(MAKE) --no-print-directory check-flight FLIGHT_CHECK_DB=$(FLIGHT_DIR)/flight_bad_$$kind.odb \
	      FLIGHT_CHECK_LOG=$(FLIGHT_DIR)/check_flight_bad_$$kind.log > /dev/null 2>&1; then \
	    echo "check_flight passed the bad $$kind database"; exit 1; fi; \
	  grep "^FAIL" $(FLIGHT_DIR)/check_flight_bad_$$kind.log; \
	done
	@for item in changed_cells displacement clock_tree; do \
	  grep -q "^FAIL $$item:" $(FLIGHT_DIR)/check_flight_bad_cells.log || { echo "check_flight missed $$item"; exit 1; }; done
	@grep -q "^PASS hold_buffers:" $(FLIGHT_DIR)/check_flight_bad_cells.log || { echo "check_flight failed hold_buffers without hold buffers"; exit 1; }
	@grep -q "^FAIL hold_buffers:" $(FLIGHT_DIR)/check_flight_bad_hold.log || { echo "check_flight missed hold_buffers"; exit 1; }
	@test "$$(grep -c '^FAIL' $(FLIGHT_DIR)/check_flight_bad_hold.log)" -eq 1 || { echo "check_flight failed more than hold_buffers on the hold database"; exit 1; }

# The flight limits must equal the locked base limits but for the two
# tightened figures, and an eased copy must fail on each eased figure.
check-flight-limits:
	python3 scripts/check_flight_limits.py signoff/$(DESIGN).limits.toml signoff/$(DESIGN)_flight.limits.toml

check-flight-limits-bad:
	@mkdir -p $(FLIGHT_DIR)
	sed -f tests/cases/flight_limits_eased.sed signoff/$(DESIGN)_flight.limits.toml > $(FLIGHT_DIR)/limits_eased.toml
	if python3 scripts/check_flight_limits.py signoff/$(DESIGN).limits.toml $(FLIGHT_DIR)/limits_eased.toml > $(FLIGHT_DIR)/limits_eased.log; then \
	  echo "check_flight_limits passed eased limits"; exit 1; fi
	grep "^FAIL" $(FLIGHT_DIR)/limits_eased.log
	@for item in limits.ir_drop_pct timing.max_slew_ns timing.clock.0.uncertainty_ns; do \
	  grep -q "^FAIL $$item " $(FLIGHT_DIR)/limits_eased.log || { echo "check_flight_limits missed $$item"; exit 1; }; done

# flight sign-off
# The sign-off command and the project's flight checks all run, and the
# target fails at the end if any did.
FLIGHT_SIGNOFF_CHECKS := check-flight check-flight-limits

signoff-flight: $(FLIGHT_DIR)/final.odb $(FLIGHT_DIR)/final.gds flight-handoff flight-report
	@status=0; \
	signoff run signoff/$(DESIGN)_flight.toml -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/flight $(SIGNOFF_ARGS) || status=1; \
	for check in $(FLIGHT_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
