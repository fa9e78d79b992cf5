# Failing setup paths by register after the top's detailed routing
report_failing_paths -format tsv -slack_max 0 -file [file join $::env(TOP_REPORTS) 6_route_failing.tsv]
