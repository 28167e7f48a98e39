# ---------------------------------------------------------------
# resolved_sdc.tcl : functional SDC of a routed database
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

# Functional mode holds scan_en at 0, as the final stage does; a repair session leaves it free
source flow/common/routed_session.tcl
open_routed $::env(START_DB)

write_sdc $results/final.sdc
