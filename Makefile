# Madura-UMQ build and check targets
SHELL := /bin/bash
CONFIG := signoff/umq.toml
JOBS ?= 8

.PHONY: all check model bench mutants coverage function macro-views clean

all: bench

include flow.mk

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


clean:
	rm -rf build/signoff build/views
