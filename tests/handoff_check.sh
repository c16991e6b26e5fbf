#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

dir=${1:-build/handoff}
work=${HANDOFF_CHECK_WORK:-build/handoff_work/check}
levels=(eid_tile eid_top)
modes=(func shift)
corners=(ss tt ff)

passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%-44s %s\n" "$1" "$2${3:+  $3}"
}

# TOOLS
for tool in sta timeout; do
  command -v $tool > /dev/null || { echo "ERROR: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "ERROR: FLOW_HOME is not set"; echo "0 passed, 1 failed"; exit 1; }
[ -f tests/handoff_check.tcl ] || { echo "ERROR: tests/handoff_check.tcl not found"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$work"

# VIEWS
for level in "${levels[@]}"; do
  files=("$level.gds" "$level.lef" "$level.v" "${level}_pwr.v" "$level.summary.txt")
  for corner in "${corners[@]}"; do
    files+=("${level}_$corner.lib" "${level}_$corner.spef")
  done
  for mode in "${modes[@]}"; do
    files+=("$level.$mode.sdc")
  done
  for file in "${files[@]}"; do
    if [ -s "$dir/$level/$file" ]; then
      result "$level/$file" pass
    elif [ -e "$dir/$level/$file" ]; then
      result "$level/$file" FAIL "empty"
    else
      result "$level/$file" FAIL "missing"
    fi
  done

  # Stand-alone constraints source nothing and use no variables or procs.
  for mode in "${modes[@]}"; do
    sdc=$dir/$level/$level.$mode.sdc
    [ -s "$sdc" ] || continue
    found=$(grep -v '^\s*#' "$sdc" | sed -E 's/\{[^}]*\}//g' \
      | grep -E '^\s*(source|set|proc|if|for|foreach|while)\b|\$' | head -3)
    if [ -z "$found" ]; then
      result "$level/$level.$mode.sdc stands alone" pass
    else
      result "$level/$level.$mode.sdc stands alone" FAIL "$(echo "$found" | tr '\n' ' ')"
    fi
  done

  if [ -s "$dir/$level/${level}_pwr.v" ]; then
    if grep -qE '\bVDD\b' "$dir/$level/${level}_pwr.v" && grep -qE '\bVSS\b' "$dir/$level/${level}_pwr.v"; then
      result "$level/${level}_pwr.v has supply pins" pass
    else
      result "$level/${level}_pwr.v has supply pins" FAIL "no VDD or VSS"
    fi
  fi
done

# READING
# Every Liberty view and SDC is read on the final netlist, the top with the
# tile's views and the SRAM's Liberty as its macros.
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    log=$work/${level}_$mode.log
    env LEVEL="$level" MODE="$mode" HANDOFF="$dir" \
      timeout 30m sta -no_init -no_splash -threads 4 -exit tests/handoff_check.tcl > "$log" 2>&1
    status=$?
    if [ $status = 0 ] && grep -q "^DONE$" "$log"; then
      result "read $level $mode" pass "$(grep -m 1 '^linked ' "$log")"
    else
      reason=$(grep -m 1 -A 3 -E "^(Error|.*does not read cleanly|.*failed:)" "$log" | head -4 | tr '\n' ' ')
      result "read $level $mode" FAIL "status $status: ${reason:-no error message}, log $log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
