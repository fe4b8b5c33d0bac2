# trc_top flow from synthesis to GDS

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/..)

# build folder, threads and inputs
TOP_BUILD ?= $(TOP_ROOT)/build/top
# The flow repeats exactly only at one thread count, and the release runs were built at 12
TOP_CORES ?= 12
TOP_SDC ?= $(TOP_ROOT)/constraints/trc_top_func.sdc
TOP_RTL ?= $(TOP_ROOT)/rtl/trc_pkg.sv \
  $(filter-out $(TOP_ROOT)/rtl/trc_pkg.sv $(TOP_ROOT)/rtl/trc_channel.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))

# The channel's views from its routed database: abstract, GDS and a Liberty view per corner. The placeholder
# of the planned size (make top-placeholder) can stand in through placement.
CHANNEL_VIEWS ?= $(TOP_ROOT)/build/channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/trc_channel.lef
CHANNEL_LIB ?= $(CHANNEL_VIEWS)/trc_channel_SS.lib
CHANNEL_FAST_LIB ?= $(CHANNEL_VIEWS)/trc_channel_FF.lib
CHANNEL_GDS ?= $(TOP_ROOT)/build/channel/9_final.gds

TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/trc_top/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SHIFT_SDC ?= $(TOP_ROOT)/constraints/trc_top_shift.sdc
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) NUM_CORES=$(TOP_CORES) \
  CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_LIB=$(CHANNEL_LIB) CHANNEL_FAST_LIB=$(CHANNEL_FAST_LIB)

# run one OpenROAD stage with its log
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) $(3) openroad -exit -no_init $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1)
	@echo "trc_top: $(2) done"
endef

.PHONY: top-placeholder top-synth top-floorplan top-pdn top-place top-scan top-repair \
  top-detail top-timing top-bumps top-early top-check top-clean top-cts top-global-route top-route \
  top-gds top-netlist-check top-signoff top-all top-spef top-clock-report top-bank-current \
  top-estimate-clock-report top-views

top-placeholder: $(TOP_BUILD)/placeholder/trc_channel.lef
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/global_place.odb
top-scan: $(TOP_BUILD)/scan.odb
top-repair: $(TOP_BUILD)/repair.odb
top-detail: $(TOP_BUILD)/placed.odb
top-timing: $(TOP_BUILD)/reports/placed_summary.txt
top-bumps: $(TOP_FLOW_DIR)/trc_top_bumps.toml

# placeholder channel views
$(TOP_BUILD)/placeholder/trc_channel.lef $(TOP_BUILD)/placeholder/trc_channel.lib: $(TOP_ROOT)/scripts/top_channel_placeholder.tcl
	tclsh $< $(TOP_BUILD)/placeholder

# Liberty views that give the dead-cell check its pin directions, any corner serving
TOP_DEAD_CELLS_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(CHANNEL_LIB)

# Synthesis in ORFS at the slow corner. DONT_USE_CELLS must be given here, since the platform sets it. The
# netlist is copied only after the dead-cell check passes, which fails on a cell whose outputs drive nothing
# (tests/cases/dead_cells/dead_buffer.v is a netlist that it rejects).
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(CHANNEL_LEF) $(CHANNEL_LIB) $(TOP_FLOW_DIR)/trc_top_config.mk
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/trc_top_config.mk WORK_HOME=$(TOP_BUILD)/orfs \
	  NUM_CORES=$(TOP_CORES) TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) \
	  CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_LIB=$(CHANNEL_LIB) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/synth.log; exit 1)
	@DEAD_CELLS_NETLIST=$(TOP_ORFS_RESULTS)/1_2_yosys.v DEAD_CELLS_TOP=trc_top DEAD_CELLS_LIBERTY="$(TOP_DEAD_CELLS_LIBERTY)" \
	  sta -no_init -exit $(TOP_ROOT)/scripts/check_dead_cells.tcl > $(TOP_BUILD)/logs/dead_cells.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/logs/dead_cells.log; exit 1)
	@grep "^dead cells: [0-9]" $(TOP_BUILD)/logs/dead_cells.log
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# own stages, a database after each
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(CHANNEL_LEF) $(TOP_FLOW_DIR)/trc_top_floorplan.tcl $(TOP_FLOW_DIR)/trc_top_setup.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_floorplan.tcl,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW_DIR)/trc_top_pdn.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_pdn.tcl,pdn)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/pdn.odb $(TOP_SDC) $(TOP_FLOW_DIR)/trc_top_place.tcl $(TOP_FLOW_DIR)/trc_top_constrain.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_place.tcl,global_place)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/global_place.odb $(TOP_FLOW_DIR)/trc_top_scan.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_scan.tcl,scan)

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW_DIR)/trc_top_repair.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_repair.tcl,repair)

