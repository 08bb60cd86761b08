#!/usr/bin/env bash
# Usage: scripts/own/power_idle.sh LEVEL [--netlist FILE]
#        scripts/own/power_idle.sh block [--limit RATIO]
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
shift || true
limit=
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--limit)
      [ $# -ge 2 ] || { echo "FAIL power $level: $1 needs a value"; exit 1; }
      [ "$1" = --netlist ] && netlist=$2 || limit=$2
      shift 2 ;;
    *) echo "FAIL power $level: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL power $level: $*"
  exit 1
}

case $level in
  halyard_mre|mre_pipe|mre_count) [ -z "$limit" ] || fail "--limit applies to the block, not to one level" ;;
  block) [ -z "$netlist" ] || fail "--netlist applies to one level's run" ;;
  *) fail "LEVEL must be halyard_mre, mre_pipe, mre_count or block" ;;
esac
levels=${LEVEL_ROOT:-build}
checks=${CHECK_ROOT:-build/checks}/power
cores=${CHECK_CPUS:-12-14}

# NETLIST
# The final netlist if there is one, else the placed database written out in
# the level's folder, else synthesis.
pick_netlist() {
  spef=
  if [ -f "$levels/$1/final.v" ]; then
    netlist=$levels/$1/final.v
    stage=final
    if [ -f "$levels/$1/final.spef" ]; then
      spef=$levels/$1/final.spef
    fi
  elif [ -f "$levels/$1/place.odb" ]; then
    netlist=$checks/$1/place.v
    stage=placed
  elif [ -f "$levels/$1/synth.v" ]; then
    netlist=$levels/$1/synth.v
    stage=synthesized
  else
    return 1
  fi
}

# BLOCK
# The limit holds for the block as a whole, so each level's own idle and load
# figures are added up here, every instance of a partition from its own row.
# A result must come from the netlist and SPEF that the level's run would
# read now.
if [ "$level" = block ]; then
  limit=${limit:-0.15}
  expected=()
  for name in halyard_mre mre_pipe mre_count; do
    pick_netlist "$name" || fail "no final.v, place.odb or synth.v under $levels/$name"
    [ -s "$netlist" ] || fail "missing netlist $netlist: run scripts/own/power_idle.sh $name"
    if [ "$stage" = placed ] && [ "$levels/$name/place.odb" -nt "$netlist" ]; then
      fail "$levels/$name/place.odb is newer than $netlist: run scripts/own/power_idle.sh $name again"
    fi
    expected+=("$name" "$netlist" "${spef:-none}")
  done
  python3 - "$checks" "$limit" "${expected[@]}" <<'PYTHON'
import hashlib, json, os, re, sys

checks, limit = sys.argv[1], sys.argv[2]
expected = sys.argv[3:]


