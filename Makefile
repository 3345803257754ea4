# Sublette-ESE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all FORCE
all: tile-abstract tile-ir ci-tile

FORCE:

# A stamp holds a hash of its inputs' text and is rewritten only when that
# hash changes, so a stage reruns after a real change and never for a date.
# STAMP_TEXT adds settings that live on make's command line. It is private
# to its stamp, since a target-specific variable would otherwise reach the
# stamps of every prerequisite built on its behalf.
define stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo "$(STAMP_TEXT)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile ----------------------------------------------------------------------

TILE := build/ese_tile
TILE_RTL := rtl/ese_pkg.sv rtl/ese_clock_gate.sv rtl/ese_pin.sv rtl/ese_slot.sv rtl/ese_tile_load.sv rtl/ese_tile.sv
TILE_VT := RVT LVT

# The platform rewrites DONT_USE_CELLS unless it comes from the command line.
# DFFHQx4 has no scan twin, so it must never be mapped.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ese_tile/config.mk WORK_HOME=$(TILE)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) TILE_RTL="$(TILE_RTL)" ASAP7_USE_VT="$(TILE_VT)" \
	DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_RESULTS := $(TILE)/orfs/results/asap7/ese_tile/base

TILE_SDC := constraints/ese_tile/flow.sdc constraints/ese_tile/shared.sdc
TILE_FUNC_SDC := $(TILE_SDC) constraints/ese_tile/func.sdc
TILE_COMMON := flow/common/asap7.tcl flow/ese_tile/settings.tcl
TILE_RUN = ASAP7_USE_VT="$(TILE_VT)" QT_QPA_PLATFORM=offscreen $(OPENROAD)

$(TILE)/stamps/synth.sha: private STAMP_TEXT = $(TILE_VT) $(TILE_DONT_USE)
$(TILE)/stamps/synth.sha: $(TILE_RTL) flow/ese_tile/config.mk $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/1_synth.odb: $(TILE)/stamps/synth.sha
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE)/1_synth.v
	cp $(TILE_ORFS_RESULTS)/1_synth.odb $@

# $(1) stage script, $(2) what it writes, $(3) what it reads besides the script
define tile_stage
$(TILE)/stamps/$(1).sha: flow/ese_tile/$(1).tcl $(3) FORCE
	$$(stamp)

$(TILE)/$(2): $(TILE)/stamps/$(1).sha
	@mkdir -p $(TILE)/logs
	$$(TILE_RUN) flow/ese_tile/$(1).tcl 2>&1 | tee $(TILE)/logs/$(1).log
endef

$(eval $(call tile_stage,scan,2_1_scan.odb,$(TILE)/1_synth.odb $(TILE_COMMON)))
$(eval $(call tile_stage,floorplan,2_2_floorplan.odb,$(TILE)/2_1_scan.odb $(TILE_COMMON)))
$(eval $(call tile_stage,pins,2_3_pins.odb,$(TILE)/2_2_floorplan.odb $(TILE_COMMON)))
$(eval $(call tile_stage,taps,2_4_taps.odb,$(TILE)/2_3_pins.odb $(TILE_COMMON)))
$(eval $(call tile_stage,pdn,2_5_pdn.odb,$(TILE)/2_4_taps.odb $(TILE_COMMON)))
$(eval $(call tile_stage,place,3_place.odb,$(TILE)/2_5_pdn.odb $(TILE_COMMON) $(TILE_SDC)))
$(eval $(call tile_stage,ir,reports/place_ir.rpt,$(TILE)/3_place.odb $(TILE_COMMON) $(TILE_FUNC_SDC)))

# Back end
$(eval $(call tile_stage,chains,3_1_chains.odb,$(TILE)/3_place.odb $(TILE_COMMON)))
TILE_REPAIR_SDC := $(TILE_SDC) constraints/ese_tile/repair.sdc
$(eval $(call tile_stage,cts,4_cts.odb,$(TILE)/3_1_chains.odb $(TILE_COMMON) $(TILE_REPAIR_SDC)))
$(eval $(call tile_stage,grt,5_1_grt.odb,$(TILE)/4_cts.odb $(TILE_COMMON) $(TILE_REPAIR_SDC)))
$(eval $(call tile_stage,drt,5_2_route.odb,$(TILE)/5_1_grt.odb $(TILE_COMMON)))
$(eval $(call tile_stage,fill,5_3_fill.odb,$(TILE)/5_2_route.odb $(TILE_COMMON)))
$(eval $(call tile_stage,final,6_final.odb,$(TILE)/5_3_fill.odb $(TILE_COMMON) $(TILE_FUNC_SDC)))

