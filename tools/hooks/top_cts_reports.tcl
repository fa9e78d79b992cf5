# Failing setup paths by register after the top's clock tree and its repair
report_failing_paths -format tsv -slack_max 0 -file [file join $::env(TOP_REPORTS) 5_cts_failing.tsv]
