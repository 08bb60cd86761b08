# Deliberate fault: the top's fast view carries the slow corner's arcs, as a
# view written with every corner loaded would.
# Expect: HANDOFF FAIL: halyard_mre: [0-9]+ of [0-9]+ clock-to-output arcs are not faster at FF
sed 's/halyard_mre_slow/halyard_mre_fast/' halyard_mre/views/halyard_mre_slow.lib >fast.lib
rm halyard_mre/views/halyard_mre_fast.lib
mv fast.lib halyard_mre/views/halyard_mre_fast.lib
