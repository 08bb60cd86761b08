# Deliberate fault: the top's abstract has lost its supply pins.
# Expect: HANDOFF FAIL: .*/halyard_mre\.lef: no supply pin VDD
awk '/^  PIN (VDD|VSS)$/ {skip = 1} !skip {print} /^  END (VDD|VSS)$/ {skip = 0}' \
  halyard_mre/views/halyard_mre.lef >abstract.lef
rm halyard_mre/views/halyard_mre.lef
mv abstract.lef halyard_mre/views/halyard_mre.lef
