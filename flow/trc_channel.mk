# trc_channel build, from synthesis to GDS, views and sign-off

FLOW_HOME ?= /opt/orfs/flow
CHANNEL_BUILD := build/channel
# The flow repeats exactly only at one thread count, and the committed views (views/, compared by sign-off's
# rebuilt check) were built at 6. A build at 12 threads gave other views in the release run of 2694ff4.
CHANNEL_CORES ?= 6
CHANNEL_SIGNOFF_CORES ?= $(CHANNEL_CORES)
CHANNEL_ORFS := $(CHANNEL_BUILD)/orfs
CHANNEL_SYNTH_RESULTS := $(CHANNEL_ORFS)/results/asap7/trc_channel/base
CHANNEL_LOGS := $(CHANNEL_BUILD)/logs
CHANNEL_OPENROAD := openroad -no_init -exit -threads $(CHANNEL_CORES)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CHANNEL_COMMON := flow/trc_channel_settings.tcl flow/trc_channel_setup.tcl constraints/trc_channel_func.sdc

# run one openroad stage, keep its log and show its end on failure
define channel_stage
	@mkdir -p $(CHANNEL_LOGS)
	@echo "channel: $(1)"
	@$(CHANNEL_OPENROAD) flow/trc_channel_$(1).tcl > $(CHANNEL_LOGS)/$(1).log 2>&1 || (tail -30 $(CHANNEL_LOGS)/$(1).log; exit 1)
endef

.PHONY: channel-synth channel-floorplan channel-global-place channel-place channel-report channel-check channel-check-spares-bad \
  channel-check-global channel-early channel-ci channel-clean channel-cts channel-global-route channel-route \
  channel-gds channel-views channel-clock-report channel-signoff channel-all

# synthesis
channel-synth: $(CHANNEL_BUILD)/1_synth.v

# Liberty views that give the dead-cell check its pin directions, any corner serving
CHANNEL_DEAD_CELLS_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)

