#!/bin/bash
# usage: rtl_faults.sh WORK_DIR [JOBS] [FAULT_LIST]
# Builds the bench with Verilator on the RTL as it is and on a copy with each fault of FAULT_LIST applied
# (default tests/bench/rtl_faults.txt), and runs the run that the list names for the fault on both. The script fails
# when a fault no longer applies (its line holds other text), when a build fails, when the run fails on the RTL as it
# is, or when it passes or ends without a verdict on the fault.
set -euo pipefail
work=$1
jobs=${2:-4}
faults=${3:-tests/bench/rtl_faults.txt}
mkdir -p "$work"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || { echo "rtl_faults: FAIL, design.json names no files"; exit 1; }

# build the bench in $1 from the RTL files that follow
build() {
  local dir=$1
  shift
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --Mdir "$dir/obj" --top-module stub_router_tb -o bench -Itb -Imodel -Itb/models \
    tests/bench/icg_cell.sv "$@" "${bench[@]}" >"$dir/build.log" 2>&1 || {
    tail -n 20 "$dir/build.log"
    return 1
  }
}

# run $2 on the bench in $1; prints PASS, FAIL or NONE (no verdict). The bench's last line decides, before the
# report that Verilator's main prints at the end (lines that begin with "- ").
run_bench() {
  timeout 300 "$1/obj/bench" +verilator+seed+1 "+test=$2" +period_ns=1 >"$1/run.$2.log" 2>&1 || true
  if grep -v '^- ' "$1/run.$2.log" | tail -n 1 | grep -q '^BENCH PASS'; then
    echo PASS
  elif grep -q '^BENCH FAIL' "$1/run.$2.log"; then
    echo FAIL
  else
    echo NONE
  fi
}

status=0
rm -rf "$work/rtl_as_is"
mkdir -p "$work/rtl_as_is"
if ! build "$work/rtl_as_is" "${rtl[@]}"; then
  echo "rtl_faults: FAIL, the bench does not build on the RTL as it is"
  exit 1
fi

number=0
while IFS= read -r entry; do
  case "$entry" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  dir="$work/fault_$number"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  if ! python3 - "$entry" "$dir" <<'PY'
import sys
fields = [f.strip() for f in sys.argv[1].split(" | ")]
if len(fields) != 5:
    sys.exit(f"rtl_faults: FAIL, the line '{sys.argv[1]}' has {len(fields)} fields, not 5")
path, line, old, new, run = fields
lines = open(path).read().split("\n")
index = int(line) - 1
if index >= len(lines) or lines[index].strip() != old:
    sys.exit(f"rtl_faults: FAIL, {path} line {line} does not hold '{old}'")
indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
lines[index] = indent + new
open(sys.argv[2] + "/rtl/" + path.split("/")[-1], "w").write("\n".join(lines))
open(sys.argv[2] + "/run", "w").write(run + "\n")
open(sys.argv[2] + "/fault", "w").write(f"{path}:{line}: '{old}' -> '{new}'\n")
PY
  then
    status=1
    continue
  fi
  run=$(cat "$dir/run")
  fault=$(cat "$dir/fault")
  verdict=$(run_bench "$work/rtl_as_is" "$run")
  if [ "$verdict" != PASS ]; then
    tail -n 5 "$work/rtl_as_is/run.$run.log"
    echo "rtl_faults: FAIL, run $run does not pass on the RTL as it is ($verdict)"
    status=1
    continue
  fi
  files=()
  for f in "${rtl[@]}"; do
    if [ -f "$dir/rtl/$(basename "$f")" ]; then files+=("$dir/rtl/$(basename "$f")"); else files+=("$f"); fi
  done
  if ! build "$dir" "${files[@]}"; then
    echo "rtl_faults: FAIL, the bench does not build on $fault"
    status=1
    continue
  fi
  verdict=$(run_bench "$dir" "$run")
  grep -E '^ERROR' "$dir/run.$run.log" | head -n 3 || true
  case $verdict in
    FAIL) echo "rtl_faults: run $run passed on the RTL as it is and failed on $fault, as it must" ;;
    PASS) echo "rtl_faults: FAIL, run $run passed on $fault"; status=1 ;;
    *) tail -n 5 "$dir/run.$run.log"; echo "rtl_faults: FAIL, run $run ended without a verdict on $fault"; status=1 ;;
  esac
done <"$faults"

if [ "$number" -eq 0 ]; then
  echo "rtl_faults: FAIL, $faults lists no fault"
  exit 1
fi
exit $status
