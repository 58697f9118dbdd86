THREADS ?= 8
BUILD ?= build
export THREADS
export TMPDIR ?= /tmp

ENGINE := $(BUILD)/intra_engine
TOP := $(BUILD)/intra_top
ENGINE_VIEWS := $(ENGINE)/intra_engine.lef $(ENGINE)/intra_engine_ss.lib $(ENGINE)/intra_engine_tt.lib $(ENGINE)/intra_engine_ff.lib
ENGINE_HANDOFF := $(ENGINE_VIEWS) $(ENGINE)/intra_engine.gds $(ENGINE)/intra_engine.v $(ENGINE)/intra_engine.spef $(ENGINE)/intra_engine_func.sdc $(ENGINE)/intra_engine_shift.sdc
RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_ENGINE := $(wildcard rtl/engine/*.sv)
RTL_TOP := $(wildcard rtl/top/*.sv)
FLOW_COMMON := flow/settings/asap7.tcl flow/scripts/load.tcl
SIGNOFF := signoff run -j $(THREADS)
PYTHON_EXE ?= python3

# CONTENT STAMPS
# Stages depend on a hash stamp of each source instead of the source, so a
# checkout that only moves dates reruns nothing. Every call of make updates
# the stamps before it reads the rules, and a stamp is rewritten only when
# its hash changed. Doing this at parse time lets make -n schedule exactly
# what a real run would.
# A setting that only a later stage reads (the settings file feeds
# synthesis) is taken into a build by 'make -t' up to the stage before the
# one it changes. 'make -o FILE' does not serve: GNU make 4.4.1 remakes
# every target that depends on FILE ('update target ... due to: unknown
# reasons' under -d), which rebuilt the engine's floorplan to placement
# twice (record of the engine built by make with the thinned grid).
STAMPS := $(BUILD)/stamps
SOURCES := $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(wildcard flow/scripts/*.tcl flow/settings/*.tcl constraints/*.sdc scripts/*.tcl scripts/*.py)
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
$(shell bash scripts/stamp_sources.sh $(STAMPS) $(SOURCES))
ifneq ($(.SHELLSTATUS),0)
$(error content stamps not written in $(STAMPS))
endif

.PHONY: engine top synth views pictures congestion feeds ci signoff clean-flow
.DELETE_ON_ERROR:
.SECONDARY:

engine: $(ENGINE)/final.gds $(ENGINE_HANDOFF)
top: $(TOP)/final.gds
synth: $(ENGINE)/synth.v $(TOP)/synth.v
views: $(ENGINE_HANDOFF)
pictures: $(ENGINE)/2_floorplan.png $(ENGINE)/7_placed.png $(TOP)/2_floorplan.png $(TOP)/7_placed.png
congestion: $(ENGINE)/7_congestion.log

# SYNTHESIS
$(ENGINE)/synth.v: $(call stamp,$(RTL_COMMON) $(RTL_ENGINE))
$(TOP)/synth.v: $(call stamp,$(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP))
$(BUILD)/%/synth.v: $(call stamp,flow/scripts/synth.tcl flow/settings/%.tcl flow/settings/asap7.tcl)
	mkdir -p $(@D)
	DESIGN=$* OUT_DIR=$(@D) yosys -c flow/scripts/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# FLOORPLAN TO PLACEMENT
run_openroad = DESIGN=$* OUT_DIR=$(@D) ENGINE_DIR=$(ENGINE) openroad -exit -no_init flow/scripts/$(1).tcl > $(@D)/$(1).log 2>&1 || (tail -20 $(@D)/$(1).log; exit 1)

$(TOP)/2_floorplan.odb: $(ENGINE_VIEWS)
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth.v $(call stamp,flow/scripts/floorplan.tcl flow/scripts/engine_macros.tcl flow/scripts/top_macros.tcl constraints/%_func.sdc $(FLOW_COMMON))
	$(call run_openroad,floorplan)
$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/2_floorplan.odb $(call stamp,flow/scripts/scan_swap.tcl)
	$(call run_openroad,scan_swap)
$(BUILD)/%/4_pdn.odb: $(BUILD)/%/3_scan_swap.odb $(call stamp,flow/scripts/pdn.tcl flow/scripts/grid.tcl)
	$(call run_openroad,pdn)
$(BUILD)/%/5_global_place.odb: $(BUILD)/%/4_pdn.odb $(call stamp,flow/scripts/global_place.tcl)
	$(call run_openroad,global_place)
$(BUILD)/%/6_scan_stitch.odb: $(BUILD)/%/5_global_place.odb $(call stamp,flow/scripts/scan_stitch.tcl)
	$(call run_openroad,scan_stitch)
$(BUILD)/%/7_placed.odb: $(BUILD)/%/6_scan_stitch.odb $(call stamp,flow/scripts/place.tcl)
	$(call run_openroad,place)

# CLOCK TREE TO GDS
# Hold is repaired at the slow and the fast corner together, after the
# tree, after global route and on the routed database (ECO). The final
# reports take all three.
$(BUILD)/%/8_cts.odb: $(BUILD)/%/7_placed.odb $(call stamp,flow/scripts/cts.tcl flow/scripts/port_arrival.tcl flow/scripts/stage_report.tcl)
	CORNERS="SS FF" VIEW_STAGE=$(VIEW_STAGE) $(call run_openroad,cts)
$(BUILD)/%/9_global_route.odb: $(BUILD)/%/8_cts.odb $(call stamp,flow/scripts/global_route.tcl)
	CORNERS="SS FF" $(call run_openroad,global_route)
# The detailed router keeps every worker of a batch until the batch ends.
# With glibc's allocator the engine's route never gave that memory back and
# was killed at 47 GB; jemalloc returns it at the end of each batch (Debian's
# package libjemalloc2 gives the library). In rounds of 12-gcell workers
# (flow/scripts/droute.tcl) the engine's route stage peaked at 34.3 GB and
# its ECO at 40.3 GB in its first rounds (run engine_r38_build), so 46 GB of
# memory and swap together are checked before either starts: a machine of
# 48 GB needs no swap.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ALLOCATOR := LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0
ROUTE_MEMORY_KB := 46000000
route_memory_check = awk '/^(MemTotal|SwapTotal):/ {total += $$2} END {exit !(total >= $(ROUTE_MEMORY_KB))}' /proc/meminfo || { echo "detailed route: less than 46 GB of memory and swap together"; exit 1; }
$(BUILD)/%/10_route.odb: $(BUILD)/%/9_global_route.odb $(call stamp,flow/scripts/route.tcl flow/scripts/droute.tcl)
	@test -e $(JEMALLOC) || { echo "$(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	@$(route_memory_check)
	$(ROUTE_ALLOCATOR) $(call run_openroad,route)
# The ECO in two stages: the repair with the new guides, and the detailed
# route with the reports. Each writes its database, so a route that is
# stopped starts again from the repair's.
$(BUILD)/%/11_eco_repair.odb: $(BUILD)/%/10_route.odb $(call stamp,flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/stage_report.tcl)
	CORNERS="SS FF" $(call run_openroad,eco)
$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco_repair.odb $(call stamp,flow/scripts/eco_route.tcl flow/scripts/droute.tcl flow/scripts/extract.tcl flow/scripts/stage_report.tcl)
	@test -e $(JEMALLOC) || { echo "$(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	@$(route_memory_check)
	$(ROUTE_ALLOCATOR) CORNERS="SS FF" $(call run_openroad,eco_route)
$(BUILD)/%/final.odb: $(BUILD)/%/11_eco.odb $(call stamp,flow/scripts/final.tcl)
	CORNERS="SS TT FF" $(call run_openroad,final)
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(call stamp,scripts/stream_gds.py)
	$(PYTHON_EXE) scripts/stream_gds.py $(@D)/final.def $@ --top $* --lefs $(@D)/final.lefs --gds $$(cat $(@D)/final.gdslist) --allow-empty "$$(cat $(@D)/final.empty)" > $(@D)/stream_gds.log 2>&1 || (tail -20 $(@D)/stream_gds.log; exit 1)

# HAND-OFF VIEWS
# The engine's views for the top, from its routed database. Each corner's
# timing model is written in a session of its own. VIEW_STAGE=7_placed
# gives first-pass views from the placed database instead, with ideal
# clocks, and VIEW_STAGE=9_global_route views with the engine's tree.
VIEW_STAGE ?= final
# The views do not say which stage they were written from. With .SECONDARY
# and final.odb not yet built, make took views written from the global
# route as up to date for VIEW_STAGE=final, since they were newer than the
# route stage. A stamp that is rewritten whenever VIEW_STAGE changes
# redoes the views and the hand-off SDCs.
VIEW_STAGE_STAMP := $(STAMPS)/view_stage
$(shell [ "$$(cat $(VIEW_STAGE_STAMP) 2>/dev/null)" = "$(VIEW_STAGE)" ] || echo $(VIEW_STAGE) > $(VIEW_STAGE_STAMP))
$(ENGINE_VIEWS) &: $(ENGINE)/$(VIEW_STAGE).odb $(VIEW_STAGE_STAMP) $(call stamp,flow/scripts/abstract.tcl)
	for corner in SS TT FF; do \
	  CORNER=$$corner STAGE=$(VIEW_STAGE) DESIGN=intra_engine OUT_DIR=$(ENGINE) openroad -exit -no_init flow/scripts/abstract.tcl > $(ENGINE)/abstract_$$corner.log 2>&1 || { tail -20 $(ENGINE)/abstract_$$corner.log; exit 1; }; \
	done
$(ENGINE)/intra_engine.%: $(ENGINE)/final.%
	cp $< $@
$(ENGINE)/final.v $(ENGINE)/final.spef: $(ENGINE)/final.odb

# The constraints of each mode as sign-off reads them, with the port
# budgets resolved on the layout. The final stage's final.sdc leaves the
# test controls free for the flow's hold repair and is not handed off.
$(ENGINE)/intra_engine_%.sdc: $(ENGINE)/$(VIEW_STAGE).odb $(VIEW_STAGE_STAMP) $(call stamp,flow/scripts/handoff_sdc.tcl constraints/intra_engine_%.sdc)
	MODE=$* STAGE=$(VIEW_STAGE) DESIGN=intra_engine OUT_DIR=$(ENGINE) openroad -exit -no_init flow/scripts/handoff_sdc.tcl > $(ENGINE)/handoff_sdc_$*.log 2>&1 || { tail -20 $(ENGINE)/handoff_sdc_$*.log; exit 1; }

# LAYOUT PICTURES AND CONGESTION
# A stage's database is written as DEF and drawn with the kit's LEFs and
# layer colours. Global routing on the placed database gives the
# congestion, outside CI.
$(BUILD)/%.png: $(BUILD)/%.odb $(call stamp,flow/scripts/write_def.tcl scripts/layout_picture.py)
	DESIGN=$(*D) OUT_DIR=$(@D) STAGE=$(*F) ENGINE_DIR=$(ENGINE) openroad -exit -no_init flow/scripts/write_def.tcl > $(@D)/write_def_$(*F).log 2>&1 || (tail -20 $(@D)/write_def_$(*F).log; exit 1)
	$(PYTHON_EXE) scripts/layout_picture.py $(@D)/$(*F).def $@ --lefs $(@D)/$(*F).lefs

$(BUILD)/%/7_congestion.log: $(BUILD)/%/7_placed.odb $(call stamp,flow/scripts/congestion.tcl)
	DESIGN=$* OUT_DIR=$(@D) ENGINE_DIR=$(ENGINE) openroad -exit -no_init flow/scripts/congestion.tcl > $@ 2>&1 || (tail -20 $@; mv $@ $@.failed; exit 1)

# CONTINUOUS INTEGRATION
# Function checks, coverage and mutants of both levels, the dependent
# interval from their bench figures, the engine's flow through placement
# from an empty folder, the early sign-off of both levels, the floorplan and
# SLVT checks of the placed engine and the reset check of the control
# outputs. Every step runs, and the run fails at the end if any step failed.
CI_BUILD := build/ci
CI_FAILED := $(CI_BUILD)/failed_steps
ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	$(SIGNOFF) signoff/intra_engine.toml --only lock,design,bench,goals,coverage,mutants --out build/signoff/intra_engine.ci || echo "intra_engine function checks" >> $(CI_FAILED)
	$(SIGNOFF) signoff/intra_top.toml --only lock,design,bench,goals,coverage,mutants --out build/signoff/intra_top.ci || echo "intra_top function checks" >> $(CI_FAILED)
	$(MAKE) -k check-dependent-interval || echo "dependent interval after a larger block" >> $(CI_FAILED)
	$(MAKE) BUILD=$(CI_BUILD) $(CI_BUILD)/intra_engine/7_placed.odb || echo "intra_engine flow through placement" >> $(CI_FAILED)
	$(MAKE) BUILD=$(CI_BUILD) $(CI_BUILD)/intra_top/synth.v || echo "intra_top synthesis" >> $(CI_FAILED)
	$(SIGNOFF) signoff/intra_engine.toml -D build=$(CI_BUILD) --early $(CI_BUILD)/intra_engine/7_placed.odb --out build/signoff/intra_engine.early || echo "intra_engine early sign-off" >> $(CI_FAILED)
	$(SIGNOFF) signoff/intra_top.toml -D build=$(CI_BUILD) --early $(CI_BUILD)/intra_top/synth.v --out build/signoff/intra_top.early || echo "intra_top early sign-off" >> $(CI_FAILED)
	DESIGN=intra_engine DATABASE=$(CI_BUILD)/intra_engine/7_placed.odb openroad -exit -no_init scripts/check_floorplan.tcl || echo "intra_engine floorplan check" >> $(CI_FAILED)
	$(MAKE) BUILD=$(CI_BUILD) FINAL_intra_engine=$(CI_BUILD)/intra_engine/7_placed.odb check-vt-intra_engine || echo "intra_engine SLVT check" >> $(CI_FAILED)
	$(MAKE) BUILD=$(CI_BUILD) check-x-intra_engine check-x-intra_top || echo "control outputs after reset" >> $(CI_FAILED)
	@if [ -s $(CI_FAILED) ]; then echo "CI FAIL in:"; cat $(CI_FAILED); exit 1; fi

# SUPPLY FEEDS
# The top's feed points for the IR check, from its grid. The file is
# committed, so this runs again whenever the grid or the outline changes.
feeds: $(TOP)/4_pdn.odb $(call stamp,scripts/feed_points.tcl)
	DESIGN=intra_top DATABASE=$(TOP)/4_pdn.odb OUTPUT=signoff/intra_top_feeds.toml ENGINE_DIR=$(ENGINE) openroad -exit -no_init scripts/feed_points.tcl

# SIGN-OFF
# The machine is checked first (scripts/check_machine.sh). Then every level
# from an empty folder to GDS, the engine's views for the top, the full
# sign-off of each level in all its modes and the project checks, which
# hold the floorplan check of each final database. The engine's sign-off
# run (SIGNOFF_ENGINE_THREADS) goes beside the top's flow, and the top's run
# follows both, since its levels check reads the engine's report. Every
# step runs, and the run fails at the end if any step failed.
SIGNOFF_BUILD := build/release
SIGNOFF_FAILED := $(SIGNOFF_BUILD)/failed_steps
SIGNOFF_ENGINE_THREADS ?= 4
signoff:
	bash scripts/check_machine.sh $(ROUTE_MEMORY_KB) $(JEMALLOC) $(PYTHON_EXE)
	rm -rf $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_BUILD)
	$(MAKE) BUILD=$(SIGNOFF_BUILD) views || echo "intra_engine flow to GDS and views" >> $(SIGNOFF_FAILED)
	{ signoff run -j $(SIGNOFF_ENGINE_THREADS) signoff/intra_engine.toml -D build=$(SIGNOFF_BUILD) --out build/signoff/intra_engine || echo "intra_engine sign-off" >> $(SIGNOFF_FAILED); } & \
	{ $(MAKE) BUILD=$(SIGNOFF_BUILD) $(SIGNOFF_BUILD)/intra_top/final.gds || echo "intra_top flow to GDS" >> $(SIGNOFF_FAILED); } ; \
	wait
	$(SIGNOFF) signoff/intra_top.toml -D build=$(SIGNOFF_BUILD) --out build/signoff/intra_top || echo "intra_top sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) BUILD=$(SIGNOFF_BUILD) own-checks || echo "project checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "SIGN-OFF RUN FAIL in:"; cat $(SIGNOFF_FAILED); exit 1; fi

clean-flow:
	rm -rf $(ENGINE) $(TOP)

# PROJECT CHECKS
# Our own checks beside signoff, on each level's final database. Every
# check runs, and own-checks fails at the end if any failed. Misses listed
# in signoff/pending as DESIGN.CHECK.ITEM are reported as open. A SPEF path
# may hold {corner}, which stands for the corner's name in lower case.
CHECKS := $(BUILD)/checks
CHECKS_FAILED := $(CHECKS)/failed_checks
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEVELS := intra_engine intra_top
FINAL_intra_engine ?= $(ENGINE)/final.odb
FINAL_intra_top ?= $(TOP)/final.odb
SPEF_intra_engine ?= $(ENGINE)/final.spef
SPEF_intra_top ?= $(TOP)/final.spef
ARRIVAL_REFERENCE ?=
SIM_MODELS := $(CHECKS)/kit_cells.v scripts/clock_gate_cell.v
level = $(word 1,$(subst -, ,$1))
corner = $(word 2,$(subst -, ,$1))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$1)))

OWN_CHECKS := check-flat-timing-SS check-flat-timing-FF check-ir-intra_top \
  $(foreach design,$(LEVELS),check-scan-$(design) check-x-$(design) check-vt-$(design) check-floorplan-$(design) \
    $(foreach corner,SS TT FF,check-clock-$(design)-$(corner)))

.PHONY: own-checks check-flat-timing check-scan check-x check-vt check-clock check-floorplan check-ir-intra_top check-dependent-interval

own-checks:
	rm -f $(CHECKS_FAILED)
	mkdir -p $(CHECKS)
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || echo $$check >> $(CHECKS_FAILED); done
	@if [ -s $(CHECKS_FAILED) ]; then echo "OWN CHECKS FAIL in:"; cat $(CHECKS_FAILED); exit 1; fi
	@echo "OWN CHECKS PASS"

check-flat-timing: check-flat-timing-SS check-flat-timing-FF
check-scan: $(addprefix check-scan-,$(LEVELS))
check-x: $(addprefix check-x-,$(LEVELS))
check-vt: $(addprefix check-vt-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
check-clock: $(foreach design,$(LEVELS),$(foreach corner,SS TT FF,check-clock-$(design)-$(corner)))

# Simulation models of the kit's cells, written from its typical Liberty
# at run time. The clock gate has no function there and is modelled by hand.
$(CHECKS)/kit_cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(wildcard $(foreach group,SEQ INVBUF AO OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))); write_verilog -noattr $@"

$(CHECKS)/intra_engine.v: $(FINAL_intra_engine) $(call stamp,scripts/write_netlist.tcl)
$(CHECKS)/intra_top.v: $(FINAL_intra_top) $(call stamp,scripts/write_netlist.tcl)
$(CHECKS)/intra_engine.v $(CHECKS)/intra_top.v:
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ openroad -exit -no_init scripts/write_netlist.tcl > $(@:.v=_netlist.log) 2>&1 || (tail -20 $(@:.v=_netlist.log); exit 1)

# Flat timing of the top with its four engines, one session a corner.
check-flat-timing-%: $(CHECKS)/intra_engine.v $(CHECKS)/intra_top.v
	CORNER=$* TOP_NETLIST=$(CHECKS)/intra_top.v ENGINE_NETLIST=$(CHECKS)/intra_engine.v TOP_SPEF=$(SPEF_intra_top) ENGINE_SPEF=$(SPEF_intra_engine) \
	  sta -no_init -exit -threads $(THREADS) scripts/check_flat_timing.tcl > $(CHECKS)/flat_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|OPEN|FAIL|$* )|CHECK" $(CHECKS)/flat_timing_$*.log; exit $$status

# Scan shift through every chain. The top runs with its engines' netlist.
check-scan-intra_engine: $(CHECKS)/intra_engine.v $(CHECKS)/kit_cells.v
	python3 scripts/check_scan.py intra_engine $(CHECKS)/scan_intra_engine --netlists $< --models $(SIM_MODELS)

check-scan-intra_top: $(CHECKS)/intra_top.v $(CHECKS)/intra_engine.v $(CHECKS)/kit_cells.v
	python3 scripts/check_scan.py intra_top $(CHECKS)/scan_intra_top --netlists $< $(CHECKS)/intra_engine.v --models $(SIM_MODELS)

# The top's static drop outside the engines' centre columns, from the
# voltage files of the top's sign-off run, standing in for signoff's ir
# check at the top, whose solver draws each engine's current at one node
# (signoff/pending).
IR_DIR_intra_top ?= build/signoff/intra_top/ir
check-ir-intra_top:
	python3 scripts/check_top_ir.py $(IR_DIR_intra_top) --limit 2.5

# The dependent successor of a block larger than 4x4, from the figure that
# each level's bench prints in its function run of CI.
FUNCTION_REPORT_intra_engine ?= build/signoff/intra_engine.ci/report.json
FUNCTION_REPORT_intra_top ?= build/signoff/intra_top.ci/report.json
check-dependent-interval: $(addprefix check-dependent-interval-,$(LEVELS))
check-dependent-interval-%:
	python3 scripts/check_dependent_interval.py $* $(FUNCTION_REPORT_$*)

# Control outputs after reset, on the RTL.
check-x-%: $(CHECKS)/kit_cells.v
	python3 scripts/check_reset_x.py $* $(CHECKS)/reset_x_$* --models $(SIM_MODELS) --liberty $(KIT_LIBERTY)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

check-vt-%:
	DESIGN=$* DATABASE=$(FINAL_$*) openroad -exit -no_init -threads $(THREADS) scripts/check_vt.tcl

# Utilization, outline, macros, pins, layers, chains and, at the top, the
# channels between engines.
check-floorplan-%:
	DESIGN=$* DATABASE=$(FINAL_$*) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Clock trees, one session a corner. The engine's port register arrivals
# are recorded for the next revision, which is held to them when
# ARRIVAL_REFERENCE names those records ({corner} for the corner).
check-clock-%:
	DESIGN=$(call level,$*) CORNER=$(call corner,$*) OUT_DIR=$(CHECKS) ENGINE_DIR=$(ENGINE) DATABASE=$(FINAL_$(call level,$*)) \
	  SPEF=$(SPEF_$(call level,$*)) RECORD=$(CHECKS)/port_arrival_$(call level,$*)_$(call lower,$(call corner,$*)).txt REFERENCE=$(if $(filter intra_engine,$(call level,$*)),$(ARRIVAL_REFERENCE)) \
	  openroad -exit -no_init scripts/check_clock.tcl > $(CHECKS)/clock_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|OPEN|FAIL)|CHECK|clock pins|port registers" $(CHECKS)/clock_$*.log; exit $$status
