# Release 1.1 (ECO 1): the repeat-limit flag and the revision field, as a
# functional ECO on the routed 1.0 top. The RTL, bench and model patches are
# applied to a copy of the sources, so the 1.0 sources build release 1.0.

ECO1 := build/eco1
ECO1_PATCHES := eco/limit_flag_rtl.patch eco/limit_flag_bench.patch
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)) design.json

$(ECO1)/stamps/sources.sha: $(ECO1_SOURCES) $(ECO1_PATCHES) eco/design_json.py FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/stamps/sources.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/tests
	mkdir -p $(ECO1)/tests
	cp -r rtl tb model $(ECO1)/
	cp -r tests/cases $(ECO1)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1) -p1 --no-backup-if-mismatch < $$patch; done
	python3 eco/design_json.py design.json $(ECO1) > $@

.PHONY: eco1-sources
eco1-sources: $(ECO1)/design.json

# Synthesis of the patched top, with the 1.0 top's settings. Its netlist is
# the reference of the ECO's equivalence check.
TOP_ECO1 := build/ese_top_eco1
ECO1_TOP_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(TOP_RTL))

$(ECO1_TOP_RTL): $(ECO1)/design.json ;

ECO1_TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ese_top/config.mk WORK_HOME=$(TOP_ECO1)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) TOP_RTL="$(ECO1_TOP_RTL)" ASAP7_USE_VT="$(TOP_VT)" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_SYNTH_TILE)
ECO1_TOP_ORFS_RESULTS := $(TOP_ECO1)/orfs/results/asap7/ese_top/base

$(TOP_ECO1)/stamps/synth.sha: private STAMP_TEXT = $(TOP_VT) $(TOP_DONT_USE) $(TOP_SYNTH_TILE)
$(TOP_ECO1)/stamps/synth.sha: $(ECO1_TOP_RTL) flow/ese_top/config.mk constraints/ese_top/func.sdc $(TOP_SYNTH_VIEWS) FORCE
	$(stamp)

$(TOP_ECO1)/1_synth.v: $(TOP_ECO1)/stamps/synth.sha
	@mkdir -p $(TOP_ECO1)/logs
	$(ECO1_TOP_ORFS) clean_synth
	$(ECO1_TOP_ORFS) $(ECO1_TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO1_TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ECO1)/orfs/reports/asap7/ese_top/base/synth_stat.txt $(TOP_ECO1)/logs/synth_stat.txt

.PHONY: eco1-synth
eco1-synth: $(TOP_ECO1)/1_synth.v

# The ECO stage -------------------------------------------------------------

# The planner names signals by the RTL, so it reads the patched RTL in
# Yosys's generic cells beside the patched synthesis and the routed 1.0 top.
$(TOP_ECO1)/stamps/generic.sha: $(ECO1_TOP_RTL) eco/generic.tcl $(TOP_SYNTH_VIEWS) FORCE
	$(stamp)

$(TOP_ECO1)/generic.json: $(TOP_ECO1)/stamps/generic.sha
	@mkdir -p $(TOP_ECO1)/logs
	ECO1_RTL="$(ECO1_TOP_RTL)" ECO1_TILE_LIB=$(TOP_TILE_ABSTRACT)/ese_tile_slow.lib ECO1_GENERIC=$@ \
		yosys -c eco/generic.tcl > $(TOP_ECO1)/logs/generic.log 2>&1

# The 1.0 final stage writes the netlist beside its database
$(TOP)/6_final.v: $(TOP)/6_final.odb ;

$(TOP_ECO1)/stamps/plan.sha: eco/plan_patch.py $(TOP_ECO1)/generic.json $(TOP_ECO1)/1_synth.v $(TOP)/6_final.v FORCE
	$(stamp)

$(TOP_ECO1)/patch_plan.json: $(TOP_ECO1)/stamps/plan.sha
	python3 eco/plan_patch.py $(TOP_ECO1)/generic.json $(TOP_ECO1)/1_synth.v $(TOP)/6_final.v \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM $@ 2>&1 | tee $(TOP_ECO1)/logs/plan.log