# spare cells in clusters over the logic, fixed and dont_touch (flow/trc_spare_cells.tcl)
$(TOP_BUILD)/spares.odb: $(TOP_BUILD)/repair.odb $(TOP_FLOW_DIR)/trc_top_spares.tcl $(TOP_FLOW_DIR)/trc_top_spare_plan.tcl \
  $(TOP_FLOW_DIR)/trc_spare_cells.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_spares.tcl,spares)
	@grep "^spares:" $(TOP_BUILD)/logs/spares.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/spares.odb $(TOP_FLOW_DIR)/trc_top_detail.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_detail.tcl,detail)

$(TOP_BUILD)/reports/placed_summary.txt: $(TOP_BUILD)/placed.odb $(TOP_FLOW_DIR)/trc_top_timing.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_timing.tcl,timing)
	cat $@

# clock tree, then setup and hold repair at the slow corner and hold repair at the fast one
top-cts: $(TOP_BUILD)/cts_hold.odb

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(CHANNEL_LIB) $(TOP_FLOW_DIR)/trc_top_cts.tcl $(TOP_FLOW_DIR)/trc_top_clock.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_cts.tcl,cts)

# Stitch the top's chains again in the order of the clock tree, so that neighbours in a chain share their
# clock path and need no hold buffers in shift
$(TOP_BUILD)/scan_order.odb: $(TOP_BUILD)/cts.odb $(TOP_FLOW_DIR)/trc_top_scan_order.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_scan_order.tcl,scan_order)
	@grep "^scan order: chain . clock order" $(TOP_BUILD)/logs/scan_order.log

$(TOP_BUILD)/cts_repair.odb: $(TOP_BUILD)/scan_order.odb $(TOP_FLOW_DIR)/trc_top_cts_repair.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_cts_repair.tcl,cts_repair)

$(TOP_BUILD)/cts_hold.odb: $(TOP_BUILD)/cts_repair.odb $(CHANNEL_FAST_LIB) $(TOP_FLOW_DIR)/trc_top_cts_hold.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_cts_hold.tcl,cts_hold)

# clock balance at global route, global route with repair at the slow corner, then hold repair at the
# fast one in both modes
top-global-route: $(TOP_BUILD)/clock_guides.odb

$(TOP_BUILD)/clock_route.odb: $(TOP_BUILD)/cts_hold.odb $(TOP_FLOW_DIR)/trc_top_clock_route.tcl $(TOP_FLOW_DIR)/trc_top_clock.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_route.tcl,clock_route)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/clock_route.odb $(TOP_FLOW_DIR)/trc_top_global_route.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_global_route.tcl,global_route)
	@grep -A12 "Final congestion report" $(TOP_BUILD)/logs/global_route.log | tail -3

# the clock layers given back to the inner clock nets that the global route stage's repair moved off them,
# then the leaves balanced to their clock's median at the fast corner (trc_top_leaf_balance.tcl)
$(TOP_BUILD)/route_guides.odb: $(TOP_BUILD)/global_route.odb $(TOP_FLOW_DIR)/trc_top_clock_guides.tcl \
  $(TOP_ROOT)/scripts/top_clock_layers.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_guides.tcl,route_guides_route,CLOCK_GUIDES_STEP=route CLOCK_GUIDES_INPUT=global_route CLOCK_GUIDES_OUTPUT=route_guides)
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_guides.tcl,route_guides_apply,CLOCK_GUIDES_STEP=apply CLOCK_GUIDES_INPUT=global_route CLOCK_GUIDES_OUTPUT=route_guides)
	@grep "^clock guides:" $(TOP_BUILD)/logs/route_guides_apply.log

