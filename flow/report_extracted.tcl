# The report of a routed stage, in a session of its own: the database is
# opened with its extraction read before the constraints, as sign-off reads
# them (flow/extracted.tcl), so that the port budgets count from the clock
# pin that sign-off chooses.
# env LEVEL=... DATABASE=... SPEF=... STAGE=... openroad -exit flow/report_extracted.tcl
source flow/common.tcl
source flow/extracted.tcl
set ::clock_tree_built 1
open_extracted $::env(DATABASE) $::env(SPEF)
report_stage $::env(STAGE)
