# Deliberate fault: the top's GDS holds the pipe partition as an empty cell,
# as a stream written without the partitions' GDS would.
# Expect: HANDOFF FAIL: .*/halyard_mre/final\.gds: cell mre_pipe is empty
python3 - <<'SCRIPT'
import klayout.db as db
layout = db.Layout()
layout.read("halyard_mre/final.gds")
cell = layout.cell("mre_pipe")
cell.prune_subcells()
cell.clear_shapes()
layout.write("final.gds")
SCRIPT
rm halyard_mre/final.gds
mv final.gds halyard_mre/final.gds
