# Amadora-TRC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CORES ?= 8

# Give unchanged sources back their dates, so that only stages whose inputs changed are redone
$(shell python3 scripts/keep_dates.py)

include flow/trc_channel.mk
include flow/trc_top.mk
include flow/trc_flat.mk

# scripts that make calls find the flow scripts' platforms there too
export FLOW_HOME

.PHONY: help ci floorplan-final mutants-channel handoff-views handoff handoff-sdc model-test cases check-cases bench bench-top bench-channel mutants coverage \
  coverage-top coverage-channel \
  early early-top fourstate scan-flush vt-share vt-share-bad top-picture signoff power-breakdown top-hold-buffers

help:
	@echo "make ci          checks run on every landing (see .ci/run)"
	@echo "make signoff     rebuild every level from the sources and run the sign-off and own checks"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make channel-place / top-detail   flows through placement"
	@echo "make channel-all / channel-signoff   the partition to GDS and views, and its sign-off"
	@echo "make handoff-views   copy the partition's LEF, Liberty and pin order into views/"
	@echo "make top-all / top-signoff   the top to GDS with the netlist check, and its sign-off"
	@echo "make flat-timing / flat-clock-report   both levels timed flat; insertion, skew and cross-ratio across them"
	@echo "make top-estimate-clock-report   the flat clock reports on a stage's global route estimate"
	@echo "make floorplan-final   floorplan, scan and spare checks of both final databases"
	@echo "make scan-flush / vt-share / top-bank-current / top-hold-buffers / power-breakdown   own checks and reports"
	@echo "make top-picture   the README's placement picture from both final databases"
	@echo "make top-views / handoff   the top's LEF and Liberty views; every hand-off view in build/handoff"

# reference model
model-test:
	python3 model/test_trc_model.py

cases:
	python3 model/make_cases.py

check-cases:
	python3 model/make_cases.py --check

# testbench on the RTL, at both levels
bench: bench-top bench-channel

bench-top:
	signoff run signoff/trc_top.toml -j $(CORES) --only lock,design,bench --out build/signoff/bench_top

bench-channel:
	signoff run signoff/trc_channel.toml -j $(CORES) --only lock,design,bench --out build/signoff/bench_channel

# mutants and coverage of the bench
mutants: mutants-top mutants-channel

mutants-top:
	signoff run signoff/trc_top.toml -j $(CORES) --only design,bench,mutants --out build/signoff/mutants_top

mutants-channel:
	signoff run signoff/trc_channel.toml -j $(CORES) --only design,bench,mutants --out build/signoff/mutants_channel

coverage: coverage-top coverage-channel

coverage-top:
	signoff run signoff/trc_top.toml -j $(CORES) --only design,bench,coverage --out build/signoff/coverage_top

coverage-channel:
	signoff run signoff/trc_channel.toml -j $(CORES) --only design,bench,coverage --out build/signoff/coverage_channel

# constraints of the top on its netlist synthesized against the committed partition views
early-top:
	$(MAKE) top-synth CHANNEL_VIEWS=$(CURDIR)/views TOP_CORES=$(CORES)
	signoff run signoff/trc_top.toml -j $(CORES) --early $(TOP_BUILD)/synth.v -D channel_views=views \
	  --out build/signoff/early_top

# copy the partition's hand-off views into views/, which the top's early runs and CI read
handoff-views: channel-views
	cp build/channel/views/trc_channel.lef build/channel/views/trc_channel_SS.lib \
	  build/channel/views/trc_channel_TT.lib build/channel/views/trc_channel_FF.lib \
	  build/channel/trc_channel_pin_order.txt views/