# $(1) stage script, $(2) what it writes, $(3) what it reads besides the script
define eco1_stage
$(TOP_ECO1)/stamps/$(1).sha: flow/ese_top_eco1/$(1).tcl $(3) FORCE
	$$(stamp)

$(TOP_ECO1)/$(2): $(TOP_ECO1)/stamps/$(1).sha
	@mkdir -p $(TOP_ECO1)/logs
	$$(TOP_RUN) flow/ese_top_eco1/$(1).tcl 2>&1 | tee $(TOP_ECO1)/logs/$(1).log
endef

$(eval $(call eco1_stage,patch,e1_2_route.odb,$(TOP)/6_final.odb $(TOP_ECO1)/patch_plan.json $(TOP_COMMON)))
$(eval $(call eco1_stage,extract,e1_2_route.spef,$(TOP_ECO1)/e1_2_route.odb $(TOP_COMMON)))
$(eval $(call eco1_stage,repair,e1_3_repair.odb,$(TOP_ECO1)/e1_2_route.spef $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call eco1_stage,fill,5_3_fill.odb,$(TOP_ECO1)/e1_3_repair.odb $(TOP_COMMON)))

# The 1.0 top's final stage and checks run unchanged on the 1.1 database
# from a folder in which build/ese_top is the 1.1 build. Links into the
# checkout are absolute, because build/ itself may be a link.
ECO1_ROOT := $(ECO1)/root
ECO1_RUN = cd $(ECO1_ROOT) && $(TOP_RUN)

$(ECO1_ROOT)/build/ese_top:
	mkdir -p $(ECO1_ROOT)/build
	for folder in flow scripts constraints tb signoff; do ln -sfn $(CURDIR)/$$folder $(ECO1_ROOT)/$$folder; done
	ln -sfn ../../../ese_tile $(ECO1_ROOT)/build/ese_tile
	ln -sfn ../../../ese_top_eco1 $@

$(TOP_ECO1)/stamps/final.sha: flow/ese_top/final.tcl $(TOP_ECO1)/5_3_fill.odb $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp)

$(TOP_ECO1)/6_final.odb: $(TOP_ECO1)/stamps/final.sha | $(ECO1_ROOT)/build/ese_top
	($(ECO1_RUN) flow/ese_top/final.tcl) 2>&1 | tee $(TOP_ECO1)/logs/final.log

$(TOP_ECO1)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt $(TOP_TILE_VIEWS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP_ECO1)

$(TOP_ECO1)/6_final.gds: $(TOP_ECO1)/6_final.odb $(TOP_ECO1)/klayout.lyt $(TILE)/6_final.gds
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=ese_top -rd in_def=$(TOP_ECO1)/6_final.def \
		-rd in_files="$(TILE_CELL_GDS) $(TILE)/6_final.gds" \
		-rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TOP_ECO1)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_ECO1)/logs/gds.log

.PHONY: eco1-plan eco1-route eco1-final eco1-gds
eco1-plan: $(TOP_ECO1)/patch_plan.json
eco1-route: $(TOP_ECO1)/e1_2_route.odb
eco1-final: $(TOP_ECO1)/6_final.odb
eco1-gds: $(TOP_ECO1)/6_final.gds

# Sign-off and the project's own checks of the 1.1 top -----------------------

.PHONY: eco1-signoff eco1-check-routed eco1-targets eco1-chain-check eco1-shift eco1-power eco1-flat-timing eco1-scan-enable eco1-handoff

# The bump feed points of 1.1 are those of 1.0
eco1-signoff: $(TOP_ECO1)/6_final.gds
	diff <(sed -n '/^\[power\]/,$$p' signoff/ese_top.toml) <(sed -n '/^\[power\]/,$$p' signoff/ese_top_eco1.toml)
	signoff run -j $(THREADS) signoff/ese_top_eco1.toml --out $(TOP_ECO1)/signoff_full

