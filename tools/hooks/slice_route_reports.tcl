# Failing setup paths by register after detailed routing
report_failing_paths -format tsv -slack_max 0 -file [file join $::env(SLICE_OUT) reports 5_route_failing.tsv]
