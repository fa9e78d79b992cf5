# Failing setup paths by register after the clock tree and its repair
report_failing_paths -format tsv -slack_max 0 -file [file join $::env(SLICE_OUT) reports 4_cts_failing.tsv]
