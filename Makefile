# Madura-UMQ build and check targets
SHELL := /bin/bash
CONFIG := signoff/umq.toml
JOBS ?= 8

.PHONY: all check model bench mutants coverage function macro-views views signoff clean

all: bench

include flow.mk
include gates.mk
include layout.mk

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


# Hand-off views of the routed block
VIEWS := $(CURDIR)/build/views/umq

views:
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			UMQ_VIEW_CORNER=$$corner UMQ_VIEWS=$(VIEWS) || exit 1; \
	done
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
			UMQ_VIEW_CORNER=slow UMQ_VIEW_MODE=$$mode UMQ_VIEWS=$(VIEWS) || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/umq.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/umq.spef

# Every level from the sources to GDS, then sign-off and the project's own scripts. Each
# step runs whatever the one before gave, and the target fails if any of them failed.
signoff: macro-views
	$(MAKE) -f flow.mk final
	$(MAKE) views
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) || status=1; \
	for check in scan-sim reset-sim check-layout; do $(MAKE) $$check || status=1; done; \
	$(MAKE) check-clock-tree ODB=$(FLOW_RESULTS)/6_final.odb \
		SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef SPEF_FAST=$(FLOW_RESULTS)/6_final.spef || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/views
