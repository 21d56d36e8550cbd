#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of a gate-level netlist
# ------------------------------------------------------------------

# Usage: scripts/scan_shift.sh NETLIST OUT_DIR

set -u -o pipefail

netlist=$1
out_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
liberty=${SCAN_LIBERTY:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
jobs=${SCAN_JOBS:-$(nproc)}
seed=${SCAN_SEED:-1}

fail() {
  echo "scan-shift FAIL: $*"
  exit 1
}

# ------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------

[[ -f $netlist ]] || fail "no netlist at $netlist"
[[ -f $liberty ]] || fail "no cell library at $liberty"
for tool in tclsh yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$SECONDS

# ------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------

timeout 120 tclsh "$root/tests/scan/trace_chains.tcl" "$netlist" "$out_dir" > "$out_dir/trace.log" 2>&1
trace_status=$?
cat "$out_dir/trace.log"
[[ $trace_status -eq 124 ]] && fail "the chain trace timed out"
[[ -s $out_dir/bench.args ]] || fail "the chain trace wrote no lengths"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The library gives every cell with a function. The clock gate has
# none there and comes from the project's own model.
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out_dir/cells.v" \
  > "$out_dir/cells.log" 2>&1 || fail "no cell models from $liberty (see $out_dir/cells.log)"

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

timeout 300 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir "$out_dir/obj" \
  "$root/tests/scan/scan_shift_tb.sv" "$root/tests/scan/sram_stubs.v" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$out_dir/cells.v" "$netlist" > "$out_dir/build.log" 2>&1
build_status=$?
[[ $build_status -eq 124 ]] && fail "the build timed out (see $out_dir/build.log)"
[[ $build_status -eq 0 ]] || { tail -20 "$out_dir/build.log"; fail "the bench did not build (see $out_dir/build.log)"; }

# The flops start from random values, as from power-up.
mapfile -t bench_args < "$out_dir/bench.args"
timeout 120 "$out_dir/obj/Vscan_shift_tb" "${bench_args[@]}" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$out_dir/run.log" 2>&1
run_status=$?
grep -v "^- " "$out_dir/run.log"
[[ $run_status -eq 124 ]] && fail "the simulation timed out (see $out_dir/run.log)"
[[ $run_status -eq 0 ]] || fail "the simulation ended with status $run_status (see $out_dir/run.log)"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

echo "Run time: $((SECONDS - start)) s"
verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$out_dir/run.log" | tail -1)
[[ -n $verdict ]] || fail "the bench gave no verdict (see $out_dir/run.log)"
[[ $verdict == "SCAN SHIFT PASS"* ]] || fail "the bench failed (see $out_dir/run.log)"
[[ $trace_status -eq 0 ]] || fail "the chain trace found faults (see $out_dir/chains.txt)"
echo "scan-shift PASS"
