# ---------------------------------------------------------------
# routed_session.tcl : a routed database in functional mode
# ---------------------------------------------------------------

# One corner, the session's own, with the clock tree built and scan_en held at 0
proc open_routed {path} {
    set ::clock_tree_built 1
    set ::scan_en_free     0
    set ::session_corners  [list $::corner]
    read_db $path
    read_libraries
    read_constraints
}
