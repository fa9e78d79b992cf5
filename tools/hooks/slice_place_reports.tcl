# Failing setup paths by register: logic, wire or skew
report_failing_paths -format tsv -slack_max 0 -file [file join $::env(SLICE_OUT) reports 3_place_failing.tsv]