def fail(text):
    print(f"FAIL power block: {text}")
    sys.exit(3)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def figure(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")
    if not 0 <= value < float("inf"):
        fail(f"{where}: {text} is not a power in mW")
    return value


try:
    limit = float(limit)
except ValueError:
    fail(f"limit {limit} is not a number")

# EXPECTED INSTANCES
top_instance = json.load(open("designs/halyard_mre.json"))["bench"].get("instance", "dut")
top_netlist = open(expected[1]).read()
instances = {"halyard_mre": [top_instance]}
for name in ("mre_pipe", "mre_count"):
    found = re.findall(rf"^\s*{name}\s+(\S+)\s*\(", top_netlist, re.M)
    if not found:
        fail(f"{expected[1]} holds no instance of {name}")
    instances[name] = [f"{top_instance}.{instance}" for instance in found]

# RESULTS
# level, stage, netlist PATH SHA256, spef PATH SHA256 or none, and one
# instance NAME LOAD_MW IDLE_MW line for each measured instance
shapes = {"level": 1, "stage": 1, "netlist": 2, "spef": 2}
rows = []
for index in range(0, len(expected), 3):
    name, netlist, spef = expected[index:index + 3]
    path = os.path.join(checks, name, "result.txt")
    if not os.path.isfile(path):
        fail(f"no result for {name} ({path}): run scripts/own/power_idle.sh {name}")
    fields = {}
    measured = {}
    for number, line in enumerate(open(path), 1):
        key, *values = line.split() or [""]
        where = f"{path} line {number}"
        if key == "instance" and len(values) == 3:
            if values[0] in measured:
                fail(f"{where}: {values[0]} given twice")
            measured[values[0]] = (figure(values[1], where), figure(values[2], where))
        elif key in shapes and (len(values) == shapes[key] or key == "spef" and values == ["none"]):
            if key in fields:
                fail(f"{where}: {key} given twice")
            fields[key] = values
        else:
            fail(f"{where}: cannot read '{line.rstrip()}'")
    for key in ("level", "stage", "netlist", "spef"):
        if key not in fields:
            fail(f"{path} has no {key} line")
    if fields["level"] != [name]:
        fail(f"{path} is the result of {fields['level'][0]}, not {name}")

    # STALENESS
    for key, current in (("netlist", netlist), ("spef", spef)):
        recorded = fields[key]
        if current == "none" or recorded == ["none"]:
            if recorded != ["none"] or current != "none":
                fail(f"{name} was measured with {key} {recorded[0]}, the level's is {current}: run scripts/own/power_idle.sh {name} again")
            continue
        if os.path.realpath(current) != recorded[0]:
            fail(f"{name} was measured on {recorded[0]}, the level's {key} is {os.path.realpath(current)}: run scripts/own/power_idle.sh {name} again")
        if digest(current) != recorded[1]:
            fail(f"{name} result is stale: {current} has changed since it was measured: run scripts/own/power_idle.sh {name} again")

    # INSTANCES
    if sorted(measured) != sorted(instances[name]):
        fail(f"{name} result covers {' '.join(sorted(measured)) or 'no instance'}, the top holds {' '.join(instances[name])}")
    for instance in instances[name]:
        load, idle = measured[instance]
        if load <= 0:
            fail(f"{name} result gives no full-load power for {instance}")
        rows.append((name, instance, fields["stage"][0], load, idle))

# VERDICT
load = sum(row[3] for row in rows)
idle = sum(row[4] for row in rows)
print(f"{'level':<12} {'instance':<12} {'stage':<12} {'load mW':>9} {'idle mW':>9} {'idle/load':>9} {'load share':>10} {'idle share':>10}")
for name in instances:
    mine = [row for row in rows if row[0] == name]
    for _, instance, stage, part_load, part_idle in mine:
        print(f"{name:<12} {instance:<12} {stage:<12} {part_load:9.3f} {part_idle:9.3f} {part_idle / part_load:9.2%} "
              f"{part_load / load:10.1%} {part_idle / idle if idle else 0:10.1%}")
    if len(mine) > 1:
        part_load = sum(row[3] for row in mine)
        part_idle = sum(row[4] for row in mine)
        print(f"{name:<12} {f'all {len(mine)}':<12} {'':<12} {part_load:9.3f} {part_idle:9.3f} {part_idle / part_load:9.2%} "
              f"{part_load / load:10.1%} {part_idle / idle if idle else 0:10.1%}")
ratio = idle / load
print(f"{'block':<12} {'':<12} {'':<12} {load:9.3f} {idle:9.3f} {ratio:9.2%}")
text = f"idle/full standard-cell power {ratio:.4f} (limit {limit:g}) over the top's own cells, {len(instances['mre_pipe'])} pipes and the count"
if ratio <= limit:
    print(f"PASS power block: {text}")
else:
    fail(text)
PYTHON
  status=$?
  [ $status -eq 0 ] && exit 0
  [ $status -eq 3 ] || fail "the block judgement stopped with exit $status"
  exit 1
fi

# LEVEL
out=$checks/$level
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/result.txt"
spef=
if [ -n "$netlist" ]; then
  stage="given"
else
  pick_netlist "$level" || fail "no final.v, place.odb or synth.v under $levels/$level"
  if [ "$stage" = placed ] && { [ ! -f "$netlist" ] || [ "$levels/$level/place.odb" -nt "$netlist" ]; }; then
    echo "read_db $levels/$level/place.odb; write_verilog $netlist" >"$out/write_netlist.tcl"
    taskset -c "$cores" openroad -no_splash -no_init -exit -threads 1 "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 \
      || fail "cannot write the netlist of $levels/$level/place.odb (log $out/write_netlist.log)"
  fi
fi
[ -s "$netlist" ] || fail "missing netlist $netlist"
grep -q "^module $level\b" "$netlist" || fail "$netlist has no module $level"
echo "netlist: $netlist ($stage)${spef:+, parasitics $spef}"
measured_netlist="$(realpath "$netlist") $(sha256sum <"$netlist" | cut -c1-64)"
measured_spef=none
[ -z "$spef" ] || measured_spef="$(realpath "$spef") $(sha256sum <"$spef" | cut -c1-64)"

# CELL MODELS
# Yosys turns each Liberty function into a Verilog model. The clock gate has
# a state table that Yosys cannot read, so the project's model stands in, and
# cells without a function (taps, fill) become empty modules.
models=$out/cells.v
libs=$(tclsh <<<'source flow/platform.tcl; puts [join [kit_libs SS] " "]') || fail "cannot list the kit's Liberty"
if [ ! -s "$out/liberty_cells.v" ]; then
  mkdir -p "$out/liberty"
  reads=
  for lib in $libs; do
    plain=$out/liberty/$(basename "$lib" .gz)
    zcat -f "$lib" >"$plain" || fail "cannot read $lib"
    reads="$reads read_liberty -ignore_miss_func $plain;"
  done
  taskset -c "$cores" yosys -q -p "$reads write_verilog -noattr $out/liberty_cells.v" >"$out/models.log" 2>&1 \
    || fail "Yosys could not model the cells (log $out/models.log)"
  rm -rf "$out/liberty"
fi
python3 - "$netlist" "$out/liberty_cells.v" "$models" <<'PYTHON' || fail "cannot write the cell models"
import re, sys
netlist, liberty, models = sys.argv[1:]
text = open(liberty).read()
known = set(re.findall(r"^module (\S+)\(", text, re.M))
used = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(netlist).read(), re.M))
with open(models, "w") as handle:
    handle.write(text)
    for cell in sorted(used - known - {"ICGx1_ASAP7_75t_R"}):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            sys.exit(f"no model for {cell}")
        handle.write(f"module {cell}; endmodule\n")
