# Setup repair on the placed netlist, ahead of legalization
# The effort is capped: paths far beyond the period belong to the RTL, and repairing every
# endpoint at this stage took hours.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 600
report_worst_slack -max
report_tns
