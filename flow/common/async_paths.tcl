# ---------------------------------------------------------------
# async_paths.tcl : paths from the asynchronous inputs
# ---------------------------------------------------------------

# For each input that the level's settings name in async_inputs, the worst path to each endpoint it
# reaches, with its required time: a path that the SDC's set_max_delay bounds shows "max_delay"
# there, and an endpoint that nothing times shows no path. Written to FILE.
proc report_async_paths {file} {
    set out [open $file w]
    foreach port $::async_inputs {
        puts $out "# from $port"
        sta::redirect_string_begin
        report_checks -from [get_ports $port] -path_delay max -group_path_count 8 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 4
        puts $out [sta::redirect_string_end]
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    puts $out "# unconstrained endpoints\n[sta::redirect_string_end]"
    close $out
}