# KLayout finds the LEFs relative to the DEF's folder, so its technology
# file is written beside the DEF.
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,R L,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_LEFS) --reference-dir $(TILE)

$(TILE)/6_final.gds: $(TILE)/6_final.odb $(TILE)/klayout.lyt
	klayout -zz -rd design_name=ese_tile -rd in_def=$(TILE)/6_final.def -rd in_files="$(TILE_CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/gds.log

# Hand-off views, one corner a session like the abstract
$(TILE)/stamps/views.sha: flow/ese_tile/views.tcl $(TILE)/6_final.odb $(TILE_COMMON) constraints/ese_tile/views.sdc FORCE
	$(stamp)

TILE_VIEWS := $(addprefix $(TILE)/views/,ese_tile.lef ese_tile.v ese_tile_slow.lib ese_tile_typical.lib ese_tile_fast.lib ese_tile_slow.spef ese_tile_typical.spef ese_tile_fast.spef)
$(TILE_VIEWS) &: $(TILE)/stamps/views.sha
	@mkdir -p $(TILE)/logs
	ESE_CORNER=slow $(TILE_RUN) flow/ese_tile/views.tcl 2>&1 | tee $(TILE)/logs/views_slow.log
	ESE_CORNER=typical $(TILE_RUN) flow/ese_tile/views.tcl 2>&1 | tee $(TILE)/logs/views_typical.log
	ESE_CORNER=fast $(TILE_RUN) flow/ese_tile/views.tcl 2>&1 | tee $(TILE)/logs/views_fast.log

# Hand-off SDC of each mode, written back by the timer so that it stands alone
TILE_MODE_SDC := $(addprefix constraints/ese_tile/,func.sdc shift.sdc capture.sdc flow.sdc scan.sdc shared.sdc)
$(TILE)/stamps/handoff_sdc.sha: flow/ese_tile/handoff_sdc.tcl $(TILE)/6_final.odb $(TILE_COMMON) $(TILE_MODE_SDC) FORCE
	$(stamp)

TILE_HANDOFF_SDC := $(addprefix $(TILE)/views/,ese_tile_func.sdc ese_tile_shift.sdc ese_tile_capture.sdc)
$(TILE_HANDOFF_SDC) &: $(TILE)/stamps/handoff_sdc.sha
	@mkdir -p $(TILE)/logs
	for mode in func shift capture; do \
		ESE_MODE=$$mode $(TILE_RUN) flow/ese_tile/handoff_sdc.tcl 2>&1 | tee $(TILE)/logs/handoff_sdc_$$mode.log; \
	done

# The report also fails on an SDC pattern that matches nothing, which
# OpenSTA passes with a warning.
$(TILE)/stamps/report.sha: flow/ese_tile/report.tcl $(TILE)/3_place.odb $(TILE_COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE)/reports/place_summary.rpt: $(TILE)/stamps/report.sha
	@mkdir -p $(TILE)/logs
	$(TILE_RUN) flow/ese_tile/report.tcl 2>&1 | tee $(TILE)/logs/report.log
	@! grep -E "^\[WARNING STA-[0-9]+\] (port|pin|clock|instance|net|cell) '.*' not found" $(TILE)/logs/report.log

# Timing views are written one corner a session, because a session with both
# corners gives the fast view the slow clock-to-output.
$(TILE)/stamps/abstract.sha: flow/ese_tile/abstract.tcl $(TILE)/3_place.odb $(TILE_COMMON) constraints/ese_tile/abstract.sdc FORCE
	$(stamp)

$(TILE)/abstract/ese_tile.lef $(TILE)/abstract/ese_tile_slow.lib $(TILE)/abstract/ese_tile_fast.lib &: $(TILE)/stamps/abstract.sha
	@mkdir -p $(TILE)/logs
	ESE_CORNER=slow $(TILE_RUN) flow/ese_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_slow.log
	ESE_CORNER=fast $(TILE_RUN) flow/ese_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_fast.log