eco1-check-routed: $(TOP_ECO1)/6_final.odb
	ESE_CHECK_ODB=$(TOP_ECO1)/6_final.odb $(TOP_RUN) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP_ECO1)/logs/check_floorplan_routed.log

eco1-targets: $(TOP_ECO1)/6_final.odb
	ESE_CHECK_ODB=$(TOP_ECO1)/6_final.odb $(TOP_RUN) scripts/check_layout_targets.tcl 2>&1 | tee $(TOP_ECO1)/logs/check_layout_targets.log

eco1-chain-check: $(TOP_ECO1)/6_final.odb $(TILE)/6_final.odb
	ESE_CHECK_ODB=$(TOP_ECO1)/6_final.odb ESE_TILE_ODB=$(TILE)/6_final.odb $(TOP_RUN) scripts/check_chains.tcl 2>&1 | tee $(TOP_ECO1)/logs/check_chains.log

eco1-shift: $(TOP_ECO1)/6_final.odb $(TILE)/6_final.odb
	SHIFT_SIM_WORK=build/shift_sim/top_eco1 scripts/check_shift_sim.sh top $(TOP_ECO1)/6_final.v $(TILE)/6_final.v 2>&1 | tee $(TOP_ECO1)/logs/check_shift_sim.log

eco1-power: tile-power $(TOP_ECO1)/6_final.gds
	signoff run -j $(THREADS) signoff/ese_top_eco1.toml --only power,ir --out $(POWER)/ese_top_eco1_full
	signoff run -j $(THREADS) signoff/ese_top_eco1.toml --only power $(POWER_IDLE) --out $(POWER)/ese_top_eco1_idle
	signoff run -j $(THREADS) signoff/ese_top_eco1.toml --only power,ir $(POWER_SHIFT) --out $(POWER)/ese_top_eco1_shift
	tclsh scripts/check_power.tcl ese_top_eco1 $(POWER)

eco1-flat-timing: $(TILE)/6_final.odb $(TOP_ECO1)/6_final.odb
	ESE_FLAT_DIR=build/flat_eco1 ESE_TOP_NETLIST=$(TOP_ECO1)/6_final.v ESE_TOP_SPEF=$(TOP_ECO1)/6_final.spef \
		scripts/check_flat_timing.sh

eco1-scan-enable: $(TILE)/6_final.odb $(TOP_ECO1)/6_final.odb $(TOP_TILE_VIEWS)
	ESE_TILE_VIEWS=$(TOP_TILE_ABSTRACT) ESE_TOP_NETLIST=$(TOP_ECO1)/6_final.v ESE_TOP_SPEF=$(TOP_ECO1)/6_final.spef \
		ESE_SCAN_ENABLE_DIR=$(TOP_ECO1)/scan_enable scripts/check_scan_enable.sh 2>&1 | tee $(TOP_ECO1)/logs/check_scan_enable.log

# Hand-off views of 1.1 beside those of 1.0
$(TOP_ECO1)/stamps/handoff.sha: flow/ese_top/handoff.tcl flow/ese_top/handoff_sdc.tcl $(TOP_ECO1)/6_final.odb $(TOP_COMMON) $(TOP_SDC) constraints/ese_top/views.sdc FORCE
	$(stamp)

ECO1_HANDOFF := $(addprefix $(TOP_ECO1)/handoff/,ese_top.lef ese_top.v ese_top_slow.lib ese_top_typical.lib ese_top_fast.lib ese_top_slow.spef ese_top_typical.spef ese_top_fast.spef ese_top_func.sdc ese_top_shift.sdc ese_top_capture.sdc)
$(ECO1_HANDOFF) &: $(TOP_ECO1)/stamps/handoff.sha | $(ECO1_ROOT)/build/ese_top
	for corner in slow typical fast; do \
		(export ESE_CORNER=$$corner; $(ECO1_RUN) flow/ese_top/handoff.tcl) 2>&1 | tee $(TOP_ECO1)/logs/handoff_$$corner.log; \
	done
	for mode in func shift capture; do \
		(export ESE_MODE=$$mode; $(ECO1_RUN) flow/ese_top/handoff_sdc.tcl) 2>&1 | tee $(TOP_ECO1)/logs/handoff_sdc_$$mode.log; \
	done

