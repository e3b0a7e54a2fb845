# NQE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include model/model.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_DIR := build/synth
LAYOUT_DIR := build/nqe
RTL_LIST := rtl/files.f
BENCH_FILES = $(shell grep -v -e '^\s*\#' -e '^\s*$$' tb/files.f)
ACTIVITY_WINDOW := 6000 8222

.PHONY: all synth place cts global-route route gds handoff check-handoff test-check-handoff ir early eqcheck \
  check-floorplan test-check-floorplan check-routed check-clock test-check-clock scan-flush test-scan-flush \
  reset-sim test-reset-sim reset-phase test-reset-phase picture signoff release frozen-start FORCE
all: route

# Content stamps
# A stamp holds the sha256 of a step's inputs. Its recipe always runs but
# rewrites the file only when a hash differs, so a step runs again only when
# the content of an input changes, whatever the file dates say.
stamp = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
        { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

# Synthesis
RTL_LINES = $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(RTL_LIST))
RTL_FILES = $(foreach file,$(RTL_LINES),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
SDC_FILES := $(wildcard constraints/*.sdc)

$(SYNTH_DIR)/inputs.sha256: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	@$(stamp)

$(SYNTH_DIR)/nqe_top.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(RTL_LIST) SYNTH_SDC=constraints/nqe_flow.sdc \
	  $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

synth: $(SYNTH_DIR)/nqe_top.v

# Layout stages
# Each stage reads the database of the one before and writes its own
# database, DEF and log in build/nqe.
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/supply_check.tcl $(SDC_FILES)

define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(2) flow/$(3).tcl $(FLOW_COMMON) FORCE
	@$$(stamp)

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	@echo "layout: $(3), log in $(LAYOUT_DIR)/$(1).log"
	$$(PNR_RUN) flow/$(3).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_DIR)/nqe_top.v signoff/nqe_release_1_0.def,floorplan))
$(eval $(call layout_stage,2_taps,$(LAYOUT_DIR)/1_floorplan.odb,taps))
$(eval $(call layout_stage,3_pdn,$(LAYOUT_DIR)/2_taps.odb,pdn))
$(eval $(call layout_stage,4_scan_swap,$(LAYOUT_DIR)/3_pdn.odb,scan_swap))
$(eval $(call layout_stage,5_global_place,$(LAYOUT_DIR)/4_scan_swap.odb,global_place))
$(eval $(call layout_stage,6_scan_stitch,$(LAYOUT_DIR)/5_global_place.odb,scan_stitch))
$(eval $(call layout_stage,7_repair,$(LAYOUT_DIR)/6_scan_stitch.odb,repair))

$(eval $(call layout_stage,8_cts,$(LAYOUT_DIR)/7_repair.odb,cts))
$(eval $(call layout_stage,9_global_route,$(LAYOUT_DIR)/8_cts.odb,global_route))
$(eval $(call layout_stage,10_route,$(LAYOUT_DIR)/9_global_route.odb,route))
$(eval $(call layout_stage,11_final,$(LAYOUT_DIR)/10_route.odb,final))

place: $(LAYOUT_DIR)/7_repair.odb signoff/nqe.bumps.toml
cts: $(LAYOUT_DIR)/8_cts.odb
global-route: $(LAYOUT_DIR)/9_global_route.odb $(LAYOUT_DIR)/congestion.png
route: $(LAYOUT_DIR)/11_final.odb

# Bump feed points for sign-off, on the M9 straps of the power grid
signoff/nqe.bumps.toml: $(LAYOUT_DIR)/3_pdn.odb flow/bump_sources.tcl flow/settings.tcl
	tclsh flow/bump_sources.tcl $(LAYOUT_DIR)/3_pdn.def $@

# Start of the frozen interface check
# The start holds the die, rows, SRAMs, pins and the M8 and M9 supply wiring
# of release 1.0. Remake it only from a build of that release's commit,
# giving its final DEF as FROZEN_FROM.
FROZEN_SOURCE := the final DEF of layout run 19 (release 1.0 at commit dfe70e1; RTL a90c6b7, flow 45547e9)

frozen-start:
	@test -n "$(FROZEN_FROM)" || { echo "frozen-start: set FROZEN_FROM to the final DEF of release 1.0"; exit 1; }
	python3 scripts/frozen_start.py $(FROZEN_FROM) signoff/nqe_release_1_0.def --macros $(MACRO_NAMES) \
	  --source "$(FROZEN_SOURCE)"

# Checks on the placed design
early: $(LAYOUT_DIR)/7_repair.odb
	signoff run signoff/nqe.toml --early $(LAYOUT_DIR)/placed.def

eqcheck: $(LAYOUT_DIR)/7_repair.odb
	$(EQUIV_RUN) $(SYNTH_DIR)/rtl/files.f $(LAYOUT_DIR)/placed.v $(SYNTH_DIR)/stages $(LAYOUT_DIR)/eqcheck

check-floorplan: $(LAYOUT_DIR)/7_repair.odb
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log

# The check must fail on a layout with a third of its RVT cells in SLVT, a
# turned macro, a narrow channel, a cell east of the staging column, a pin on
# the wrong edge, the clock pin out of its corner and a flop left out of its
# chain.
test-check-floorplan: $(LAYOUT_DIR)/7_repair.odb
	openroad -no_init -exit tests/cases/check_floorplan_bad.tcl > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1
	! CHECK_PENDING=/dev/null CHECK_DEF=$(LAYOUT_DIR)/check_floorplan_bad/bad.def openroad -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(LAYOUT_DIR)/check_floorplan_bad/check.log
	@for item in slvt_share macro_orientation macro_channels east_strip pin_sides scan_chains; do \
	  grep -q "^FAIL $$item " $(LAYOUT_DIR)/check_floorplan_bad/check.log || { echo "check-floorplan missed $$item"; exit 1; }; \
	done
	@grep -q "^FAIL pin_sides .*clk at .*not within" $(LAYOUT_DIR)/check_floorplan_bad/check.log || \
	  { echo "check-floorplan missed the clock pin out of its corner"; exit 1; }
	@echo "check-floorplan: fails on the faulty layout, as it must"

# Checks on the routed design
check-routed: $(LAYOUT_DIR)/11_final.odb
	CHECK_DEF=$(LAYOUT_DIR)/final.def openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_routed.log

check-clock: $(LAYOUT_DIR)/11_final.odb
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SPEF=$(LAYOUT_DIR)/final.spef openroad -no_init -exit scripts/check_clock.tcl \
	  2>&1 | tee $(LAYOUT_DIR)/check_clock.log

# The check must fail on a tree with a register clocked from the pin and an
# SRAM left without clock.
test-check-clock: $(LAYOUT_DIR)/11_final.odb
	openroad -no_init -exit tests/cases/check_clock_bad.tcl > $(LAYOUT_DIR)/check_clock_bad.log 2>&1
	! CHECK_PENDING=/dev/null CHECK_DEF=$(LAYOUT_DIR)/check_clock_bad/bad.def openroad -no_init -exit scripts/check_clock.tcl \
	  2>&1 | tee $(LAYOUT_DIR)/check_clock_bad/check.log
	@for item in sinks skew; do \
	  grep -q "^FAIL $$item " $(LAYOUT_DIR)/check_clock_bad/check.log || { echo "check-clock missed $$item"; exit 1; }; \
	done
	@echo "check-clock: fails on the faulty tree, as it must"

# Scan flush and reset check on the final netlist
SCAN_DIR := $(LAYOUT_DIR)/scan
RESET_DIR := $(LAYOUT_DIR)/reset

scan-flush: $(LAYOUT_DIR)/11_final.odb
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(LAYOUT_DIR)/final.v $(SCAN_DIR)/chains.svh
	$(GATESIM) $(LAYOUT_DIR)/final.v nqe_scan_flush_tb $(SCAN_DIR) tests/bench/nqe_scan_flush_tb.sv
	@grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/sim.log

# The flush must fail on a netlist with one scan flop's enable tied low.
test-scan-flush: $(LAYOUT_DIR)/11_final.odb
	mkdir -p $(SCAN_DIR)/bad
	python3 tests/cases/scan_flush_bad.py $(LAYOUT_DIR)/final.v $(SCAN_DIR)/bad/final.v
	python3 scripts/scan_chains.py $(SCAN_DIR)/bad/final.v $(SCAN_DIR)/bad/chains.svh
	! $(GATESIM) $(SCAN_DIR)/bad/final.v nqe_scan_flush_tb $(SCAN_DIR)/bad tests/bench/nqe_scan_flush_tb.sv
	@grep -q "chains do not shift" $(SCAN_DIR)/bad/sim.log || { echo "scan-flush missed the broken chain"; exit 1; }
	@echo "scan-flush: fails on the faulty netlist, as it must"

reset-sim: $(LAYOUT_DIR)/11_final.odb
	mkdir -p $(RESET_DIR)
	$(GATESIM) $(LAYOUT_DIR)/final.v nqe_reset_tb $(RESET_DIR) tests/bench/nqe_reset_tb.sv
	@grep -q "^RESET CHECK PASS" $(RESET_DIR)/sim.log

# The reset check must fail on a netlist whose ch_valid has lost its driver.
test-reset-sim: $(LAYOUT_DIR)/11_final.odb
	mkdir -p $(RESET_DIR)/bad
	python3 tests/cases/reset_bad.py $(LAYOUT_DIR)/final.v $(RESET_DIR)/bad/final.v
	! $(GATESIM) $(RESET_DIR)/bad/final.v nqe_reset_tb $(RESET_DIR)/bad tests/bench/nqe_reset_tb.sv
	@grep -q "ch_valid is" $(RESET_DIR)/bad/sim.log || { echo "reset-sim missed ch_valid"; exit 1; }
	@echo "reset-sim: fails on the faulty netlist, as it must"

# Doorbell reset phase sweep on the RTL
# db_rst_n is asserted at 111 phases against clk, once without skew and once
# with each of two branches of the asynchronously asserted hold 40 ps late.
# Every phase must give exactly one lost-words event with the right count.
reset-phase:
	scripts/reset_phase.sh

# The sweep must fail on a copy whose lost-words logic takes the hold before
# its synchronizer, as the doorbell FIFO of release 1.1 did.
RESET_PHASE_BAD := build/reset_phase_bad

test-reset-phase:
	rm -rf $(RESET_PHASE_BAD)
	python3 tests/cases/reset_phase_bad.py rtl $(RESET_PHASE_BAD)/rtl
	! scripts/reset_phase.sh $(RESET_PHASE_BAD)/rtl $(RESET_PHASE_BAD) | tee $(RESET_PHASE_BAD)/sweep.log
	@grep -q "^reset_phase: lost_late failed" $(RESET_PHASE_BAD)/sweep.log || { echo "reset-phase missed the unsynchronized hold"; exit 1; }
	@echo "reset-phase: fails on the faulty RTL, as it must"

# GDS
GDS_FILE := $(LAYOUT_DIR)/nqe_top.gds
MACRO_NAMES := fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64

$(GDS_FILE): $(LAYOUT_DIR)/11_final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd layout_def=$(LAYOUT_DIR)/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd macros="$(MACRO_NAMES)" -rd report=$(LAYOUT_DIR)/gds.txt

gds: $(GDS_FILE)

# Hand-off views
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view gets the slow clock-to-output.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
IR_DIR := $(LAYOUT_DIR)/ir
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
IR_NETS := VDD VSS
HANDOFF_VIEWS := $(HANDOFF_DIR)/nqe_top.lef $(HANDOFF_DIR)/nqe_top.gds $(HANDOFF_DIR)/nqe_top.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/nqe_top_$(corner).lib $(HANDOFF_DIR)/nqe_top_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/nqe_top_$(mode).sdc) \
  $(foreach net,$(IR_NETS),$(HANDOFF_DIR)/nqe_top_ir_$(net).csv $(HANDOFF_DIR)/nqe_top_ir_$(net).png) \
  $(HANDOFF_DIR)/pins.csv $(HANDOFF_DIR)/port_timing.txt

$(HANDOFF_DIR)/nqe_top_%.lib $(HANDOFF_DIR)/nqe_top_%.spef: $(LAYOUT_DIR)/11_final.odb flow/handoff.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=$* VIEW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LAYOUT_DIR)/handoff_$*.log

# The slow session also writes the abstract, the netlist and the port paths.
$(LAYOUT_DIR)/nqe_top_abstract.lef $(HANDOFF_DIR)/nqe_top.v: $(HANDOFF_DIR)/nqe_top_slow.lib
	@test -s $@ || { echo "handoff: the slow session left no $@"; exit 1; }

$(HANDOFF_DIR)/nqe_top.lef $(HANDOFF_DIR)/pins.csv &: $(LAYOUT_DIR)/nqe_top_abstract.lef scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $< $(HANDOFF_DIR)/nqe_top.lef --pins $(HANDOFF_DIR)/pins.csv

$(HANDOFF_DIR)/nqe_top_%.sdc: $(LAYOUT_DIR)/11_final.odb flow/handoff_mode.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_MODE=$* VIEW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/handoff_mode.tcl 2>&1 | tee $(LAYOUT_DIR)/handoff_$*.log

$(HANDOFF_DIR)/port_timing.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/nqe_top_$(corner).lib) scripts/port_timing.py
	python3 scripts/port_timing.py $(filter %.lib,$^) --ports $(LAYOUT_DIR)/handoff_ports | tee $@

$(HANDOFF_DIR)/nqe_top.gds: $(GDS_FILE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/nqe_top_ir_%: $(IR_DIR)/summary.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $(IR_DIR)/$* $@

handoff: $(HANDOFF_VIEWS)
	$(MAKE) check-handoff

# Every view is there, the Liberty and the LEF read back, and the netlist
# links and takes both modes' constraints.
check-handoff:
	CHECK_HANDOFF=$(HANDOFF_DIR) openroad -no_init -exit scripts/check_handoff.tcl 2>&1 | tee $(LAYOUT_DIR)/check_handoff.log

# The check must fail on views with one missing, one empty, a cut Liberty,
# a LEF that does not parse and a netlist that does not link, and on views
# that read but hold the supply on the wrong layer, miss an obstruction and a
# pin, constrain a missing port, end a SPEF early or give a negative drop.
BAD_HANDOFF := $(LAYOUT_DIR)/check_handoff_bad

test-check-handoff: $(HANDOFF_VIEWS)
	rm -rf $(BAD_HANDOFF)
	python3 tests/cases/handoff_bad.py $(HANDOFF_DIR) $(BAD_HANDOFF)
	@for set in broken wrong; do \
	  ! CHECK_HANDOFF=$(BAD_HANDOFF)/$$set openroad -no_init -exit scripts/check_handoff.tcl > $(BAD_HANDOFF)/$$set.log 2>&1 \
	    || { echo "check-handoff passed the $$set views"; exit 1; }; \
	  grep -h "^FAIL" $(BAD_HANDOFF)/$$set.log; \
	done
	@for item in present liberty_slow liberty_fast spef_typical lef netlist; do \
	  grep -q "^FAIL $$item " $(BAD_HANDOFF)/broken.log || { echo "check-handoff missed $$item"; exit 1; }; \
	done
	@for item in lef_supply lef_obs lef_pins sdc_func spef_slow ir_VSS; do \
	  grep -q "^FAIL $$item " $(BAD_HANDOFF)/wrong.log || { echo "check-handoff missed $$item"; exit 1; }; \
	done
	@echo "check-handoff: fails on the faulty views, as it must"

# Static IR drop at the power-virus activity
$(IR_DIR)/virus.vcd: $(LAYOUT_DIR)/11_final.odb tests/bench/nqe_activity_dump.sv
	mkdir -p $(IR_DIR)
	$(GATESIM) $(LAYOUT_DIR)/final.v nqe_tb,nqe_activity_dump $(IR_DIR)/sim \
	  $(filter-out tb/models/%,$(BENCH_FILES)) tests/bench/nqe_activity_dump.sv \
	  +test=virus +period_ns=1.111 +dump_file=$(abspath $@) \
	  +dump_from_ns=$(word 1,$(ACTIVITY_WINDOW)) +dump_to_ns=$(word 2,$(ACTIVITY_WINDOW))
	@grep -q "^BENCH PASS" $(IR_DIR)/sim/sim.log

# The maps and the drop per tile of each rail
$(IR_DIR)/summary.txt: $(IR_DIR)/virus.vcd flow/ir.tcl scripts/ir_map.py signoff/nqe.bumps.toml
	$(PNR_RUN) flow/ir.tcl 2>&1 | tee $(IR_DIR)/ir.log
	python3 scripts/ir_map.py $(IR_DIR) | tee $@

ir: $(IR_DIR)/summary.txt

# Pictures of the placed and routed design and of the congestion
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/7_repair.odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE_FILE=$@ \
	  openroad -no_init -exit flow/picture.tcl

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/11_final.odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_FILE=$@ \
	  openroad -no_init -exit flow/picture.tcl

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/9_global_route.odb flow/congestion_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/9_global_route.def PICTURE_FILE=$@ \
	  openroad -no_init -exit flow/congestion_picture.tcl

picture: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/final.png

# Function checks for continuous integration
.PHONY: ci-function
ci-function:
	signoff run signoff/nqe.toml --only lock,design,bench,mutants,coverage --out build/signoff-function

# Whole sign-off: the command on the final layout, then the project's own checks
# The run writes its figures to runs/signoff.csv. The sign-off command takes
# --record and --release only in runs of their own, since a release compares
# its figures with the committed record. Five cores keep a run within about
# 36 GB.
SIGNOFF_FLAGS ?= --record -j 5

signoff: gds handoff
	status=0; \
	signoff run signoff/nqe.toml $(SIGNOFF_FLAGS) --out build/signoff/nqe || status=1; \
	$(MAKE) -k check-routed check-clock scan-flush reset-sim reset-phase ir || status=1; \
	exit $$status

# Release: the release bars on the same layout, against the committed record
release: gds handoff
	signoff run signoff/nqe.toml --release -j 5 --out build/signoff/nqe-release