.PHONY: tile-synth tile-floorplan tile-place tile-report tile-ir tile-abstract tile-check tile-early tile-ci-chains ci-tile
.PHONY: tile-cts tile-route tile-gds tile-views tile-chains tile-shift tile-targets tile-power tile-signoff

tile-synth: $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/2_5_pdn.odb
tile-place: $(TILE)/3_place.odb
tile-report: $(TILE)/reports/place_summary.rpt
tile-ir: $(TILE)/reports/place_ir.rpt

# The views come from the placed tile until the tile is routed, so the top
# can place and time against them early.
tile-abstract: $(TILE)/abstract/ese_tile.lef $(TILE)/abstract/ese_tile_slow.lib $(TILE)/abstract/ese_tile_fast.lib

tile-check: $(TILE)/3_place.odb
	$(TILE_RUN) scripts/check_tile_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log

tile-early: $(TILE)/3_place.odb
	signoff run -j $(THREADS) signoff/ese_tile.toml --early $(TILE)/3_place.odb

# CI stitches the tile's chains as the back end does and traces them
tile-ci-chains: $(TILE)/3_1_chains.odb
	ESE_CHECK_ODB=$(TILE)/3_1_chains.odb $(TILE_RUN) scripts/check_chains.tcl 2>&1 | tee $(TILE)/logs/check_chains_ci.log

ci-tile: tile-report tile-check tile-early tile-ci-chains

tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_2_route.odb
tile-gds: $(TILE)/6_final.gds
tile-views: $(TILE_VIEWS) $(TILE)/6_final.gds

tile-chains: $(TILE)/5_3_fill.odb
	$(TILE_RUN) scripts/check_chains.tcl 2>&1 | tee $(TILE)/logs/check_chains.log

# Shift through the four chains of the final tile netlist
tile-shift: $(TILE)/6_final.odb
	@mkdir -p $(TILE)/logs
	scripts/check_shift_sim.sh tile $(TILE)/6_final.v 2>&1 | tee $(TILE)/logs/check_shift_sim.log

# Utilization, SLVT share and hold-buffer area of the routed tile
tile-targets: $(TILE)/6_final.odb
	ESE_CHECK_ODB=$(TILE)/6_final.odb $(TILE_RUN) scripts/check_layout_targets.tcl 2>&1 | tee $(TILE)/logs/check_layout_targets.log

# Power of the idle and shift runs beside the sustained search, for the
# idle-to-full-load ratio and the shift IR drop, each run in a folder of its own
POWER := build/power
POWER_IDLE := -D power_workload=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns
POWER_SHIFT := -D power_workload=test=shift -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns

tile-power: $(TILE)/6_final.gds
	signoff run -j $(THREADS) signoff/ese_tile.toml --only power,ir --out $(POWER)/ese_tile_full
	signoff run -j $(THREADS) signoff/ese_tile.toml --only power $(POWER_IDLE) --out $(POWER)/ese_tile_idle
	signoff run -j $(THREADS) signoff/ese_tile.toml --only power,ir $(POWER_SHIFT) --out $(POWER)/ese_tile_shift
	tclsh scripts/check_power.tcl ese_tile $(POWER)

# The whole sign-off run of the routed tile, which takes about an hour
tile-signoff: $(TILE)/6_final.gds tile-chains
	signoff run -j $(THREADS) signoff/ese_tile.toml --out $(TILE)/signoff_full

# CI
# The bench and its mutants, then the tile flow through global placement. The
# top's makefile adds its own early sign-off and checks to ci.
.PHONY: ci ci-bench ci-model ci-held ci-fourstate
ci: ci-model ci-held ci-fourstate ci-bench ci-tile

ci-bench:
	signoff run -j $(THREADS) signoff/ese_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

# The model's own tests, which also hold the committed vector set to its generator
ci-model:
	python3 -m pytest -q model

# No control output may be unknown after reset, in Icarus's four-state simulation
ci-fourstate:
	scripts/check_fourstate.sh

# No held AHB request register may see ahb_hresetn
ci-held:
	@mkdir -p build/checks
	cd build/checks && yosys -q -c $(CURDIR)/scripts/check_held_request.tcl -- $(CURDIR)/rtl

# Top -----------------------------------------------------------------------

-include flow/ese_top/top.mk

# Release 1.1 -----------------------------------------------------------------

-include eco/eco1.mk