$(TOP_BUILD)/leaf_balance.odb: $(TOP_BUILD)/route_guides.odb $(CHANNEL_FAST_LIB) $(TOP_FLOW_DIR)/trc_top_leaf_balance.tcl \
  $(TOP_FLOW_DIR)/trc_top_clock.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_leaf_balance.tcl,leaf_balance)
	@grep "^leaf balance:" $(TOP_BUILD)/logs/leaf_balance.log | grep -v "leaf balance: \(early\|late\) leaf" || true

$(TOP_BUILD)/global_route_hold.odb: $(TOP_BUILD)/leaf_balance.odb $(TOP_FLOW_DIR)/trc_top_global_route_hold.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_global_route_hold.tcl,global_route_hold)

$(TOP_BUILD)/global_route_shift.odb: $(TOP_BUILD)/global_route_hold.odb $(TOP_SHIFT_SDC) \
  $(TOP_FLOW_DIR)/trc_top_global_route_shift.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_global_route_shift.tcl,global_route_shift)

# the full route's guides for the inner clock nets that the incremental reroutes moved off the clock layers,
# in three sessions (route, apply, report), then the clock layer check on the result
$(TOP_BUILD)/clock_guides.odb: $(TOP_BUILD)/global_route_shift.odb $(TOP_FLOW_DIR)/trc_top_clock_guides.tcl \
  $(TOP_ROOT)/scripts/top_clock_layers.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_guides.tcl,clock_guides_route,CLOCK_GUIDES_STEP=route)
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_guides.tcl,clock_guides_apply,CLOCK_GUIDES_STEP=apply)
	@grep "^clock guides:" $(TOP_BUILD)/logs/clock_guides_apply.log
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_guides.tcl,clock_guides_report,CLOCK_GUIDES_STEP=report)
	@grep "worst slack" $(TOP_BUILD)/logs/clock_guides_report.log
	$(TOP_ENV) CLOCK_LAYERS_DB=$@ openroad -exit -no_init $(TOP_ROOT)/scripts/top_clock_layers.tcl \
	  > $(TOP_BUILD)/logs/clock_layers.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/clock_layers.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/clock_layers.log

# detailed route, fill, final database, DEF and netlist, and the netlist's own check
top-route: $(TOP_BUILD)/final.odb top-netlist-check

$(TOP_BUILD)/detail_route.odb: $(TOP_BUILD)/clock_guides.odb $(TOP_FLOW_DIR)/trc_top_detail_route.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_detail_route.tcl,detail_route)
	@grep "Number of violations" $(TOP_BUILD)/logs/detail_route.log | tail -1

# timing ECO on the routed database: setup at the slow corner, then hold at the fast one, then the slew and
# capacitance limits at the slow corner again, each on the parasitics extracted from the stage before
$(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb $(TOP_FLOW_DIR)/trc_top_parasitics.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_parasitics.tcl,parasitics_$*,TOP_PARASITICS_STAGE=$* TOP_PARASITICS_REPORT=1)
	@grep -A1 "^parasitics:\|^worst slack" $(TOP_BUILD)/logs/parasitics_$*.log | grep -v "^--" || true

$(TOP_BUILD)/eco_setup.odb: $(TOP_BUILD)/detail_route.spef $(TOP_FLOW_DIR)/trc_top_eco.tcl $(TOP_FLOW_DIR)/trc_eco_route.tcl \
  $(TOP_FLOW_DIR)/trc_top_view_pins.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_eco.tcl,eco_setup,TOP_ECO_STEP=setup)

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/eco_setup.spef $(TOP_FLOW_DIR)/trc_top_eco.tcl $(TOP_FLOW_DIR)/trc_eco_route.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_eco.tcl,eco_hold,TOP_ECO_STEP=hold)

# hold in scan shift mode, at FF and then at SS
$(TOP_BUILD)/eco_shift_ff.odb: $(TOP_BUILD)/eco_hold.spef $(TOP_SHIFT_SDC) $(TOP_FLOW_DIR)/trc_top_eco.tcl \
  $(TOP_FLOW_DIR)/trc_eco_route.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_eco.tcl,eco_shift_ff,TOP_ECO_STEP=shift_ff)

$(TOP_BUILD)/eco_shift_ss.odb: $(TOP_BUILD)/eco_shift_ff.spef $(TOP_SHIFT_SDC) $(TOP_FLOW_DIR)/trc_top_eco.tcl \
  $(TOP_FLOW_DIR)/trc_eco_route.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_eco.tcl,eco_shift_ss,TOP_ECO_STEP=shift_ss)

