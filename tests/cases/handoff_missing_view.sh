# Deliberate fault: the count's typical timing view is missing.
# Expect: HANDOFF FAIL: missing .*/mre_count/views/mre_count_typical\.lib$
rm mre_count/views/mre_count_typical.lib