handoff: eco1-handoff

eco1-handoff: $(ECO1_HANDOFF) $(TOP_ECO1)/6_final.gds | $(ECO1_ROOT)/build/ese_top
	rm -rf $(HANDOFF)/ese_top_eco1
	mkdir -p $(HANDOFF)/ese_top_eco1
	cp $(ECO1_HANDOFF) $(HANDOFF)/ese_top_eco1/
	cp $(TOP_ECO1)/6_final.gds $(HANDOFF)/ese_top_eco1/ese_top.gds
	for corner in slow typical fast; do \
		(export ESE_CORNER=$$corner; $(ECO1_RUN) scripts/report_clock_latency.tcl) 2>&1 | tee $(TOP_ECO1)/logs/clock_latency_$$corner.log; \
	done
	grep -h "^latency" $(TOP_ECO1)/logs/clock_latency_*.log > $(HANDOFF)/ese_top_eco1/clock_latency.txt
	ls -l $(HANDOFF)/ese_top_eco1

# CI: the 1.1 bench and coverage on the patched copy. Its mutants take a
# quarter of an hour and run in the 1.1 sign-off of make signoff.
.PHONY: ci-bench-eco1
ci-bench-eco1: $(ECO1)/design.json
	signoff run -j $(THREADS) signoff/ese_top_eco1.toml --only lock,design,bench,coverage --out build/signoff/ci_bench_eco1

ci: ci-bench-eco1

# CI: the 1.0 top's chain plan with the scan flops that the patched
# synthesis adds over the 1.0 synthesis, all on its longest chain
.PHONY: eco1-ci-chains
eco1-ci-chains: $(TOP)/2_6_pdn.odb $(TILE)/3_1_chains.odb $(TOP)/1_synth.v $(TOP_ECO1)/1_synth.v
	ESE_CHECK_ODB=$(TOP)/2_6_pdn.odb ESE_TILE_ODB=$(TILE)/3_1_chains.odb ESE_CHAIN_PLAN=1 \
		ESE_ECO_NETLISTS="$(TOP)/1_synth.v $(TOP_ECO1)/1_synth.v" \
		$(TOP_RUN) scripts/check_chains.tcl 2>&1 | tee $(TOP_ECO1)/logs/check_chains_ci.log

# Run record of the ECO: clock arrival at the sinks of the flag's leaf in
# 1.0 and 1.1, every mode at SS and FF, and the picture with the ECO marked
.PHONY: eco1-record
eco1-record: $(TOP)/6_final.odb $(TOP_ECO1)/6_final.odb
	@mkdir -p $(TOP_ECO1)/leaf
	leaf=$$(awk '/^clock leaf/ {sub(",", "", $$3); print $$3}' $(TOP_ECO1)/reports/eco1_connections.rpt); \
	for release in 1v0:$(TOP) 1v1:$(TOP_ECO1); do \
		for mode in func shift capture; do \
			ESE_LEAF_ODB=$${release#*:}/6_final.odb ESE_LEAF_SPEF=$${release#*:}/6_final.spef ESE_LEAF_NET=$$leaf \
			ESE_MODE=$$mode $(TOP_RUN) eco/leaf_arrival.tcl > $(TOP_ECO1)/leaf/$${release%%:*}_$$mode.log 2>&1; \
		done; \
	done
	grep -h "^arrival" $(TOP_ECO1)/leaf/1v0_*.log > $(TOP_ECO1)/leaf/1v0.txt
	grep -h "^arrival" $(TOP_ECO1)/leaf/1v1_*.log > $(TOP_ECO1)/leaf/1v1.txt
	QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/image.tcl 2>&1 | tee $(TOP_ECO1)/logs/image.log
