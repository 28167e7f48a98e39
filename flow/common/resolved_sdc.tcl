# ---------------------------------------------------------------
# resolved_sdc.tcl : functional SDC of a routed database
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

# Functional mode holds scan_en at 0, as the final stage does; a repair session leaves it free
set ::clock_tree_built 1
set ::scan_en_free     0
set ::session_corners  [list $corner]
read_db $::env(START_DB)
read_libraries
read_constraints

write_sdc $results/final.sdc
