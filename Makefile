# Madura-UMQ build and check targets
SHELL := /bin/bash
CONFIG := signoff/umq.toml
JOBS ?= 8

.PHONY: all model bench mutants coverage function early macro-views clean

all: bench

# Run-time copy of the register file's Liberty without placeholder power
MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
build/views/fakeregfile_128x64_nopower.lib: $(MACRO_LIB) scripts/strip_lib_power.py
	python3 scripts/strip_lib_power.py $< $@

macro-views: build/views/fakeregfile_128x64_nopower.lib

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
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

-include flow.mk

clean:
	rm -rf build/signoff build/views
