# Madura-UMQ build and check targets
SHELL := /bin/bash
CONFIG := signoff/umq.toml
JOBS ?= 8

.PHONY: all check model bench mutants coverage function macro-views views signoff clean

all: bench

include flow.mk
include gates.mk
include layout.mk
include eco.mk

macro-views: $(MACRO_VIEW)

# Landing checks, as CI runs them
check:
	bash scripts/check.sh

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# Function checks on the RTL
bench: macro-views
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants: macro-views
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage: macro-views
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

function: macro-views
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function


# Hand-off views of the routed block, a folder for each revision
VIEWS := $(CURDIR)/build/views/umq
IO_ECO_VIEWS := $(CURDIR)/build/views/umq_io_eco

# Flow variant, constraints folder, views folder
define write_views
	for corner in slow fast; do \
		$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			UMQ_VIEW_CORNER=$$corner UMQ_VIEW_CONSTRAINTS=$(2) UMQ_VIEWS=$(3) || exit 1; \
	done
	for mode in func shift; do \
		$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
			UMQ_VIEW_CORNER=slow UMQ_VIEW_MODE=$$mode UMQ_VIEW_CONSTRAINTS=$(2) UMQ_VIEWS=$(3) || exit 1; \
	done
	cp $(FLOW_WORK)/results/asap7/umq/$(1)/6_final.gds $(3)/umq.gds
	cp $(FLOW_WORK)/results/asap7/umq/$(1)/6_final.spef $(3)/umq.spef
	python3 scripts/check_lef_clocks.py $(3)/umq.lef
endef

.PHONY: views-base views-io-eco test-check-lef-clocks

views: views-base views-io-eco

views-base:
	$(call write_views,$(ECO_VARIANT),constraints,$(VIEWS))

views-io-eco:
	$(call write_views,$(IO_ECO_VARIANT),eco,$(IO_ECO_VIEWS))

# The clock pin check must reject an abstract whose clk is USE SIGNAL.
test-check-lef-clocks:
	! python3 scripts/check_lef_clocks.py tests/cases/views/clock_use_signal.lef > build/check_lef_clocks.log
	grep -q "^FAIL  pin clk: USE SIGNAL" build/check_lef_clocks.log

# Every level from the sources to GDS for both revisions, then sign-off and the project's own
# scripts. The base revision is the timing ECO's result on the routed block, and the I/O ECO
# starts from it. Once the base is built, its checks run beside the I/O ECO's build and checks
# (make -k -j2, seven cores each). A detailed route of this block takes up to 36 GB and a
# sign-off run several more, so the base's sign-off run holds the routing lock, and the I/O
# ECO's route waits for it. Each revision's views are written beside its checks, and each
# step runs whatever the one before gave: the target fails if any step failed, after all have
# run. RECORD writes each run's figures to runs/signoff.csv.
BASE_RESULTS := $(FLOW_WORK)/results/asap7/umq/$(ECO_VARIANT)
RECORD ?= --record

.PHONY: signoff-base signoff-io-eco

signoff: macro-views
	$(MAKE) -f flow.mk grt
	$(MAKE) -f flow.mk route
	$(MAKE) -f flow.mk final
	$(MAKE) -f flow.mk eco
	$(MAKE) -k -j2 signoff-base signoff-io-eco JOBS=7

signoff-base:
	status=0; \
	$(MAKE) views-base > build/views_base.log 2>&1 & views=$$!; \
	flock $(ROUTE_LOCK) signoff run $(CONFIG) -j $(JOBS) $(RECORD) -D results=$(BASE_RESULTS) -D flow=$(FLOW_RESULTS) \
		|| status=1; \
	$(MAKE) scan-sim NETLIST=$(BASE_RESULTS)/6_final.v CHAINS=$(FLOW_RESULTS)/3_scan_chains.txt GATE_RUN=base \
		|| status=1; \
	$(MAKE) reset-sim NETLIST=$(BASE_RESULTS)/6_final.v GATE_RUN=base || status=1; \
	$(MAKE) check-layout FINAL_ODB=$(BASE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) check-clock-tree ODB=$(BASE_RESULTS)/6_final.odb LAYOUT_WORK=$(CURDIR)/build/layout/base \
		SPEF_SLOW=$(BASE_RESULTS)/6_final.spef SPEF_FAST=$(BASE_RESULTS)/6_final.spef || status=1; \
	wait $$views || { tail -n 20 build/views_base.log; status=1; }; \
	exit $$status

signoff-io-eco:
	$(MAKE) io-eco IO_ECO_BASE=$(BASE_RESULTS)
	status=0; \
	$(MAKE) views-io-eco > build/views_io_eco.log 2>&1 & views=$$!; \
	signoff run signoff/umq_eco.toml -j $(JOBS) $(RECORD) -D results=$(IO_ECO_RESULTS) -D base=$(BASE_RESULTS) \
		-D flow=$(FLOW_RESULTS) || status=1; \
	$(MAKE) check-eco IO_ECO_BASE=$(BASE_RESULTS) || status=1; \
	$(MAKE) scan-sim NETLIST=$(IO_ECO_RESULTS)/6_final.v CHAINS=$(FLOW_RESULTS)/3_scan_chains.txt GATE_RUN=io_eco \
		|| status=1; \
	$(MAKE) reset-sim NETLIST=$(IO_ECO_RESULTS)/6_final.v GATE_RUN=io_eco || status=1; \
	$(MAKE) check-layout FINAL_ODB=$(IO_ECO_RESULTS)/6_final.odb LAYOUT_EDGES=--eco-pins || status=1; \
	$(MAKE) check-clock-tree ODB=$(IO_ECO_RESULTS)/6_final.odb LAYOUT_WORK=$(CURDIR)/build/layout/io_eco \
		SPEF_SLOW=$(IO_ECO_RESULTS)/6_final.spef SPEF_FAST=$(IO_ECO_RESULTS)/6_final.spef || status=1; \
	wait $$views || { tail -n 20 build/views_io_eco.log; status=1; }; \
	exit $$status

clean:
	rm -rf build/signoff build/views