$(TOP_BUILD)/eco_limits.odb: $(TOP_BUILD)/eco_shift_ss.spef $(TOP_FLOW_DIR)/trc_top_eco.tcl $(TOP_FLOW_DIR)/trc_eco_route.tcl $(TOP_FLOW_DIR)/trc_top_power.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_eco.tcl,eco_limits,TOP_ECO_STEP=limits)

$(TOP_BUILD)/fill.odb: $(TOP_BUILD)/eco_limits.odb $(TOP_FLOW_DIR)/trc_top_fill.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_fill.tcl,fill)

# The partitions' clock band behind their clk_core pins, from a flat session of the filled top with the
# partition's netlist and extraction at SS
TOP_CHANNEL_NETLIST ?= $(CHANNEL_VIEWS)/trc_channel.v
TOP_CHANNEL_SPEF ?= $(CHANNEL_VIEWS)/trc_channel.spef
$(TOP_BUILD)/partition_band.txt: $(TOP_BUILD)/fill.spef $(TOP_CHANNEL_NETLIST) $(TOP_CHANNEL_SPEF) \
  $(TOP_ROOT)/scripts/top_partition_band.tcl $(TOP_ROOT)/scripts/top_clock_session.tcl
	cd $(TOP_ROOT) && FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=$(TOP_BUILD)/fill.v FLAT_TOP_SPEF=$< \
	  FLAT_CHANNEL_NETLIST=$(TOP_CHANNEL_NETLIST) FLAT_CHANNEL_SPEF=$(TOP_CHANNEL_SPEF) \
	  FLAT_WORK=$(TOP_BUILD)/reports/band PARTITION_BAND=$@ \
	  sta -no_splash -threads 1 -exit scripts/top_partition_band.tcl > $(TOP_BUILD)/logs/partition_band.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/partition_band.log; exit 1)
	@grep "^partition band: clk" $(TOP_BUILD)/logs/partition_band.log
	@tail -n 1 $(TOP_BUILD)/logs/partition_band.log | grep -q ": PASS" || (rm -f $@; exit 1)

# Trim the clock's skew across both levels by Vt swaps on the filled database's extraction; the wires stand
$(TOP_BUILD)/clock_trim.odb: $(TOP_BUILD)/fill.spef $(TOP_BUILD)/partition_band.txt $(TOP_FLOW_DIR)/trc_top_clock_trim.tcl \
  $(TOP_FLOW_DIR)/trc_top_clock.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_clock_trim.tcl,clock_trim)
	@grep "^clock trim:" $(TOP_BUILD)/logs/clock_trim.log | tail -3

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/clock_trim.odb $(TOP_FLOW_DIR)/trc_top_final.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_final.tcl,final)

top-netlist-check: $(TOP_BUILD)/final.odb
	$(TOP_ENV) CHECK_DB=$< openroad -exit -no_init $(TOP_ROOT)/scripts/top_check_netlist.tcl

# GDS: the DEF streamed with the platform's layer map, the cells and the partition kept as instances of
# their GDS. The SRAMs have no GDS and stay empty cells. The .lyt names its LEFs relative to the DEF's
# folder, or the GDS loses its vias with only a warning.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(CHANNEL_LEF)
TOP_GDS_IN := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CHANNEL_GDS)
PYTHON_EXE ?= python3

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(CHANNEL_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(CHANNEL_GDS)
	@echo "trc_top: gds"
	@GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=trc_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1)
	@if grep -v "DEF UNITS does not match reader DBU\|Matches GDS_ALLOW_EMPTY" $(TOP_BUILD)/logs/gds.log | grep -qi "warn\|error"; then \
	  grep -i "warn\|error" $(TOP_BUILD)/logs/gds.log | head; rm -f $@; exit 1; fi

