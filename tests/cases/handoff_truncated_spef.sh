# Deliberate fault: the pipe's SPEF is cut short after its views were timed on it.
# Expect: HANDOFF FAIL: mre_pipe views: .*/mre_pipe/final\.spef differs from the stamp
head -n 1000 mre_pipe/final.spef >final.spef
rm mre_pipe/final.spef
mv final.spef mre_pipe/final.spef
