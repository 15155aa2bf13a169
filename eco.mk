# I/O ECO of the umq block on the routed base database
# The timing ECO of flow.mk owns the target eco and the variable ECO_VARIANT, so these names differ.

IO_ECO_VARIANT := io_eco
IO_ECO_RESULTS := $(FLOW_WORK)/results/asap7/umq/$(IO_ECO_VARIANT)
IO_ECO_WORK := $(CURDIR)/build/ioeco
IO_ECO_ORFS = $(ORFS) FLOW_VARIANT=$(IO_ECO_VARIANT)

.PHONY: io-eco io-eco-route-stats check-eco test-check-eco

# IO_ECO_BASE picks the routed base, the timing ECO's results by default.
IO_ECO_BASE ?= $(FLOW_WORK)/results/asap7/umq/$(ECO_VARIANT)

# The ECO's detailed route holds the routing lock that every routed run on this machine shares
# (flow/eco_route.tcl).
io-eco: sources
	$(IO_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/io_eco.tcl RUN_LOG_NAME_STEM=io_eco \
		UMQ_IO_ECO_BASE=$(IO_ECO_BASE) UMQ_IO_ECO_SDC=eco/umq_flow.sdc
	test -f $(IO_ECO_RESULTS)/5_1_io_eco_grt.odb
	rm -f $(IO_ECO_RESULTS)/6_1_fill.odb
	$(call eco_route,$(IO_ECO_ORFS),$(IO_ECO_RESULTS),5_1_io_eco_grt.odb,io_eco_route)
	test -f $(IO_ECO_RESULTS)/6_1_fill.odb
	$(IO_ECO_ORFS) do-6_report
	$(IO_ECO_ORFS) do-gds

# Wire length by layer and vias by cut layer, before and after
io-eco-route-stats:
	mkdir -p $(IO_ECO_WORK)
	openroad -python -exit eco/route_stats.py --odb $(IO_ECO_BASE)/6_final.odb --out $(IO_ECO_WORK)/route_base.csv
	openroad -python -exit eco/route_stats.py --odb $(IO_ECO_RESULTS)/6_final.odb --out $(IO_ECO_WORK)/route_io_eco.csv

check-eco:
	openroad -python -exit scripts/eco_changes.py --base $(IO_ECO_BASE)/6_final.odb --eco $(IO_ECO_RESULTS)/6_final.odb

# The count must reject a database with one clock buffer moved, and one with 9% of the cells moved.
IO_ECO_CASES := $(IO_ECO_WORK)/cases

test-check-eco:
	mkdir -p $(IO_ECO_CASES)
	for case in clock_buffer_moved many_cells_moved; do \
		CASE_IN=$(IO_ECO_BASE)/6_final.odb CASE_OUT=$(IO_ECO_CASES)/$$case.odb \
			openroad -exit -no_init -no_splash tests/cases/eco/$$case.tcl > $(IO_ECO_CASES)/$${case}_edit.log 2>&1 || exit 1; \
		! openroad -python -exit scripts/eco_changes.py --base $(IO_ECO_BASE)/6_final.odb \
			--eco $(IO_ECO_CASES)/$$case.odb > $(IO_ECO_CASES)/$$case.log 2>&1 || exit 1; \
	done
	grep -q "^FAIL  clock and flops" $(IO_ECO_CASES)/clock_buffer_moved.log
	grep -q "^FAIL  changed share" $(IO_ECO_CASES)/many_cells_moved.log
	rm -f $(IO_ECO_CASES)/*.odb
