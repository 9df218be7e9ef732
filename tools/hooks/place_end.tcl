# laypnr: after placement repair

# Each register or port that misses setup, with where its time goes (logic, wire or
# skew), for the owners of the RTL
report_failing_paths -format tsv -max_count 200 -file [file join $::reports place_failing.tsv]
