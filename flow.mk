# Implementation of the umq block: ORFS on asap7 through placement, and its checks

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/umq/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/umq/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/umq/base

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

# Every detailed route fails its target when the router's report holds a mark
# (scripts/route_gate.py). The block's route fails after ORFS has written its database, so a
# rerun of this target fails again on the same report until the route is redone.
ROUTE_GATE = python3 $(CURDIR)/scripts/route_gate.py

route: sources
	mkdir -p $(dir $(ROUTE_LOCK))
	flock $(ROUTE_LOCK) $(ORFS) route
	$(ROUTE_GATE) --report $(FLOW_REPORTS)/5_route_drc.rpt --log $(FLOW_LOGS)/5_2_route.log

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

# Detailed route of an ECO, a new session a try (flow/eco_route.tcl)
# $(1) is the variant's flow command, $(2) its results folder, $(3) the globally routed database
# there and $(4) the stem of the route's logs and reports. The nets that flow/eco_pin_points.py
# lists lose their wires first. A try that stops with DRT-1231 adds one net to the list, and the
# next try starts again from $(3). The first try that finishes is the last one. If its report
# holds a mark, the route fails and its 6_1_fill.odb is removed.
ECO_ROUTE_TRIES := 6

define eco_route
( mkdir -p $(dir $(ROUTE_LOCK)) && rm -f $(2)/$(4)_strip.txt && \
	openroad -python -exit $(CURDIR)/flow/eco_pin_points.py --odb $(2)/$(3) --out $(2)/$(4)_strip.txt \
		> $(2)/$(4)_pin_points.log 2>&1 && tail -n 1 $(2)/$(4)_pin_points.log && \
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
		stops=$$(cat $(2)/$(4)_strip.txt 2>/dev/null | wc -l); \
		if flock $(ROUTE_LOCK) $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(4)_$$try \
				UMQ_ROUTE_ODB=$(3) UMQ_ROUTE_STEM=$(4); then \
			$(ROUTE_GATE) --report $(patsubst $(FLOW_WORK)/results/%,$(FLOW_WORK)/reports/%,$(2))/$(4)_drc.rpt \
				--log $(patsubst $(FLOW_WORK)/results/%,$(FLOW_WORK)/logs/%,$(2))/$(4)_$$try.log && exit 0; \
			rm -f $(2)/6_1_fill.odb; \
			exit 1; \
		fi; \
		[ "$$(cat $(2)/$(4)_strip.txt 2>/dev/null | wc -l)" -gt "$$stops" ] || exit 1; \
	done; \
	echo "ECO route: no try of $(ECO_ROUTE_TRIES) finished"; \
	exit 1 )
endef

# Timing ECO on the routed block, in a variant of its own
# The ECO reads base's final database. When its repair changes nothing it writes that database
# through as 6_1_fill.odb; otherwise it writes 6_0_eco_grt.odb for the detailed route. The
# final report and GDS steps then make the variant's own 6_final views, one after the other
# because the GDS is streamed from the report's DEF.
ECO_VARIANT := timing_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/umq/$(ECO_VARIANT)

.PHONY: eco
eco: sources
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) UMQ_ECO_SOURCE=base \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	if [ -f $(ECO_RESULTS)/6_0_eco_grt.odb ]; then \
		$(call eco_route,$(ORFS) FLOW_VARIANT=$(ECO_VARIANT),$(ECO_RESULTS),6_0_eco_grt.odb,6_0_eco_route); \
	fi
	$(ORFS) do-6_report FLOW_VARIANT=$(ECO_VARIANT)
	$(ORFS) do-gds FLOW_VARIANT=$(ECO_VARIANT)

# Router marks of an ECO's route by class, with the shapes of each short in the database and
# the metal under it in the GDS
MARKS_VARIANT ?= $(ECO_VARIANT)
MARKS_STEM ?= 6_0_eco_route
MARKS_BASE ?= $(FLOW_RESULTS)/6_final.odb
# A Python with KLayout's module
PYTHON_EXE ?= python3

