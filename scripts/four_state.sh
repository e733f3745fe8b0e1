#!/usr/bin/env bash
# Four-state reset simulation of urbania_tds in Icarus Verilog
set -euo pipefail

cd "$(dirname "$0")/.."
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
build=build/four_state
mkdir -p "$build"

# RTL in the order of the design file
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/urbania_tds.json"))["files"]))')
name=rtl

# With --defect the check runs on a copy of the RTL whose skid buffer count in sensor_pipe
# has lost its reset, so senK_ready is never known. The check must then fail.
if [ "${1:-}" = "--defect" ]; then
  name=defect
  rm -rf "$build/defect"
  mkdir -p "$build/defect"
  pipe=""
  for file in "${rtl[@]}"; do
    mkdir -p "$build/defect/$(dirname "$file")"
    cp "$file" "$build/defect/$file"
    [[ $file == */sensor_pipe.sv ]] && pipe=$file
  done
  if [ -z "$pipe" ]; then
    echo "FAIL no sensor_pipe.sv among the design's files" >&2
    exit 2
  fi
  sed -i "/^ *skid_count <= '0;$/d" "$build/defect/$pipe"
  if cmp -s "$pipe" "$build/defect/$pipe"; then
    echo "FAIL the defect could not be applied to sensor_pipe.sv" >&2
    exit 2
  fi
  diff "$pipe" "$build/defect/$pipe" || true
  rtl=("${rtl[@]/#/$build/defect/}")
fi

# kit models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

# The testbench comes first so that its timescale also holds for the RTL. Icarus notes
# every timing path of the cell library it cannot model, and every always_comb that reads
# part of a vector, so those notes stay in the log and only their count is shown.
log=$build/$name.compile.log
status=0
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/$name.vvp" \
  scripts/four_state_tb.sv "${rtl[@]}" "${models[@]}" > "$log" 2>&1 || status=$?
grep -v ": sorry: " "$log" || true
echo "$(grep -c ": sorry: " "$log" || true) notes on unsupported constructs in $log"
[ "$status" -eq 0 ]

# The RTL's own assertions also fail the check. Only the first of their reports is shown,
# since an unknown state repeats them in every cycle.
log=$build/$name.log
status=0
vvp -n "$build/$name.vvp" > "$log" 2>&1 || status=$?
awk '/^ERROR: /{skip = 1; next} skip{skip = 0; next} {print}' "$log"
failures=$(grep -c "^ERROR: " "$log" || true)
if [ "$failures" -ne 0 ]; then
  echo "FAIL four-state check: $failures assertion reports from the RTL, the first:"
  grep -m1 -A1 "^ERROR: " "$log"
fi
[ "$status" -eq 0 ] && [ "$failures" -eq 0 ] && grep -q "^PASS four-state check" "$log"