# hand-off views of both levels: GDS, netlist, SPEF and the SDC of both modes at each corner, and the partition's
# LEF, Liberty views and south-edge pin order
# hand-off of both levels: routed database, GDS, netlist, SPEF (the kit's one extraction set serves every
# corner) and the SDC of both modes at each corner; LEF and Liberty views at SS, TT and FF; and the pin order,
# written from the placed pins of each final database
HANDOFF := build/handoff
handoff: channel-views top-views $(CHANNEL_BUILD)/9_final.gds $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.spef
	mkdir -p $(HANDOFF)/trc_channel $(HANDOFF)/trc_top
	cp flow/trc_handoff_readme.txt $(HANDOFF)/README.txt
	cp $(CHANNEL_BUILD)/9_final.odb $(HANDOFF)/trc_channel/trc_channel.odb
	cp $(CHANNEL_BUILD)/9_final.gds $(HANDOFF)/trc_channel/trc_channel.gds
	cp $(CHANNEL_VIEW_DIR)/trc_channel.lef $(CHANNEL_VIEW_DIR)/trc_channel_{SS,TT,FF}.lib $(CHANNEL_VIEW_DIR)/trc_channel.v \
	  $(CHANNEL_VIEW_DIR)/trc_channel.spef $(HANDOFF)/trc_channel/
	DB=$(CHANNEL_BUILD)/9_final.odb PIN_ORDER=$(HANDOFF)/trc_channel/trc_channel_pin_order.txt \
	  openroad -exit -no_init scripts/pin_order.tcl > $(HANDOFF)/pin_order_trc_channel.log 2>&1 \
	  || (tail -5 $(HANDOFF)/pin_order_trc_channel.log; exit 1)
	cp $(TOP_BUILD)/final.odb $(HANDOFF)/trc_top/trc_top.odb
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/trc_top/trc_top.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/trc_top/trc_top.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/trc_top/trc_top.spef
	cp $(TOP_VIEW_DIR)/trc_top.lef $(TOP_VIEW_DIR)/trc_top_{SS,TT,FF}.lib $(HANDOFF)/trc_top/
	DB=$(TOP_BUILD)/final.odb PIN_ORDER=$(HANDOFF)/trc_top/trc_top_pin_order.txt \
	  openroad -exit -no_init scripts/pin_order.tcl > $(HANDOFF)/pin_order_trc_top.log 2>&1 \
	  || (tail -5 $(HANDOFF)/pin_order_trc_top.log; exit 1)
	$(MAKE) --no-print-directory handoff-sdc

# Hand-off SDC of each level, mode and corner, with every mean-arrival reference resolved on the hand-off netlist
# and SPEF, then timed in plain OpenSTA against sign-off's own figures within 1 ps. Sign-off must have run on both
# levels, since its figures and its copies of the sequential Liberty are read.
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LEF := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_JOBS ?= 3
handoff-sdc:
	python3 scripts/check_handoff_sdc.py --level trc_channel --write 'constraints/trc_channel_{mode}.sdc' \
	  --sdc '$(HANDOFF)/trc_channel/trc_channel_{mode}_{corner}.sdc' \
	  --netlist $(HANDOFF)/trc_channel/trc_channel.v --spef $(HANDOFF)/trc_channel/trc_channel.spef \
	  --kit $(HANDOFF_KIT) --lef-dir $(HANDOFF_LEF) --vt RVT LVT SLVT --sequential $(CHANNEL_BUILD)/signoff/liberty \
	  --signoff $(CHANNEL_BUILD)/signoff/timing --work $(HANDOFF)/sdc_logs/trc_channel --jobs $(HANDOFF_JOBS) \
	  --table $(HANDOFF)/trc_channel/sdc_check.txt
	python3 scripts/check_handoff_sdc.py --level trc_top --write 'constraints/trc_top_{mode}.sdc' \
	  --sdc '$(HANDOFF)/trc_top/trc_top_{mode}_{corner}.sdc' \
	  --netlist $(HANDOFF)/trc_top/trc_top.v --spef $(HANDOFF)/trc_top/trc_top.spef \
	  --kit $(HANDOFF_KIT) --lef-dir $(HANDOFF_LEF) --vt RVT LVT SLVT --sequential $(TOP_BUILD)/signoff/liberty \
	  --macro-lib '$(HANDOFF)/trc_channel/trc_channel_{corner}.lib' --macro-lef $(HANDOFF)/trc_channel/trc_channel.lef \
	  --signoff $(TOP_BUILD)/signoff/timing --work $(HANDOFF)/sdc_logs/trc_top --jobs $(HANDOFF_JOBS) \
	  --table $(HANDOFF)/trc_top/sdc_check.txt

early: channel-ci early-top

# four-state reset and divider phase run
fourstate:
	scripts/run_fourstate.sh

