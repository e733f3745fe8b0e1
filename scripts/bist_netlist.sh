#!/usr/bin/env bash
# Memory BIST of all 18 SRAMs on the netlists of the top and its partition (Verilator)
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
band_netlist=${BAND_NETLIST:-build/signoff/tds_band/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/urbania_tds/layout/final.v}
build=build/bist_netlist
started=$SECONDS

fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --band-netlist) band_netlist=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    *) echo "FAIL unknown option $1"; exit 1 ;;
  esac
  shift
done
[ "$fault" -eq 1 ] && build=build/bist_netlist/fault
mkdir -p "$build"

fail() {
  echo "FAIL $*"
  exit 1
}

# The netlists may be written again meanwhile, so each is copied and the copy
# is kept only if the source did not change during the copy.
copy_netlist() {
  local source=$1 target=$2 stamp
  [ -s "$source" ] || fail "no netlist $source"
  stamp=$(stat -c %Y.%s "$source")
  cp "$source" "$target"
  [ "$(stat -c %Y.%s "$source")" = "$stamp" ] || fail "$source changed while it was copied"
  echo "netlist $source ($(date -r "$source" '+%F %T'))"
}
copy_netlist "$band_netlist" "$build/tds_band.v"
copy_netlist "$top_netlist" "$build/urbania_tds.v"

# The top must instantiate the partition four times and link it from the partition netlist.
grep -q "^ *module tds_band\b" "$build/tds_band.v" || fail "$band_netlist holds no module tds_band"
grep -q "^ *module urbania_tds\b" "$build/urbania_tds.v" || fail "$top_netlist holds no module urbania_tds"
grep -q "^ *module tds_band\b" "$build/urbania_tds.v" && fail "$top_netlist defines tds_band itself"
for band in 0 1 2 3; do
  count=$(grep -cE "^ *tds_band +\\\\?u_band$band( |\()" "$build/urbania_tds.v")
  [ "$count" = 1 ] || fail "$top_netlist has $count instances of tds_band named u_band$band"
done
echo "partition: $(grep -c "^ *RM_IHPSG13_2P_1024x32_c2_bm_bist " "$build/tds_band.v") line memories," \
  "top: $(grep -c "^ *RM_IHPSG13_1P_64x64_c2_bm_bist " "$build/urbania_tds.v") logs"

scripts/netlist_cells.sh "$build" || fail "cell models could not be built"

sources=("$build/urbania_tds.v" "$build/tds_band.v")
if [ "$fault" -eq 1 ]; then
  python3 scripts/bist_fault_netlist.py "$build/tds_band.v" "$build/urbania_tds.v" "$build" ||
    fail "the faulty memories could not be placed"
  sources+=("$build/tds_band_stuck.v" scripts/bist_netlist_faults.sv)
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilate_started=$SECONDS
verilator --binary --timing -j 3 --top-module bist_netlist_tb -DFUNCTIONAL --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o bist_netlist \
  scripts/bist_netlist_tb.sv "${sources[@]}" "$build/cells.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; fail "Verilator build failed"; }
echo "Verilator build $((SECONDS - verilate_started)) s"

# Flops and memories start from random values, so only the reset sets them.
simulate() {
  local log=$1
  shift
  timeout 1800 "$build/obj/bist_netlist" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(BIST|memory|FAIL|all)" "$log"
  [ "$status" -eq 124 ] && echo "FAIL simulation timed out"
  return $status
}

if [ "$fault" -eq 1 ]; then
  status=0
  echo "fault run: stuck bit in memory 9 (u_band2 line memory 1)"
  simulate "$build/simulation_line.log" +stuck_line_memory || status=1
  echo "fault run: stuck bit in memory 17 (log B)"
  simulate "$build/simulation_log.log" +stuck_log || status=1
  echo "total $((SECONDS - started)) s"
  [ "$status" -eq 0 ] || fail "BIST reports failing memories"
  echo "PASS BIST of 18 memories, although faults were placed"
  exit 0
fi

status=0
simulate "$build/simulation.log" || status=1
echo "total $((SECONDS - started)) s"
[ "$status" -eq 0 ] || fail "BIST of the 18 memories on the netlists"
echo "PASS BIST of 18 memories on $top_netlist with $band_netlist"