PYTHON

# BENCH
# The level's netlist replaces its RTL inside the top. Partitions stand as RTL
# at the top's run, and the top stands as RTL at a partition's. Every instance
# of a partition in the top is measured, the bench's own first.
read -r instances files bench <<<"$(python3 - "$level" <<'PYTHON'
import json, re, sys
level = sys.argv[1]
top = json.load(open("designs/halyard_mre.json"))
own = json.load(open(f"designs/{level}.json"))
instance = own["bench"].get("instance", "dut")
texts = {f: open(f).read() for f in top["files"]}
files = [f for f in top["files"] if not re.search(rf"^\s*module\s+{level}\b", texts[f], re.M)]
instances = [instance]
if "." in instance:
    parent, name = instance.rsplit(".", 1)
    holder = "".join(t for t in texts.values() if re.search(r"^\s*module\s+halyard_mre\b", t, re.M))
    found = re.findall(rf"^\s*{level}\s+(\w+)\s*\(", holder, re.M)
    if name not in found:
        sys.exit(f"{instance} is not an instance of {level} in halyard_mre")
    instances += [f"{parent}.{other}" for other in found if other != name]
print(",".join(instances), ",".join(files), ",".join(top["bench"]["files"]))
PYTHON
)"
[ -n "$bench" ] || fail "cannot read designs/*.json"
IFS=, read -r -a instances <<<"$instances"
IFS=, read -r -a rtl <<<"$files"
IFS=, read -r -a bench_files <<<"$bench"
echo "instances: ${instances[*]}"

# TRACE SCOPE
# Only the level's own cells are dumped. At the top, the partitions are left out.
trace_config=$out/trace.vlt
{
  echo '`verilator_config'
  echo 'tracing_off -scope "*"'
  for instance in "${instances[@]}"; do
    echo "tracing_on -scope \"power_bench.tb.$instance\""
  done
  if [ "$level" = halyard_mre ]; then
    for partition in $(awk '$1 ~ /^mre_(pipe|count)$/ {print $2}' "$netlist"); do
      echo "tracing_off -scope \"power_bench.tb.${instances[0]}.$partition\""
    done
  fi
} >"$trace_config"