MARKS_REPORT = $(FLOW_WORK)/reports/asap7/umq/$(MARKS_VARIANT)/$(MARKS_STEM)_drc.rpt
MARKS_SHAPES = $(FLOW_WORK)/reports/asap7/umq/$(MARKS_VARIANT)/$(MARKS_STEM)_shorts.json

.PHONY: route-marks test-route-marks
route-marks:
	openroad -python -exit scripts/route_marks.py --shorts --report $(MARKS_REPORT) --json $(MARKS_SHAPES) \
		--odb $(FLOW_WORK)/results/asap7/umq/$(MARKS_VARIANT)/6_1_fill.odb --base $(MARKS_BASE)
	$(PYTHON_EXE) scripts/gds_marks.py --report $(MARKS_REPORT) --shapes $(MARKS_SHAPES) \
		--gds $(FLOW_WORK)/results/asap7/umq/$(MARKS_VARIANT)/6_final.gds

# Both must stop on a report line that they cannot read.
test-route-marks:
	! openroad -python -exit scripts/route_marks.py --report tests/cases/route_marks/unknown_source.rpt \
		--odb $(FLOW_RESULTS)/6_final.odb > $(FLOW_WORK)/route_marks_case.log 2>&1
	grep -q "^FAIL  the marks could not be read: .*unread source" $(FLOW_WORK)/route_marks_case.log
	! $(PYTHON_EXE) scripts/gds_marks.py --report tests/cases/route_marks/box_without_corner.rpt \
		--gds $(ECO_RESULTS)/6_final.gds > $(FLOW_WORK)/gds_marks_case.log 2>&1
	grep -q "^FAIL  the GDS could not be read against the marks: .*unread line" $(FLOW_WORK)/gds_marks_case.log

# The gate must pass an empty report whose log counts no violations, and stop on marks, on a
# line that it cannot read, on a missing report and on an empty report whose log counts marks.
GATE_CASES := tests/cases/route_marks
GATE_WORK := $(FLOW_WORK)/route_gate

.PHONY: test-route-gate
test-route-gate:
	mkdir -p $(GATE_WORK)
	rm -f $(GATE_WORK)/*
	$(ROUTE_GATE) --report $(GATE_CASES)/clean.rpt --log $(GATE_CASES)/clean_log.txt > $(GATE_WORK)/clean.txt
	grep -q "^PASS  no router marks" $(GATE_WORK)/clean.txt

	! $(ROUTE_GATE) --report $(GATE_CASES)/three_marks.rpt --log $(GATE_CASES)/three_marks_log.txt \
		> $(GATE_WORK)/three_marks.txt
	grep -q "^FAIL  3 router marks" $(GATE_WORK)/three_marks.txt
	grep -Eq "^ +2  Short +M2$$" $(GATE_WORK)/three_marks.txt
	grep -Eq "^ +1  Metal Spacing +M3$$" $(GATE_WORK)/three_marks.txt

	! $(ROUTE_GATE) --report $(GATE_CASES)/cut_off.rpt --log $(GATE_CASES)/three_marks_log.txt \
		> $(GATE_WORK)/cut_off.txt
	grep -q "^FAIL  the route could not be judged: .*unread line" $(GATE_WORK)/cut_off.txt

	! $(ROUTE_GATE) --report $(GATE_WORK)/missing.rpt --log $(GATE_CASES)/clean_log.txt > $(GATE_WORK)/missing.txt
	grep -q "^FAIL  the route could not be judged: .*No such file" $(GATE_WORK)/missing.txt

	! $(ROUTE_GATE) --report $(GATE_CASES)/clean.rpt --log $(GATE_CASES)/three_marks_log.txt \
		> $(GATE_WORK)/stale.txt
	grep -q "^FAIL  the route could not be judged: .* holds 0 marks, and the router's last count .* is 3" \
		$(GATE_WORK)/stale.txt
