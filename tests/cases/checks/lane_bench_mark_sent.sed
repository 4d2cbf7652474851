# ------------------------------------------------------------------
# lane_bench_mark_sent.sed
# Lane release assertion that demands a mark token
# ------------------------------------------------------------------
s/assert (!(d_issue \&\& d_mark) || release_ready)/assert (!(d_issue \&\& d_mark) || (mark_sent \&\& release_ready))/