# Clock reports across both levels on a stage's global route estimate, to judge the tree before detailed
# routing; the estimate is written in ps, fF and kohm, and the partition's SPEF in ns, pF and ohm
TOP_ESTIMATE_STAGE ?= global_route_shift
top-estimate-clock-report: $(TOP_BUILD)/$(TOP_ESTIMATE_STAGE).odb
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_estimate.tcl,estimate_$(TOP_ESTIMATE_STAGE),TOP_ESTIMATE_STAGE=$(TOP_ESTIMATE_STAGE))
	python3 $(TOP_ROOT)/scripts/spef_units.py $(TOP_BUILD)/$(TOP_ESTIMATE_STAGE)_estimate.spef \
	  $(TOP_BUILD)/$(TOP_ESTIMATE_STAGE)_estimate_ns.spef
	@mkdir -p $(TOP_BUILD)/reports/flat_$(TOP_ESTIMATE_STAGE); status=0; for corner in SS FF; do \
	  cd $(TOP_ROOT) && FLAT_MODE=func FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(TOP_BUILD)/$(TOP_ESTIMATE_STAGE)_estimate.v \
	    FLAT_TOP_SPEF=$(TOP_BUILD)/$(TOP_ESTIMATE_STAGE)_estimate_ns.spef FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) \
	    FLAT_CHANNEL_SPEF=$(FLAT_CHANNEL_SPEF) FLAT_WORK=$(TOP_BUILD)/reports/flat_$(TOP_ESTIMATE_STAGE)/work \
	    sta -no_splash -threads 1 -exit scripts/top_clock_tree.tcl \
	    > $(TOP_BUILD)/reports/flat_$(TOP_ESTIMATE_STAGE)/top_clock_tree_func_$$corner.rpt 2>&1 || status=1; \
	  tail -n 1 $(TOP_BUILD)/reports/flat_$(TOP_ESTIMATE_STAGE)/top_clock_tree_func_$$corner.rpt; done; exit $$status

# the top's views for the chip: abstract, and a Liberty view a corner, each corner in a session of its own
TOP_VIEW_DIR := $(TOP_BUILD)/views
top-views: $(TOP_VIEW_DIR)/trc_top.lef $(TOP_VIEW_DIR)/trc_top_SS.lib $(TOP_VIEW_DIR)/trc_top_TT.lib \
  $(TOP_VIEW_DIR)/trc_top_FF.lib

$(TOP_VIEW_DIR)/trc_top.lef: $(TOP_BUILD)/final.odb $(TOP_FLOW_DIR)/trc_top_abstract.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_abstract.tcl,abstract)

$(TOP_VIEW_DIR)/trc_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_FLOW_DIR)/trc_top_liberty.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/trc_top_liberty.tcl,liberty_$*,TOP_VIEW_CORNER=$* \
	  $(if $(filter TT,$*),CHANNEL_LIB=$(CHANNEL_VIEWS)/trc_channel_TT.lib))

# parasitics of the routed top, for the flat clock reports across both levels
top-spef: $(TOP_BUILD)/final.spef

# insertion, skew and cross-ratio arrivals across both levels (flow/trc_flat.mk)
top-clock-report: flat-clock-report

top-bank-current: $(TOP_BUILD)/final.odb
	cd $(TOP_ROOT) && CHECK_DB=$< IR_DIR=$(TOP_BUILD)/signoff/ir openroad -exit -no_init scripts/top_bank_current.tcl

top-all: top-gds top-netlist-check

# full sign-off of the routed top, after the partition's own
top-signoff: $(TOP_BUILD)/final.gds
	cd $(TOP_ROOT) && signoff run signoff/trc_top.toml --out $(TOP_BUILD)/signoff -j $(TOP_CORES)

# bump feed points for sign-off's power sources; the generated file is kept with the flow
$(TOP_FLOW_DIR)/trc_top_bumps.toml: $(TOP_BUILD)/pdn.odb $(TOP_ROOT)/scripts/top_bumps.tcl
	$(TOP_ENV) BUMPS_TOML=$@ openroad -exit -no_init $(TOP_ROOT)/scripts/top_bumps.tcl

# constraints and taps on the placed database
top-early: $(TOP_BUILD)/placed.odb
	cd $(TOP_ROOT) && signoff run signoff/trc_top.toml -j $(TOP_CORES) --early $< --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/synth.v

# floorplan, pin, keep-out, size, scan and spare targets on the placed database, or on the one that
# TOP_CHECK_DB names
TOP_CHECK_DB ?= $(TOP_BUILD)/placed.odb
top-check: $(TOP_CHECK_DB)
	cd $(TOP_ROOT) && $(TOP_ENV) CHECK_DB=$< openroad -exit -no_init scripts/top_check_floorplan.tcl
