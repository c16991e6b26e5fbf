#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(
  "+test=workload"
  "+test=towers"
  "+test=slots"
  "+test=malformed"
  "+test=table"
  "+test=config"
  "+test=reset_compute"
  "+test=reset_apb"
  "+test=reset_sweep_commit"
  "+test=reset_sweep_table"
  "+test=reset_min"
)

engines_list=("$@")
if [ ${#engines_list[@]} -eq 0 ]; then
  engines_list=(2 3 4)
fi

passed=0
failed=0

fail_setup() {
  echo "ERROR: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# TOOLS AND FILES

command -v verilator > /dev/null || fail_setup "verilator not found"
command -v timeout > /dev/null || fail_setup "timeout not found"
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set"
sram_model="$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"
[ -f "$sram_model" ] || fail_setup "$sram_model not found"
for file in rtl/eid_pkg.sv rtl/eid_top.sv tb/eid_model_pkg.sv tb/eid_stimulus_pkg.sv tb/eid_tb.sv; do
  [ -f "$file" ] || fail_setup "$file not found"
done

for engines in "${engines_list[@]}"; do
  case "$engines" in
    2|3|4) ;;
    *) fail_setup "ENGINES must be 2, 3 or 4, not $engines" ;;
  esac
done

# BUILD AND RUN

for engines in "${engines_list[@]}"; do
  work="$root/build/bench_engines/E$engines"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"

  sed -i "s/\(localparam int ENGINES = \)[0-9]\+;/\1$engines;/" "$work/rtl/eid_pkg.sv"
  grep -q "localparam int ENGINES = $engines;" "$work/rtl/eid_pkg.sv" ||
    fail_setup "could not set ENGINES = $engines in the copied eid_pkg.sv"

  # The kit model ORs a write into the old word; the bench needs a plain write
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$sram_model" > "$work/fakeram7_256x32.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$work/fakeram7_256x32.v" ||
    fail_setup "could not correct the write of the SRAM model"

  cat > "$work/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

  sources=$(ls "$work"/rtl/*_pkg.sv; ls "$work"/rtl/*.sv | grep -v '_pkg\.sv$')
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module eid_tb -Mdir "$work/obj" -j 3 \
       $sources "$work/fakeram7_256x32.v" "$work/ICGx1_ASAP7_75t_R.v" \
       tb/eid_model_pkg.sv tb/eid_stimulus_pkg.sv tb/eid_tb.sv > "$work/build.log" 2>&1; then
    for run in "${runs[@]}"; do
      echo "E$engines $run: FAIL (build failed, see $work/build.log)"
      failed=$((failed + 1))
    done
    continue
  fi

  for run in "${runs[@]}"; do
    name=${run#+test=}
    log="$work/$name.log"
    start=$(date +%s%N)
    timeout 120 "$work/obj/Veid_tb" $run +engines=$engines +period_ns=0.941 > "$log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    seconds=$((milliseconds / 1000)).$(((milliseconds % 1000) / 100))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
       ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      printf "E%s %-28s PASS  %5s s\n" "$engines" "$run" "$seconds"
      passed=$((passed + 1))
    else
      printf "E%s %-28s FAIL  %5s s  %s\n" "$engines" "$run" "$seconds" "$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log")"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
