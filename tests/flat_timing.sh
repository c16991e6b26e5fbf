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

usage="usage: tests/flat_timing.sh eid_tile NETLIST SPEF
       tests/flat_timing.sh eid_top NETLIST SPEF TILE_NETLIST TILE_SPEF"
level=${1:-}
case "$level" in
  eid_tile) [ $# -eq 3 ] || { echo "$usage"; fail_setup "wrong arguments"; } ;;
  eid_top) [ $# -eq 5 ] || { echo "$usage"; fail_setup "wrong arguments"; } ;;
  *) echo "$usage"; fail_setup "LEVEL must be eid_tile or eid_top, not '$level'" ;;
esac
netlist=$2
spef=$3
tile_netlist=${4:-}
tile_spef=${5:-}
corners=(ss ff)
modes=(func shift)

# At most four sessions of one thread each run side by side. A flat top
# session peaks near 4 GB.
jobs=${FLAT_JOBS:-4}
work=${FLAT_WORK:-build/flat/$level}
constraints=${FLAT_CONSTRAINTS:-constraints}

# TOOLS AND FILES
for tool in sta timeout; do
  command -v $tool > /dev/null || fail_setup "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set"
for file in "$netlist" "$spef" $tile_netlist $tile_spef tests/flat_timing.tcl; do
  [ -f "$file" ] || fail_setup "$file not found"
done
for mode in "${modes[@]}"; do
  [ -f "$constraints/$level.$mode.sdc" ] || fail_setup "$constraints/$level.$mode.sdc not found"
done
[[ $jobs =~ ^[1-4]$ ]] || fail_setup "FLAT_JOBS must be 1 to 4, not $jobs"
mkdir -p "$work"

# SESSIONS
sessions=()
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    sessions+=("${corner}_$mode")
  done
done

run_session() {
  local corner=$1
  local mode=$2
  local log=$work/${corner}_$mode.log
  local start=$SECONDS
  env LEVEL="$level" CORNER="$corner" MODE="$mode" WORK="$work/${corner}_$mode" CONSTRAINTS="$constraints" \
    NETLIST="$netlist" SPEF="$spef" TILE_NETLIST="$tile_netlist" TILE_SPEF="$tile_spef" \
    timeout 3h sta -no_init -no_splash -threads 1 -exit tests/flat_timing.tcl > "$log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$work/${corner}_$mode.status"
}

rm -rf "$work"/*.log "$work"/*.status "$work"/*_func "$work"/*_shift
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session ${session%_*} ${session#*_} &
done
wait

# RESULTS
for session in "${sessions[@]}"; do
  corner=${session%_*}
  mode=${session#*_}
  log=$work/$session.log
  read -r status seconds < "$work/$session.status" 2> /dev/null || status=unknown
  memory=$(awk '/^MEMORY /{print $2}' "$log" 2> /dev/null)
  linked=$(grep -m 1 "^linked " "$log" 2> /dev/null | cut -d: -f2)
  echo "$corner $mode:${linked:- not linked}, ${seconds:-?} s, peak ${memory:-?} GB, log $log"
  grep "^REFERENCE " "$log" 2> /dev/null | while read -r _ clock pin; do
    echo "  $clock port budgets count from $pin"
  done

  if [ "$status" != 0 ] || ! grep -q "^DONE$" "$log"; then
    reason=$(grep -m 1 -A 3 "^Error" "$log" | head -4 | tr '\n' ' ')
    for check in setup hold; do
      printf "%-3s %-6s %-6s FAIL  session ended with status %s: %s\n" \
        "$corner" "$mode" "$check" "$status" "${reason:-no error message}"
      failed=$((failed + 1))
    done
    continue
  fi

  for check in setup hold; do
    line=$(grep "^RESULT $check " "$log")
    if [ -z "$line" ]; then
      printf "%-3s %-6s %-6s FAIL  no result in the log\n" "$corner" "$mode" "$check"
      failed=$((failed + 1))
      continue
    fi
    read -r _ _ wns tns violations slack start end <<< "$line"
    verdict=pass
    if [ "$slack" = none ]; then
      verdict=FAIL
      start="no path"
      end="no path"
    elif awk -v wns="$wns" -v tns="$tns" -v count="$violations" \
         'BEGIN { exit !(wns < 0 || tns < 0 || count > 0) }'; then
      verdict=FAIL
    fi
    printf "%-3s %-6s %-6s %-4s  WNS %8s ps  TNS %10s ps  %5s violating  worst %s -> %s\n" \
      "$corner" "$mode" "$check" "$verdict" "$wns" "$tns" "$violations" "$start" "$end"
    if [ $verdict = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    while read -r _ _ region slack start end; do
      if [ "$slack" = none ]; then
        printf "%22s %-8s no path\n" "" "$region"
      else
        printf "%22s %-8s %8s ps  %s -> %s\n" "" "$region" "$slack" "$start" "$end"
      fi
    done < <(grep "^REGION $check " "$log")
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