# BENCH BUILD
# With the top's netlist traced, Verilator 5.046 stops in V3Localize on the
# bench's forked APB noise task, and -fno-localize makes it crash instead.
# Its gate optimization is turned off at the top to avoid this, which changes
# the model's speed but not its values.
options=(--cc --exe --main --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style
  --output-split 5000 --output-split-cfuncs 500 --top-module power_bench)
[ "$level" = halyard_mre ] && options+=(-fno-gate)
sources=("${rtl[@]}" "$netlist" "$models" tb/cells/ICGx1_ASAP7_75t_R.sv macros/*.sv "${bench_files[@]}" tb/power/power_bench.sv)
key=$({ echo "${options[*]}"; cat "${sources[@]}" "$trace_config"; } | sha256sum | cut -c1-16)
jobs=$(taskset -c "$cores" nproc)
if [ ! -x "$out/obj/sim" ] || [ "$(cat "$out/obj/key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$out/obj"
  echo "building the gate-level bench (log $out/build.log)"
  start=$SECONDS
  taskset -c "$cores" verilator "${options[@]}" --Mdir "$out/obj" -o sim "${sources[@]}" "$trace_config" >"$out/build.log" 2>&1 \
    || { grep -m10 -i error "$out/build.log"; fail "Verilator could not convert the bench (log $out/build.log)"; }

  # Verilator dumps a signal only when the process that wrote it has flagged
  # activity since the last dump. The bench's clock process flags its rising
  # edge alone, so clk and any buffer of it would read as stuck high. The
  # flags are left set after each dump instead, so every traced signal is
  # compared at every step.
  patched=$(grep -l '__Vm_traceActivity\[[^]]*\] = 0U;' "$out"/obj/*Trace*.cpp)
  [ -n "$patched" ] || fail "no trace activity reset found in the generated bench"
  sed -i 's/\(__Vm_traceActivity\[[^]]*\]\) = 0U;/\1 = 1U;/' $patched

  # A flat netlist becomes one huge evaluation function. Split into small
  # functions and left unoptimized by the compiler, it builds in a fraction of
  # the time, and the run still takes seconds.
  taskset -c "$cores" make -C "$out/obj" -f Vpower_bench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >>"$out/build.log" 2>&1 \
    || { grep -m10 -i error "$out/build.log"; fail "the bench did not compile (log $out/build.log)"; }
  echo "$key" >"$out/obj/key"
  echo "built in $((SECONDS - start)) s"
fi

# WORKLOAD
timeout 1200 taskset -c "$cores" "$out/obj/sim" +test=workload +vcd="$out/workload.vcd" >"$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "the workload run stopped with exit $status (log $out/run.log)"
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ] || fail "the workload run did not pass on the netlist (log $out/run.log)"
grep -q '^\$timescale 1ps' "$out/workload.vcd" || fail "the dump is not in ps"
figure() {
  sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$out/run.log" | tail -1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the workload run printed no load and idle windows"
echo "windows: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"
python3 scripts/own/vcd_window.py "$out/workload.vcd" \
  "$out/load.vcd" "${load_start}000" "${load_end}000" "$out/idle.vcd" "${idle_start}000" "${idle_end}000" \
  || fail "cannot cut the windows out of $out/workload.vcd"
rm -f "$out/workload.vcd"

# CLOCK EDGES
# The clk port of every measured instance must toggle twice a period in both
# windows.
period_ps=$(python3 -c 'import json; print(round(1000 * json.load(open("designs/halyard_mre.json"))["clocks"][0]["period_ns"]))') \
  || fail "cannot read the clock period"
for instance in "${instances[@]}"; do
  for window in load idle; do
    read -r edges span <<<"$(awk -v want="power_bench.tb.$instance" '
      $1 == "$scope" {stack[++depth] = $3}
      $1 == "$upscope" {depth--}
      $1 == "$var" && $5 == "clk" && code == "" {
        path = stack[1]
        for (level = 2; level <= depth; level++) path = path "." stack[level]
        if (path == want) code = $4
      }
      /^\$enddefinitions/ {body = 1; next}
      body && /^#/ {time = substr($0, 2); if (first == "") first = time}
      body && code != "" && ($0 == "0" code || $0 == "1" code) {edges++}
      END {print (code == "" ? "none" : edges + 0), time - first}' "$out/$window.vcd")"
    [ "$edges" != none ] || fail "the $window dump has no clk in $instance"
    expected=$((2 * span / period_ps))
    echo "$instance $window: $edges clk edges in $((span / 1000)) ns (expected $expected)"
    [ $((100 * edges)) -ge $((95 * expected)) ] || fail "the $window dump holds $edges clk edges in $instance, not $expected"
  done
done

# POWER
# At the top, partitions link to their views when these exist; either way
# their power is left out with the macros'.
extra_libs=
if [ "$level" = halyard_mre ]; then
  for name in mre_pipe mre_count; do
    view=$levels/$name/views/${name}_typical.lib
    [ -f "$view" ] && extra_libs="$extra_libs $view"
  done
fi
declare -A power
for instance in "${instances[@]}"; do
  for window in load idle; do
    log=$out/${window}_${instance##*.}.log
    LEVEL=$level NETLIST=$netlist SPEF=$spef SCOPE=power_bench/tb/${instance//.//} VCD=$out/$window.vcd EXTRA_LIBS=$extra_libs \
      timeout 900 taskset -c "$cores" sta -no_init -no_splash -exit scripts/own/power_window.tcl >"$log" 2>&1 \
      || fail "OpenSTA stopped in the $window window of $instance (log $log)"
    read -r annotated unannotated total macro pad <<<"$(awk '
      $1 == "vcd" {annotated = $2}
      $1 == "unannotated" {unannotated = $2}
      $1 == "Total" && NF >= 5 && total == "" {total = $5}
      $1 == "Macro" {macro = $5}
      $1 == "Pad" {pad = $5}
      END {print annotated + 0, unannotated + 0, total == "" ? "none" : total, macro == "" ? "none" : macro, pad == "" ? "none" : pad}' "$log")"
    [ "$total" != none ] && [ "$macro" != none ] && [ "$pad" != none ] || fail "no power table in $log"
    [ $((annotated + unannotated)) -gt 0 ] || fail "no activity annotation in $log"
    # Verilator's dump can miss the clock's own edges, which would leave every
    # clock pin without activity and the idle power far too low.
    ! grep -q '^Warning 1453: clock .* has no vcd transitions' "$log" \
      || fail "the dump holds no clock edges in the $window window of $instance ($(grep -m1 '^Warning 1453' "$log"))"
    share=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN {printf "%.1f", 100 * a / (a + u)}')
    power[$instance,$window]=$(awk -v t="$total" -v m="$macro" -v p="$pad" 'BEGIN {printf "%.6f", 1000 * (t - m - p)}')
    echo "$instance $window: standard cells ${power[$instance,$window]} mW, activity of $annotated pins ($share%) from the dump"
    # A window whose pins mostly take OpenSTA's default activity gives no
    # meaningful figure.
    awk -v s="$share" 'BEGIN {exit !(s >= 95)}' || fail "only $share% of the pins in the $window window of $instance have activity from the dump"
  done
  awk -v l="${power[$instance,load]}" 'BEGIN {exit !(l > 0)}' || fail "no full-load power in $instance"
done

# RESULT
# The level's ratio is for information. The limit holds for the block, which
# power_idle.sh block judges from the three levels' results.
{
  echo "level $level"
  echo "stage $stage"
  echo "netlist $measured_netlist"
  echo "spef $measured_spef"
  for instance in "${instances[@]}"; do
    echo "instance $instance ${power[$instance,load]} ${power[$instance,idle]}"
  done
} >"$out/result.txt.new" && mv "$out/result.txt.new" "$out/result.txt" || fail "cannot write $out/result.txt"
for instance in "${instances[@]}"; do
  ratio=$(awk -v i="${power[$instance,idle]}" -v l="${power[$instance,load]}" 'BEGIN {printf "%.4f", i / l}')
  echo "power $level: $instance idle/full standard-cell power $ratio on the $stage netlist (for information)"
done
echo "MEASURED power $level: figures of ${instances[*]} in $out/result.txt"
