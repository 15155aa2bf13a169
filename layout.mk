# Layout checks of the umq block: clock tree at SS and FF, and the final database

FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/umq/base
LAYOUT_WORK := $(CURDIR)/build/layout

# ODB picks the clock-tree database, SPEF_SLOW and SPEF_FAST its parasitics (estimated when empty)
ODB ?= $(FLOW_RESULTS)/4_1_cts.odb
SPEF_SLOW ?=
SPEF_FAST ?=
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb

# The platform routes clock nets on M4 to M7, so placement estimates take M5's RC for clock wires,
# as the flow's clock tree step does. The platform's own clock estimate has 2.7 times the resistance.
CLOCK_WIRE_LAYER ?= M5

# Liberty of a corner as the flow reads it: the platform's list and the register file
LIBERTY_OF = $$(MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# One corner in its own session: corner, database, SPEF or none, edit or none, name of the report
CLOCK_CHECK = CLOCK_CORNER=$(1) CLOCK_ODB=$(2) CLOCK_SPEF=$(or $(3),none) CLOCK_EDIT=$(4) \
	CLOCK_REPORT=$(LAYOUT_WORK)/$(5).rpt CLOCK_WIRE_LAYER=$(or $(CLOCK_WIRE_LAYER),none) FLOW_HOME=$(FLOW_HOME) \
	CLOCK_LIBS="$(call LIBERTY_OF,$(if $(filter slow,$(1)),SLOW,FAST))" \
	openroad -exit -no_init -no_splash -threads 1 scripts/check_clock_tree.tcl > $(LAYOUT_WORK)/$(5).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO) |passed, ' $(LAYOUT_WORK)/$(5).log; exit $$status

.PHONY: check-clock-tree check-layout test-check-clock-tree test-check-layout

check-clock-tree:
	@mkdir -p $(LAYOUT_WORK)
	@status=0; \
	( $(call CLOCK_CHECK,slow,$(ODB),$(SPEF_SLOW),none,clock_tree_slow) ) || status=1; \
	( $(call CLOCK_CHECK,fast,$(ODB),$(SPEF_FAST),none,clock_tree_fast) ) || status=1; \
	exit $$status

# LAYOUT_EDGES=--eco-pins checks the I/O ECO's result pins on the west half of the south edge.
LAYOUT_EDGES ?=

check-layout:
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --final $(LAYOUT_EDGES) --odb $(FINAL_ODB)

# The clock check must reject a register file clocked late behind ten buffers, which breaks the
# skew, and one whose write clock is cut off the tree.
test-check-clock-tree:
	@mkdir -p $(LAYOUT_WORK)
	! ( $(call CLOCK_CHECK,fast,$(ODB),,$(CURDIR)/tests/cases/clock/late_macro.tcl,late_macro) )
	grep -q "^FAIL  clk skew" $(LAYOUT_WORK)/late_macro.log
	! ( $(call CLOCK_CHECK,fast,$(ODB),,$(CURDIR)/tests/cases/clock/cut_macro_clock.tcl,cut_macro_clock) )
	grep -q "^FAIL  clk sinks .*register-file clock pins without a clock arrival" $(LAYOUT_WORK)/cut_macro_clock.log

# The final check must reject a database whose cells were swapped to SLVT, one with a register
# file turned the wrong way, and, with the I/O ECO's pin edges, a database whose result pins
# are still on the east edge.
LAYOUT_CASES := $(LAYOUT_WORK)/cases

test-check-layout:
	@mkdir -p $(LAYOUT_CASES)
	CASE_IN=$(FINAL_ODB) CASE_OUT=$(LAYOUT_CASES)/slvt_swap.odb \
		openroad -exit -no_init -no_splash tests/cases/layout/slvt_swap.tcl > $(LAYOUT_CASES)/slvt_swap_edit.log 2>&1
	! openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --final \
		--odb $(LAYOUT_CASES)/slvt_swap.odb > $(LAYOUT_CASES)/slvt_swap.log 2>&1
	grep -q "^FAIL  SLVT share" $(LAYOUT_CASES)/slvt_swap.log
	CASE_IN=$(FINAL_ODB) CASE_OUT=$(LAYOUT_CASES)/macro_turned.odb \
		openroad -exit -no_init -no_splash tests/cases/layout/macro_turned.tcl > $(LAYOUT_CASES)/macro_turned_edit.log 2>&1
	! openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --final \
		--odb $(LAYOUT_CASES)/macro_turned.odb > $(LAYOUT_CASES)/macro_turned.log 2>&1
	grep -q "^FAIL  macro orientation" $(LAYOUT_CASES)/macro_turned.log
	! openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --final --eco-pins \
		--odb $(FINAL_ODB) > $(LAYOUT_CASES)/eco_pins_on_base.log 2>&1
	grep -q "^FAIL  pin sides" $(LAYOUT_CASES)/eco_pins_on_base.log
	rm -f $(LAYOUT_CASES)/*.odb
