#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

passed=0
failed=0

fail_setup() {
  echo "ERROR: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/reset_sim.sh LEVEL NETLIST [TILE_NETLIST]"
  echo "  NETLIST is a Verilog netlist or an OpenROAD database; eid_top needs the eid_tile one too."
  fail_setup "wrong arguments"
fi
level=$1
netlist=$2
tile_netlist=${3:-}
runs=(unknown_start random_start=1 random_start=2)

# TOOLS AND FILES
for tool in iverilog vvp openroad sed timeout; do
  command -v $tool > /dev/null || fail_setup "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
models=(
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/stdcell/empty.v"
  tests/reset_cells.v
)
case "$level" in
  eid_tile) ;;
  eid_top)
    [ -n "$tile_netlist" ] || fail_setup "eid_top needs the eid_tile netlist as third argument"
    [ -f "$kit/fakeram7_256x32.v" ] || fail_setup "$kit/fakeram7_256x32.v not found"
    ;;
  *) fail_setup "LEVEL must be eid_tile or eid_top, not $level" ;;
esac
bench=tests/${level}_reset_tb.sv
for file in "${models[@]}" "$bench" "$netlist" $tile_netlist; do
  [ -f "$file" ] || fail_setup "$file not found"
done

work=$root/build/own/reset/$level
rm -rf "$work"
mkdir -p "$work"

# Icarus cannot parse the SRAM model's specify block, and the simulation has
# no delays, so the block is dropped from a copy.
if [ "$level" = eid_top ]; then
  sed '/^ *specify/,/^ *endspecify/d' "$kit/fakeram7_256x32.v" > "$work/fakeram7_256x32.v"
  grep -q "^module fakeram7_256x32" "$work/fakeram7_256x32.v" || fail_setup "could not copy the SRAM model"
  models+=("$work/fakeram7_256x32.v")
fi

# NETLISTS
# A database is written out first. Every Vt flavour maps to the RVT models,
# the only ones the kit ships.
prepare() {
  local source=$1
  local name=$2
  if [[ $source == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$work/$name.v" > "$work/$name.tcl"
    openroad -no_init -no_splash -exit -threads 3 "$work/$name.tcl" > "$work/$name.write.log" 2>&1 &&
      [ -f "$work/$name.v" ] || fail_setup "openroad could not write $source, see $work/$name.write.log"
    source=$work/$name.v
  fi
  sed -E 's/\b([A-Za-z0-9_]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$source" > "$work/$name.sim.v" ||
    fail_setup "could not map the cells of $source"
}

prepare "$netlist" "$level"
sources=("$work/$level.sim.v")
if [ "$level" = eid_top ]; then
  prepare "$tile_netlist" eid_tile
  sources+=("$work/eid_tile.sim.v")
fi

# BUILD
start=$SECONDS
if ! iverilog -g2012 -o "$work/reset.vvp" -s ${level}_reset_tb "$bench" "${sources[@]}" "${models[@]}" \
     > "$work/compile.log" 2>&1; then
  grep -m 5 -i "error" "$work/compile.log"
  fail_setup "iverilog failed, see $work/compile.log"
fi
# Icarus only warns when a port's width differs, as between a top and a tile
# netlist from different RTL.
if grep -q "warning: Port .* expects" "$work/compile.log"; then
  grep -m 3 "warning: Port .* expects" "$work/compile.log"
  fail_setup "the netlists do not agree on port widths, see $work/compile.log"
fi
echo "build: $((SECONDS - start)) s"

# RUNS
# The starts run side by side, one thread each.
start=$SECONDS
pids=()
for run in "${runs[@]}"; do
  plusarg=+$run
  [ "$run" = unknown_start ] && plusarg=
  timeout 3600 vvp -n "$work/reset.vvp" $plusarg > "$work/$run.log" 2>&1 &
  pids+=($!)
done

for index in "${!runs[@]}"; do
  wait ${pids[$index]}
  status=$?
  run=${runs[$index]}
  log=$work/$run.log
  if [ $status -ne 0 ] || ! grep -q "^RESET DONE" "$log"; then
    echo "$run: FAIL (simulation did not finish, status $status, see $log)"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -q "^CHECK " "$log"; then
    echo "$run: FAIL (no results in $log)"
    failed=$((failed + 1))
    continue
  fi
  while read -r _ check verdict detail; do
    printf "%-16s %-22s %-4s %s\n" "$run" "$check" "$verdict" "$detail"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < <(grep "^CHECK " "$log")
  echo "$run: $(grep "^RESET DONE" "$log" | sed 's/^RESET DONE //')"
done
echo "runs: $((SECONDS - start)) s"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
