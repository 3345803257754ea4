# ese_top: synthesis in OpenROAD-flow-scripts, then the project's own stages to the GDS

TOP := build/ese_top
TOP_TILE_RTL := rtl/ese_tile.sv rtl/ese_pin.sv rtl/ese_slot.sv rtl/ese_tile_load.sv
TOP_RTL := $(sort $(filter-out $(TOP_TILE_RTL),$(wildcard rtl/*.sv)))
TOP_VT := RVT LVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The top reads the routed tile's views. CI, which stops at placement, reads
# the views of the placed tile instead (see ci-top).
TOP_TILE_ABSTRACT ?= $(TILE)/views
TOP_TILE_VIEWS := $(addprefix $(TOP_TILE_ABSTRACT)/,ese_tile.lef ese_tile_slow.lib ese_tile_fast.lib)

# Synthesis reads the tile's views, which the tile flow writes first. The
# tile's RTL stays out, because slang would give the Liberty cell the RTL's
# generate variables as parameters, and the netlist would not read back.
TOP_SYNTH_TILE := TOP_TILE_LEF=$(TOP_TILE_ABSTRACT)/ese_tile.lef TOP_TILE_LIB=$(TOP_TILE_ABSTRACT)/ese_tile_slow.lib
TOP_SYNTH_VIEWS := $(TOP_TILE_VIEWS)
TOP_SYNTH_RTL := $(TOP_RTL)

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ese_top/config.mk WORK_HOME=$(TOP)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) TOP_RTL="$(TOP_SYNTH_RTL)" ASAP7_USE_VT="$(TOP_VT)" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_SYNTH_TILE)
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/ese_top/base

# The SDCs that the stages read; the views' own SDC serves only the hand-off
TOP_SDC := $(addprefix constraints/ese_top/,capture.sdc common.sdc func.sdc repair.sdc shift.sdc test.sdc)
TOP_COMMON := flow/common/asap7.tcl flow/ese_top/settings.tcl flow/ese_top/geometry.tcl flow/ese_top/views.tcl
TOP_RUN = ASAP7_USE_VT="$(TOP_VT)" TOP_TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) QT_QPA_PLATFORM=offscreen $(OPENROAD)

$(TOP)/stamps/synth.sha: private STAMP_TEXT = $(TOP_VT) $(TOP_DONT_USE) $(TOP_SYNTH_TILE)
$(TOP)/stamps/synth.sha: $(TOP_SYNTH_RTL) flow/ese_top/config.mk constraints/ese_top/func.sdc $(TOP_SYNTH_VIEWS) FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/ese_top/base/synth_stat.txt $(TOP)/logs/synth_stat.txt

# $(1) stage script, $(2) what it writes, $(3) what it reads besides the script
define top_stage
$(TOP)/stamps/$(1).sha: flow/ese_top/$(1).tcl $(3) FORCE
	$$(stamp)

$(TOP)/$(2): $(TOP)/stamps/$(1).sha
	@mkdir -p $(TOP)/logs
	$$(TOP_RUN) flow/ese_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,scan,2_1_scan.odb,$(TOP)/1_synth.v $(TOP_TILE_VIEWS) $(TOP_COMMON)))
$(eval $(call top_stage,floorplan,2_2_floorplan.odb,$(TOP)/2_1_scan.odb $(TOP_COMMON)))
$(eval $(call top_stage,macros,2_3_macros.odb,$(TOP)/2_2_floorplan.odb $(TOP_COMMON)))
$(eval $(call top_stage,pins,2_4_pins.odb,$(TOP)/2_3_macros.odb $(TOP_COMMON)))
$(eval $(call top_stage,taps,2_5_taps.odb,$(TOP)/2_4_pins.odb $(TOP_COMMON)))
$(eval $(call top_stage,pdn,2_6_pdn.odb,$(TOP)/2_5_taps.odb $(TOP_COMMON)))
$(eval $(call top_stage,place,3_place.odb,$(TOP)/2_6_pdn.odb $(TOP_COMMON) $(TOP_SDC)))

# Back end
$(eval $(call top_stage,chains,3_1_chains.odb,$(TOP)/3_place.odb $(TOP_COMMON)))
$(eval $(call top_stage,cts,4_cts.odb,$(TOP)/3_1_chains.odb $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call top_stage,grt,5_1_grt.odb,$(TOP)/4_cts.odb $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call top_stage,drt,5_2_route.odb,$(TOP)/5_1_grt.odb $(TOP_COMMON)))

# The ECO reads the routed wires' parasitics from a session of its own
$(TOP)/stamps/eco.sha: flow/ese_top/eco.tcl flow/ese_top/eco_extract.tcl $(TOP)/5_2_route.odb $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_2_eco.odb: $(TOP)/stamps/eco.sha
	@mkdir -p $(TOP)/logs
	$(TOP_RUN) flow/ese_top/eco_extract.tcl 2>&1 | tee $(TOP)/logs/eco_extract.log
	$(TOP_RUN) flow/ese_top/eco.tcl 2>&1 | tee $(TOP)/logs/eco.log
$(eval $(call top_stage,fill,5_3_fill.odb,$(TOP)/5_2_eco.odb $(TOP_COMMON)))
$(eval $(call top_stage,final,6_final.odb,$(TOP)/5_3_fill.odb $(TOP_COMMON) $(TOP_SDC)))

# The GDS takes the tile's own GDS. The SRAM model has no layout, so its
# cell stays empty, as the sign-off configuration states.
TOP_LEFS := $(TILE_LEFS) $(TILE_PLATFORM)/lef/fakeram_256x128.lef $(TOP_TILE_ABSTRACT)/ese_tile.lef
$(TOP)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt $(TOP_TILE_VIEWS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt $(TILE)/6_final.gds
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=ese_top -rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(TILE_CELL_GDS) $(TILE)/6_final.gds" \
		-rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log

# Each mode is timed in a session of its own, because its SDC can't be unread
$(TOP)/stamps/report.sha: flow/ese_top/report.tcl $(TOP)/3_place.odb $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/reports/place_timing_func.rpt $(TOP)/reports/place_timing_shift.rpt $(TOP)/reports/place_timing_capture.rpt &: $(TOP)/stamps/report.sha
	@mkdir -p $(TOP)/logs
	for mode in func shift capture; do \
		ESE_MODE=$$mode $(TOP_RUN) flow/ese_top/report.tcl 2>&1 | tee $(TOP)/logs/report_$$mode.log; \
	done
$(eval $(call top_stage,ir,reports/place_ir.rpt,$(TOP)/3_place.odb $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call top_stage,summary,reports/place_summary.rpt,$(TOP)/3_place.odb $(TOP_COMMON) $(TOP_SDC)))

# The picture comes from the GUI, which runs here without a display
$(TOP)/stamps/image.sha: flow/ese_top/image.tcl $(TOP)/3_place.odb flow/ese_top/settings.tcl FORCE
	$(stamp)

$(TOP)/reports/place.png: $(TOP)/stamps/image.sha
	@mkdir -p $(TOP)/logs
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/ese_top/image.tcl 2>&1 | tee $(TOP)/logs/image.log

.PHONY: top-synth top-floorplan top-place top-report top-ir top-check top-early ci-top
.PHONY: top-chains top-cts top-route top-gds top-targets top-chain-check top-shift top-power top-signoff

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_6_pdn.odb
TOP_REPORTS := $(addprefix $(TOP)/reports/place_timing_,func.rpt shift.rpt capture.rpt)

top-place: $(TOP)/3_place.odb $(TOP_REPORTS) $(TOP)/reports/place_ir.rpt $(TOP)/reports/place_summary.rpt $(TOP)/reports/place.png
top-report: $(TOP_REPORTS)
top-ir: $(TOP)/reports/place_ir.rpt

top-check: $(TOP)/3_place.odb
	$(TOP_RUN) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log

# Channels, pin sides, macro orientation and layers on the routed top
.PHONY: top-check-routed
top-check-routed: $(TOP)/6_final.odb
	ESE_CHECK_ODB=$(TOP)/6_final.odb $(TOP_RUN) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan_routed.log

top-early: $(TOP)/3_place.odb
	signoff run -j $(THREADS) signoff/ese_top.toml --early $(TOP)/3_place.odb

top-chains: $(TOP)/3_1_chains.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_route.odb
top-gds: $(TOP)/6_final.gds

# SLVT share and hold-buffer area, and the 32 chains through the tiles
top-targets: $(TOP)/6_final.odb
	ESE_CHECK_ODB=$(TOP)/6_final.odb $(TOP_RUN) scripts/check_layout_targets.tcl 2>&1 | tee $(TOP)/logs/check_layout_targets.log

top-chain-check: $(TOP)/6_final.odb $(TILE)/6_final.odb
	ESE_CHECK_ODB=$(TOP)/6_final.odb ESE_TILE_ODB=$(TILE)/6_final.odb $(TOP_RUN) scripts/check_chains.tcl 2>&1 | tee $(TOP)/logs/check_chains.log

# Idle and shift power and the shift IR drop. The top counts each tile at
# the power of the tile's own sustained run, in the shift run too, which is
# above the tile's shift power.
top-power: tile-power $(TOP)/6_final.gds
	signoff run -j $(THREADS) signoff/ese_top.toml --only power,ir --out $(POWER)/ese_top_full
	signoff run -j $(THREADS) signoff/ese_top.toml --only power $(POWER_IDLE) --out $(POWER)/ese_top_idle
	signoff run -j $(THREADS) signoff/ese_top.toml --only power,ir $(POWER_SHIFT) --out $(POWER)/ese_top_shift
	tclsh scripts/check_power.tcl ese_top $(POWER)

# Shift, capture and unload through the 32 chains with the staggered pulses
top-shift: $(TOP)/6_final.odb $(TILE)/6_final.odb
	@mkdir -p $(TOP)/logs
	scripts/check_shift_sim.sh top $(TOP)/6_final.v $(TILE)/6_final.v 2>&1 | tee $(TOP)/logs/check_shift_sim.log

# Flat timing across the hierarchy from both levels' routed netlists and
# SPEFs, one mode and corner a session
.PHONY: flat-timing
flat-timing: $(TILE)/6_final.odb $(TOP)/6_final.odb
	scripts/check_flat_timing.sh

# scan_en from its port to every SE pin of the tile, the top and the flat
# design, at both corners
.PHONY: scan-enable
scan-enable: $(TILE)/6_final.odb $(TOP)/6_final.odb $(TOP_TILE_VIEWS)
	@mkdir -p $(TOP)/logs
	ESE_TILE_VIEWS=$(TOP_TILE_ABSTRACT) scripts/check_scan_enable.sh 2>&1 | tee $(TOP)/logs/check_scan_enable.log

# The whole sign-off run of the routed top
top-signoff: $(TOP)/6_final.gds
	python3 scripts/bump_sources.py check
	signoff run -j $(THREADS) signoff/ese_top.toml --out $(TOP)/signoff_full

# Hand-off views of both levels in one folder each: GDS, LEF, Liberty at
# each corner (one corner a session), netlist, SPEF and the mode SDCs. The
# 1.1 top's views go beside them (eco/eco1.mk).
HANDOFF := build/handoff
$(TOP)/stamps/handoff.sha: flow/ese_top/handoff.tcl $(TOP)/6_final.odb $(TOP_COMMON) constraints/ese_top/views.sdc FORCE
	$(stamp)

TOP_HANDOFF := $(addprefix $(TOP)/handoff/,ese_top.lef ese_top.v ese_top_slow.lib ese_top_typical.lib ese_top_fast.lib ese_top_slow.spef ese_top_typical.spef ese_top_fast.spef)
$(TOP_HANDOFF) &: $(TOP)/stamps/handoff.sha
	@mkdir -p $(TOP)/logs
	ESE_CORNER=slow $(TOP_RUN) flow/ese_top/handoff.tcl 2>&1 | tee $(TOP)/logs/handoff_slow.log
	ESE_CORNER=typical $(TOP_RUN) flow/ese_top/handoff.tcl 2>&1 | tee $(TOP)/logs/handoff_typical.log
	ESE_CORNER=fast $(TOP_RUN) flow/ese_top/handoff.tcl 2>&1 | tee $(TOP)/logs/handoff_fast.log

# Hand-off SDC of each mode, written back by the timer so that it stands alone
$(TOP)/stamps/handoff_sdc.sha: flow/ese_top/handoff_sdc.tcl $(TOP)/6_final.odb $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp)

TOP_HANDOFF_SDC := $(addprefix $(TOP)/handoff/,ese_top_func.sdc ese_top_shift.sdc ese_top_capture.sdc)
$(TOP_HANDOFF_SDC) &: $(TOP)/stamps/handoff_sdc.sha
	@mkdir -p $(TOP)/logs
	for mode in func shift capture; do \
		ESE_MODE=$$mode $(TOP_RUN) flow/ese_top/handoff_sdc.tcl 2>&1 | tee $(TOP)/logs/handoff_sdc_$$mode.log; \
	done

.PHONY: handoff
handoff: $(TILE_VIEWS) $(TILE_HANDOFF_SDC) $(TILE)/6_final.gds $(TOP_HANDOFF) $(TOP_HANDOFF_SDC) $(TOP)/6_final.gds
	rm -rf $(HANDOFF)/ese_tile $(HANDOFF)/ese_top
	mkdir -p $(HANDOFF)/ese_tile $(HANDOFF)/ese_top
	cp $(TILE_VIEWS) $(TILE_HANDOFF_SDC) $(HANDOFF)/ese_tile/
	cp $(TILE)/6_final.gds $(HANDOFF)/ese_tile/ese_tile.gds
	cp $(TOP_HANDOFF) $(TOP_HANDOFF_SDC) $(HANDOFF)/ese_top/
	cp $(TOP)/6_final.gds $(HANDOFF)/ese_top/ese_top.gds
	for corner in slow typical fast; do \
		ESE_CORNER=$$corner $(TOP_RUN) scripts/report_clock_latency.tcl 2>&1 | tee $(TOP)/logs/clock_latency_$$corner.log; \
	done
	grep -h "^latency" $(TOP)/logs/clock_latency_*.log > $(HANDOFF)/ese_top/clock_latency.txt
	ls -l $(HANDOFF)/ese_tile $(HANDOFF)/ese_top

# Every level from a clean checkout, release 1.1's ECO included, the sign-off
# runs and the project's own checks. Each check runs even when an earlier one
# fails (make -k), and the run fails if any of them does. The ECO stages get a
# make of their own beside the tile's and the 1.0 top's sign-off: in one long
# goal list, make -j hands each free job slot to the next long check after a
# single step of the ECO chain, so the chain would wait for every 1.0 check.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) -k eco1-gds tile-signoff top-signoff || status=1; \
	$(MAKE) -k eco1-signoff tile-targets tile-shift tile-power ci-fourstate \
		top-check-routed top-targets top-chain-check top-shift top-power flat-timing scan-enable handoff \
		eco1-check-routed eco1-targets eco1-chain-check eco1-shift eco1-power eco1-flat-timing \
		eco1-scan-enable eco1-handoff || status=1; \
	exit $$status

# CI takes the top through its power grid only, which is enough for the
# floorplan and chain checks and for early sign-off of the constraints and
# taps. It reads the placed tile's views, so that CI need not route the tile.
ci-top:
	$(MAKE) --no-print-directory top-ci-grid top-ci-chains eco1-ci-chains TOP_TILE_ABSTRACT=$(TILE)/abstract

.PHONY: top-ci-grid
top-ci-grid: $(TOP)/2_6_pdn.odb
	ESE_CHECK_ODB=$(TOP)/2_6_pdn.odb $(TOP_RUN) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan_ci.log
	signoff run -j $(THREADS) signoff/ese_top.toml --early $(TOP)/2_6_pdn.odb

# The top is not stitched before placement, so its segments count as the
# segment cut gives them, each ahead of its tile chain in the stitched tile.
.PHONY: top-ci-chains
top-ci-chains: $(TOP)/2_6_pdn.odb $(TILE)/3_1_chains.odb
	ESE_CHECK_ODB=$(TOP)/2_6_pdn.odb ESE_TILE_ODB=$(TILE)/3_1_chains.odb ESE_CHAIN_PLAN=1 \
		$(TOP_RUN) scripts/check_chains.tcl 2>&1 | tee $(TOP)/logs/check_chains_ci.log

ci: ci-top
