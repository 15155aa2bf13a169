# Implementation of the umq block: ORFS on asap7 through placement, and its checks

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/umq/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/umq/base

# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets DONT_USE_CELLS after the design's
# config, so the list is given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# Sources, mirrored by content
# A fresh checkout gives every file a new date. The flow reads a copy that rsync rewrites only
# where the content differs, so a stage reruns when its inputs change, not when their dates do.
FLOW_SOURCE := $(FLOW_WORK)/source

# Threads of every flow step; runs repeat exactly at a fixed count.
FLOW_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCE)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: sources synth floorplan global-place place cts grt route final check-global-place check-place report-place \
	check-floorplan test-check-floorplan early

sources:
	mkdir -p $(FLOW_SOURCE)
	rsync -rc --delete design.json rtl constraints flow $(FLOW_SOURCE)/

# Stages
synth: sources
	$(ORFS) synth

floorplan: sources
	$(ORFS) floorplan

global-place: sources
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f flow.mk check-global-place

place: sources
	$(ORFS) place
	$(MAKE) -f flow.mk check-place

cts: sources
	$(ORFS) cts

grt: sources
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

# A detailed route of this block takes up to 36 GB, so every route on the machine (the flow's, the
# timing ECO's and the I/O ECO's) holds one lock. ROUTE_LOCK may name a lock that other
# checkouts share.
ROUTE_LOCK ?= $(CURDIR)/build/drt.lock

route: sources
	mkdir -p $(dir $(ROUTE_LOCK))
	flock $(ROUTE_LOCK) $(ORFS) route

final: sources
	$(ORFS) finish

# Checks and reports
check-global-place: sources
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_design.tcl RUN_LOG_NAME_STEM=3_3_check \
		UMQ_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb UMQ_CHECK_LEGAL=0

check-place: sources
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_design.tcl RUN_LOG_NAME_STEM=3_5_check \
		UMQ_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb UMQ_CHECK_LEGAL=1

report-place: sources
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		UMQ_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb UMQ_REPORT=$(FLOW_REPORTS)/3_place_paths.rpt

# PLACED picks the database, the detailed placement by default
PLACED ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --odb $(PLACED)

check-floorplan-global:
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --global-placement \
		--odb $(FLOW_RESULTS)/3_3_place_gp.odb

# The check must reject a settings file whose result pins leave the east edge.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)
	python3 scripts/check_floorplan.py --config flow/config.mk --settings-only
	! python3 scripts/check_floorplan.py --config tests/cases/floorplan/result_pins_south.mk --settings-only \
		> $(FLOW_WORK)/result_pins_south.log
	grep -q "^FAIL  pin side settings" $(FLOW_WORK)/result_pins_south.log

# Run-time copy of the register file's Liberty without its placeholder power tables
MACRO_VIEW := build/views/fakeregfile_128x64_nopower.lib
$(MACRO_VIEW): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib scripts/strip_lib_power.py
	python3 scripts/strip_lib_power.py $< $@

early: $(MACRO_VIEW)
	signoff run signoff/umq.toml -j 8 --early $(PLACED) --out build/signoff/early

# Timing ECO on the routed block, in a variant of its own
# The ECO reads base's final database and writes 6_1_fill.odb here, from which the final report
# and GDS steps make the variant's own 6_final views. They run one after the other because the
# GDS is streamed from the report's DEF.
ECO_VARIANT := timing_eco

.PHONY: eco
eco: sources
	mkdir -p $(dir $(ROUTE_LOCK))
	flock $(ROUTE_LOCK) $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) UMQ_ECO_SOURCE=base \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) do-6_report FLOW_VARIANT=$(ECO_VARIANT)
	$(ORFS) do-gds FLOW_VARIANT=$(ECO_VARIANT)
