#!/usr/bin/env bash
# Busy fractions of the line memories, lanes, seams and ports over the workload's peak window (Verilator)
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
build=build/peak_window

fail() {
  echo "FAIL $*"
  exit 1
}

# With --defect the window is taken on to the end of the run's last output line, after the
# sensor inputs have stopped. The check must then fail.
defect=()
if [ "${1:-}" = "--defect" ]; then
  defect=(+peak_defect)
  build=build/peak_window/defect
fi
mkdir -p "$build"

mapfile -t sources < <(python3 -c 'import json; d = json.load(open("designs/urbania_tds.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
scripts/netlist_cells.sh "$build" || fail "cell models could not be built"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -j 3 --top-module peak_window_tb -DFUNCTIONAL --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o peak_window \
  tb/memory_faults.sv scripts/peak_window_tb.sv "${sources[@]}" "$build/cells.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; fail "Verilator build failed"; }

echo "Peak window of the workload run, from scripts/peak_window.sh"
echo "$(verilator --version | cut -d' ' -f1-2), commit $(git describe --always --dirty 2>/dev/null || echo unknown)"
echo

log=$build/workload.log
timeout 600 "$build/obj/peak_window" +test=workload +period_ns=10 "${defect[@]}" > "$log" 2>&1 ||
  fail "the workload run ended with status $? (see $log)"
grep -q "^BENCH PASS" "$log" || { grep "BENCH FAIL" "$log"; fail "the workload run did not pass"; }
grep -E "^(bench: peak window|FIGURE peak)" "$log"
sed -n '/^window /,$p' "$log" | grep -v "^- "
grep -q "^PASS every line memory" "$log"
