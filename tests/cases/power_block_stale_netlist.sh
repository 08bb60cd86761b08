# Deliberate fault: the count's netlist changed after its power was measured.
# Expect: ^FAIL power block: mre_count result is stale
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

cp --remove-destination "$(realpath mre_count/final.v)" mre_count/final.v
result halyard_mre dut 13.309450 2.020143
result mre_pipe dut.u_pipe0 5.775630 0.348121 dut.u_pipe1 5.811770 0.348156 \
  dut.u_pipe2 5.809340 0.348174 dut.u_pipe3 5.819950 0.348125
result mre_count dut.u_count 13.087650 0.555126
echo "// hand edit" >>mre_count/final.v
