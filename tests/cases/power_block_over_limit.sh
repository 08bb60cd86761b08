# Deliberate fault: the root gate of every pipe held open. The pipe figures
# come from the clean build's pipe netlist with its root gate tied open, the
# top's and the count's from the clean build itself.
# Expect: ^FAIL power block: idle/full standard-cell power 0\.2[0-9]+ \(limit 0\.15\)
result() {
  local level=$1
  shift
  mkdir -p power/$level
  {
    echo "level $level"
    echo "stage final"
    echo "netlist $(realpath $level/final.v) $(sha256sum <$level/final.v | cut -c1-64)"
    echo "spef none"
    printf 'instance %s %s %s\n' "$@"
  } >power/$level/result.txt
}

result halyard_mre dut 13.309450 2.020143
result mre_pipe dut.u_pipe0 5.775630 2.119410 dut.u_pipe1 5.811770 2.119440 \
  dut.u_pipe2 5.809340 2.119460 dut.u_pipe3 5.819950 2.119410
result mre_count dut.u_count 13.087650 0.555126