# The netlist is copied only after the dead-cell check passes, which fails on a cell whose outputs drive
# nothing (tests/cases/dead_cells/dead_buffer.v is a netlist that it rejects).
$(CHANNEL_BUILD)/1_synth.v: $(wildcard rtl/*.sv) constraints/trc_channel_func.sdc flow/trc_channel_config.mk
	@mkdir -p $(CHANNEL_LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/trc_channel_config.mk) \
	  WORK_HOME=$(abspath $(CHANNEL_ORFS)) NUM_CORES=$(CHANNEL_CORES) clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/trc_channel_config.mk) \
	  WORK_HOME=$(abspath $(CHANNEL_ORFS)) NUM_CORES=$(CHANNEL_CORES) DONT_USE_CELLS='$(CHANNEL_DONT_USE)' synth \
	  > $(CHANNEL_LOGS)/1_synth.log 2>&1 || (tail -30 $(CHANNEL_LOGS)/1_synth.log; exit 1)
	@DEAD_CELLS_NETLIST=$(CHANNEL_SYNTH_RESULTS)/1_2_yosys.v DEAD_CELLS_TOP=trc_channel \
	  DEAD_CELLS_LIBERTY="$(CHANNEL_DEAD_CELLS_LIBERTY)" sta -no_init -exit scripts/check_dead_cells.tcl \
	  > $(CHANNEL_LOGS)/dead_cells.log 2>&1 || (tail -30 $(CHANNEL_LOGS)/dead_cells.log; exit 1)
	@grep "^dead cells: [0-9]" $(CHANNEL_LOGS)/dead_cells.log
	cp $(CHANNEL_SYNTH_RESULTS)/1_2_yosys.v $@
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +trc_channel$$|Chip area for top" $(CHANNEL_ORFS)/reports/asap7/trc_channel/base/synth_stat.txt

# floorplan, power grid, taps and scan swap
channel-floorplan: $(CHANNEL_BUILD)/4_2_scan_swap.odb

$(CHANNEL_BUILD)/2_floorplan.odb: $(CHANNEL_BUILD)/1_synth.v flow/trc_channel_floorplan.tcl $(CHANNEL_COMMON)
	$(call channel_stage,floorplan)

$(CHANNEL_BUILD)/3_pdn.odb: $(CHANNEL_BUILD)/2_floorplan.odb flow/trc_channel_pdn.tcl
	$(call channel_stage,pdn)

$(CHANNEL_BUILD)/4_1_taps.odb: $(CHANNEL_BUILD)/3_pdn.odb flow/trc_channel_taps.tcl
	$(call channel_stage,taps)

$(CHANNEL_BUILD)/4_2_scan_swap.odb: $(CHANNEL_BUILD)/4_1_taps.odb flow/trc_channel_scan_swap.tcl
	$(call channel_stage,scan_swap)

# global placement and scan stitching
channel-global-place: $(CHANNEL_BUILD)/5_2_scan_stitch.odb

$(CHANNEL_BUILD)/5_1_global_place.odb: $(CHANNEL_BUILD)/4_2_scan_swap.odb flow/trc_channel_global_place.tcl
	$(call channel_stage,global_place)

$(CHANNEL_BUILD)/5_2_scan_stitch.odb: $(CHANNEL_BUILD)/5_1_global_place.odb flow/trc_channel_scan_stitch.tcl
	$(call channel_stage,scan_stitch)

# repair and detailed placement
channel-place: $(CHANNEL_BUILD)/5_5_detail_place.odb channel-report channel-check

$(CHANNEL_BUILD)/5_3_resize.odb: $(CHANNEL_BUILD)/5_2_scan_stitch.odb flow/trc_channel_resize.tcl
	$(call channel_stage,resize)

# spare cells in clusters over the logic, fixed and dont_touch (flow/trc_spare_cells.tcl)
$(CHANNEL_BUILD)/5_4_spares.odb: $(CHANNEL_BUILD)/5_3_resize.odb flow/trc_channel_spares.tcl flow/trc_spare_cells.tcl
	$(call channel_stage,spares)
	@grep "^spares:" $(CHANNEL_LOGS)/spares.log

$(CHANNEL_BUILD)/5_5_detail_place.odb: $(CHANNEL_BUILD)/5_4_spares.odb flow/trc_channel_detail_place.tcl
	$(call channel_stage,detail_place)

# reports and checks
channel-report: $(CHANNEL_BUILD)/5_5_detail_place.odb
	$(call channel_stage,report)
	@head -8 $(CHANNEL_BUILD)/reports/5_5_detail_place_timing.rpt

channel-check: $(CHANNEL_BUILD)/5_5_detail_place.odb
	$(CHANNEL_OPENROAD) scripts/check_floorplan.tcl

channel-check-global: $(CHANNEL_BUILD)/5_4_spares.odb
	CHECK_PLACED_DB=$(CHANNEL_BUILD)/5_4_spares.odb $(CHANNEL_OPENROAD) scripts/check_floorplan.tcl

channel-early: $(CHANNEL_BUILD)/5_5_detail_place.odb
	signoff run signoff/trc_channel.toml --early $(CHANNEL_BUILD)/5_5_detail_place.odb --out $(CHANNEL_BUILD)/early

# The spare check must reject a database whose spares are broken (tests/cases/spares/break_spares.tcl): its
# three spare items (mix, ties and keeping, distance) fail there
channel-check-spares-bad: $(CHANNEL_BUILD)/5_4_spares.odb
	GOOD_DB=$< BAD_DB=$(CHANNEL_BUILD)/spares_bad.odb $(CHANNEL_OPENROAD) tests/cases/spares/break_spares.tcl \
	  > $(CHANNEL_LOGS)/spares_bad.log 2>&1 || (tail -20 $(CHANNEL_LOGS)/spares_bad.log; exit 1)
	CHECK_PLACED_DB=$(CHANNEL_BUILD)/spares_bad.odb $(CHANNEL_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHANNEL_LOGS)/spares_bad_check.log 2>&1; test $$? -ne 0
	@grep "^FAIL.*spare" $(CHANNEL_LOGS)/spares_bad_check.log
	@test `grep -c "^FAIL.*spare" $(CHANNEL_LOGS)/spares_bad_check.log` -eq 3
	@echo "spare check: the broken database fails as it must"

# CI: through global placement, its repair and the spare cells, with the floorplan, scan and spare check, the
# spare check's failure on a broken database and the early sign-off on that database
channel-ci: channel-check-global channel-check-spares-bad
	signoff run signoff/trc_channel.toml --early $(CHANNEL_BUILD)/5_4_spares.odb --out $(CHANNEL_BUILD)/early_global

# clock tree, then setup and hold repair at the slow corner and hold repair at the fast one
channel-cts: $(CHANNEL_BUILD)/6_3_cts_hold.odb

$(CHANNEL_BUILD)/6_1_cts.odb: $(CHANNEL_BUILD)/5_5_detail_place.odb flow/trc_channel_cts.tcl
	$(call channel_stage,cts)

$(CHANNEL_BUILD)/6_2_cts_repair.odb: $(CHANNEL_BUILD)/6_1_cts.odb flow/trc_channel_cts_repair.tcl
	$(call channel_stage,cts_repair)

$(CHANNEL_BUILD)/6_3_cts_hold.odb: $(CHANNEL_BUILD)/6_2_cts_repair.odb flow/trc_channel_cts_hold.tcl
	$(call channel_stage,cts_hold)

# global route with repair at both corners, and hold repair in scan shift
channel-global-route: $(CHANNEL_BUILD)/7_3_global_route_shift.odb

$(CHANNEL_BUILD)/7_1_global_route.odb: $(CHANNEL_BUILD)/6_3_cts_hold.odb flow/trc_channel_global_route.tcl
	$(call channel_stage,global_route)
	@grep -a -A10 "Final congestion report" $(CHANNEL_LOGS)/global_route.log | tail -1

$(CHANNEL_BUILD)/7_2_global_route_hold.odb: $(CHANNEL_BUILD)/7_1_global_route.odb flow/trc_channel_global_route_hold.tcl
	$(call channel_stage,global_route_hold)

$(CHANNEL_BUILD)/7_3_global_route_shift.odb: $(CHANNEL_BUILD)/7_2_global_route_hold.odb flow/trc_channel_global_route_shift.tcl
	$(call channel_stage,global_route_shift)

# detailed route, fill, final database, DEF and netlist
channel-route: $(CHANNEL_BUILD)/9_final.odb

$(CHANNEL_BUILD)/8_1_detail_route.odb: $(CHANNEL_BUILD)/7_3_global_route_shift.odb flow/trc_channel_detail_route.tcl
	$(call channel_stage,detail_route)
	@grep -a "Number of violations" $(CHANNEL_LOGS)/detail_route.log | tail -1

# hold ECO at the fast corner on the routed database's extraction, for the few paths that the extraction
# reads worse than the global route did
$(CHANNEL_BUILD)/8_1_detail_route.spef: $(CHANNEL_BUILD)/8_1_detail_route.odb flow/trc_channel_parasitics.tcl
	$(call channel_stage,parasitics)

# clock trim by Vt swaps at SS on the same extraction, for a gated subtree that routing left late
$(CHANNEL_BUILD)/8_2_clock_trim.odb: $(CHANNEL_BUILD)/8_1_detail_route.spef flow/trc_channel_clock_trim.tcl
	$(call channel_stage,clock_trim)
	@grep -a "^clock trim:.*\(ends\|swapped\)" $(CHANNEL_LOGS)/clock_trim.log

# its second pass at FF, where the clock gate of the late subtree may take a faster Vt too
$(CHANNEL_BUILD)/8_2_clock_trim_fast.odb: $(CHANNEL_BUILD)/8_2_clock_trim.odb flow/trc_channel_clock_trim_fast.tcl \
  flow/trc_channel_clock_trim.tcl
	$(call channel_stage,clock_trim_fast)
	@grep -a "^clock trim:.*\(ends\|swapped\)" $(CHANNEL_LOGS)/clock_trim_fast.log

$(CHANNEL_BUILD)/8_3_eco_hold.odb: $(CHANNEL_BUILD)/8_2_clock_trim_fast.odb flow/trc_channel_eco_hold.tcl flow/trc_eco_route.tcl
	$(call channel_stage,eco_hold)
	@grep -a "^eco:\|worst slack" $(CHANNEL_LOGS)/eco_hold.log

$(CHANNEL_BUILD)/8_4_fill.odb: $(CHANNEL_BUILD)/8_3_eco_hold.odb flow/trc_channel_fill.tcl
	$(call channel_stage,fill)

$(CHANNEL_BUILD)/9_final.odb: $(CHANNEL_BUILD)/8_4_fill.odb flow/trc_channel_final.tcl
	$(call channel_stage,final)

# GDS: the DEF streamed with the platform's layer map, cells kept as instances of the kit's GDS. The .lyt names
# its LEFs relative to the DEF's folder, or the GDS loses its vias with only a warning.
CHANNEL_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHANNEL_LEFS := $(CHANNEL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHANNEL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHANNEL_CELL_GDS := $(foreach vt,L R SL,$(CHANNEL_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

channel-gds: $(CHANNEL_BUILD)/9_final.gds

$(CHANNEL_BUILD)/klayout.lyt: $(CHANNEL_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CHANNEL_LEFS) --reference-dir $(CHANNEL_BUILD)

$(CHANNEL_BUILD)/9_final.gds: $(CHANNEL_BUILD)/9_final.odb $(CHANNEL_BUILD)/klayout.lyt
	@echo "channel: gds"
	@klayout -zz -rd design_name=trc_channel -rd in_def=$(CHANNEL_BUILD)/9_final.def \
	  -rd in_files="$(CHANNEL_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(CHANNEL_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CHANNEL_LOGS)/gds.log 2>&1 || (tail -30 $(CHANNEL_LOGS)/gds.log; rm -f $@; exit 1)
	@if grep -v "DEF UNITS does not match reader DBU" $(CHANNEL_LOGS)/gds.log | grep -qi "warn\\|error"; then \
	  grep -i "warn\\|error" $(CHANNEL_LOGS)/gds.log | head; rm -f $@; exit 1; fi

# views for the top: abstract, netlist and SPEF, then one Liberty a corner, each in a session of its own
CHANNEL_VIEW_DIR := $(CHANNEL_BUILD)/views
channel-views: $(CHANNEL_VIEW_DIR)/trc_channel_SS.lib $(CHANNEL_VIEW_DIR)/trc_channel_TT.lib $(CHANNEL_VIEW_DIR)/trc_channel_FF.lib

$(CHANNEL_VIEW_DIR)/trc_channel.spef: $(CHANNEL_BUILD)/9_final.odb flow/trc_channel_views.tcl
	$(call channel_stage,views)

$(CHANNEL_VIEW_DIR)/trc_channel_%.lib: $(CHANNEL_VIEW_DIR)/trc_channel.spef flow/trc_channel_liberty.tcl
	@echo "channel: liberty $*"
	@CHANNEL_CORNER=$* $(CHANNEL_OPENROAD) flow/trc_channel_liberty.tcl > $(CHANNEL_LOGS)/liberty_$*.log 2>&1 \
	  || (tail -30 $(CHANNEL_LOGS)/liberty_$*.log; exit 1)

# clock insertion, skew and cross-ratio arrivals on the routed database with its extracted parasitics, at both
# corners; the shell variable status ends as 1 if one report fails
CHANNEL_CLOCK_REPORTS = mkdir -p $(CHANNEL_BUILD)/reports; status=0; \
  for corner in SS FF; do for report in clock_tree clock_cross_ratio; do \
    CLOCK_CORNER=$$corner CLOCK_DB=$(CHANNEL_BUILD)/9_final.odb CLOCK_PARASITICS=$(CHANNEL_VIEW_DIR)/trc_channel.spef \
      $(CHANNEL_OPENROAD) scripts/$$report.tcl > $(CHANNEL_BUILD)/reports/$${report}_$$corner.rpt 2>&1 || status=1; \
    tail -1 $(CHANNEL_BUILD)/reports/$${report}_$$corner.rpt; done; done

channel-clock-report: $(CHANNEL_VIEW_DIR)/trc_channel.spef
	@$(CHANNEL_CLOCK_REPORTS); exit $$status

# full sign-off of the routed partition, then the clock reports, which run whatever the verdict
# (sign-off compares every committed view with the built one, so all three corners are built first)
channel-signoff: $(CHANNEL_BUILD)/9_final.gds channel-views
	@signoff run signoff/trc_channel.toml --out $(CHANNEL_BUILD)/signoff -j $(CHANNEL_SIGNOFF_CORES); verdict=$$?; \
	  $(CHANNEL_CLOCK_REPORTS); [ $$verdict -eq 0 ] && [ $$status -eq 0 ]

channel-all: channel-gds channel-views channel-clock-report

channel-clean:
	rm -rf $(CHANNEL_BUILD)