# scan shift through every chain of the final databases of both levels
scan-flush: $(CHANNEL_BUILD)/9_final.odb $(TOP_BUILD)/final.odb
	scripts/run_scan_flush.sh --build build/scan/final --chain-list $(CHANNEL_BUILD)/trc_channel_scan_chains.txt \
	  $(CHANNEL_BUILD)/9_final.odb trc_channel 3
	scripts/run_scan_flush.sh --build build/scan/final --netlist $(CHANNEL_BUILD)/9_final.odb \
	  $(TOP_BUILD)/final.odb trc_top 15

# floorplan, scan and spare checks of both levels' final databases
floorplan-final: $(CHANNEL_BUILD)/9_final.odb $(TOP_BUILD)/final.odb
	CHECK_PLACED_DB=$(CHANNEL_BUILD)/9_final.odb openroad -no_init -exit -threads $(CHANNEL_CORES) scripts/check_floorplan.tcl
	$(MAKE) top-check TOP_CHECK_DB=$(TOP_BUILD)/final.odb

# Vt share and utilization of both levels' final databases
vt-share: $(CHANNEL_BUILD)/9_final.odb $(TOP_BUILD)/final.odb
	set -o pipefail; CHECK_DB=$(CHANNEL_BUILD)/9_final.odb openroad -exit -no_init scripts/vt_share.tcl | grep vt_share
	set -o pipefail; CHECK_DB=$(TOP_BUILD)/final.odb openroad -exit -no_init scripts/vt_share.tcl | grep vt_share

# the Vt share check on the placed partition, and its failure on a copy with 40% of the cells in SLVT
vt-share-bad: $(CHANNEL_BUILD)/5_4_spares.odb
	set -o pipefail; CHECK_DB=$< openroad -exit -no_init scripts/vt_share.tcl | grep vt_share
	set -o pipefail; CHECK_DB=$< BAD_DB=$(CHANNEL_BUILD)/vt_bad.odb openroad -exit -no_init \
	  tests/cases/vt_share/raise_slvt.tcl | grep raise_slvt
	CHECK_DB=$(CHANNEL_BUILD)/vt_bad.odb openroad -exit -no_init scripts/vt_share.tcl > $(CHANNEL_LOGS)/vt_bad.log 2>&1; \
	  test $$? -ne 0
	@grep "^vt_share: FAIL, SLVT .* of the logic cells" $(CHANNEL_LOGS)/vt_bad.log
	@! grep -q "of the cell area is above" $(CHANNEL_LOGS)/vt_bad.log
	@echo "Vt share check: the database with too many SLVT cells fails on the count, as it must"

# placement picture of the final top with the partition's cells drawn in each copy (doc/images)
top-picture: $(CHANNEL_BUILD)/9_final.odb $(TOP_BUILD)/final.odb scripts/placement_boxes.tcl scripts/placement_picture.py
	mkdir -p build/pictures
	DB=$(CHANNEL_BUILD)/9_final.odb BOXES=build/pictures/trc_channel_boxes.txt openroad -exit -no_init scripts/placement_boxes.tcl
	DB=$(TOP_BUILD)/final.odb BOXES=build/pictures/trc_top_boxes.txt PARTITION_BOXES=build/pictures/trc_channel_boxes.txt \
	  openroad -exit -no_init scripts/placement_boxes.tcl
	klayout -zz -r scripts/placement_picture.py -rd boxes=build/pictures/trc_top_boxes.txt \
	  -rd png=doc/images/trc_top_cells.png -rd width=800

# the top's hold buffers by what they protect
top-hold-buffers: $(TOP_BUILD)/final.odb
	set -o pipefail; CHECK_DB=$< openroad -exit -no_init scripts/top_hold_buffers.tcl | grep top_hold_buffers

# power and cell area of both levels by unit and kind, from their sign-off reports and final databases
POWER_RUN ?= this build
power-breakdown: $(CHANNEL_BUILD)/9_final.odb $(TOP_BUILD)/final.odb
	python3 scripts/power_breakdown.py --build build --run "$(POWER_RUN)" --work build/breakdown \
	  --out build/breakdown/breakdown.txt

# checks of every landing
ci: model-test check-cases bench mutants coverage fourstate channel-ci vt-share-bad early-top

# every check on every level, from the sources
signoff: model-test check-cases fourstate channel-signoff top-signoff flat-timing flat-clock-report scan-flush \
  floorplan-final vt-share \
  top-bank-current top-hold-buffers power-breakdown handoff
