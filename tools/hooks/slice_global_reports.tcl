# Failing setup paths by register after global placement
report_failing_paths -format tsv -slack_max 0 -file [file join $::env(SLICE_OUT) reports 2_global_failing.tsv]
