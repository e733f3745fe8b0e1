#!/usr/bin/env bash
# Port arcs of a level's timing models against its flat timing on sign-off's extraction
set -uo pipefail

cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
level=tds_band
jobs=3
signoff_out=""
out=""
corners="slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C"
modes="model func shift bist"

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --signoff) signoff_out=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--level LEVEL] [--jobs N] [--signoff DIR] [--out DIR]"; exit 2 ;;
  esac
done
signoff_out=${signoff_out:-build/$level/view_arcs/signoff}
out=${out:-build/$level/view_arcs}

fail() {
  echo "FAIL $*"
  exit 1
}

for pair in $corners; do
  corner=${pair%%:*}
  for file in build/$level/eco.odb build/$level/routed/${level}_$corner.lib build/$level/routed/views_$corner.sdc \
      $signoff_out/parasitics/${pair#*:}.spef; do
    [ -s "$file" ] || fail "missing input $file"
  done
done
mkdir -p "$out"
for pair in $corners; do
  rm -rf "${out:?}/${pair%%:*}" "$out/${pair%%:*}".*
done

# the model alone, in a wrapper netlist, and the level flat in each mode
for pair in $corners; do
  corner=${pair%%:*}
  python3 scripts/view_arcs.py wrapper build/$level/routed/${level}_$corner.lib $out/$corner/wrapper.v \
    || fail "no wrapper for the $corner model"
done
run() {
  local corner=$1 spef=$2 mode=$3
  if [ "$mode" = wrapper ]; then
    BLOCK=$level CORNER=$corner MODE=model MODEL=build/$level/routed/${level}_$corner.lib \
      WRAPPER=$out/$corner/wrapper.v OUT=$out/$corner/wrapper.txt \
      sta -no_init -exit scripts/view_arcs.tcl > "$out/$corner.$mode.log" 2>&1
  else
    BLOCK=$level THREADS=1 CORNER=$corner MODE=$mode SPEF=$spef OUT=$out/$corner/$mode.txt \
      openroad -no_init -exit scripts/view_arcs.tcl > "$out/$corner.$mode.log" 2>&1
  fi || echo "FAIL view_arcs.tcl $corner $mode (see $out/$corner.$mode.log)"
  grep -h "^wrote" "$out/$corner.$mode.log" | sed "s/^/$corner $mode: /"
}
export -f run
export level out
for pair in $corners; do
  for mode in wrapper $modes; do
    echo "${pair%%:*} $signoff_out/parasitics/${pair#*:}.spef $mode"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run "$@"' _ | tee "$out/sessions.log"
grep -q "^FAIL" "$out/sessions.log" && fail "a timing session failed"

status=0
for pair in $corners; do
  corner=${pair%%:*}
  python3 scripts/view_arcs.py compare --model $out/$corner/wrapper.txt \
    --liberty build/$level/routed/${level}_$corner.lib --flat $out/$corner/model.txt \
    --mode func=$out/$corner/func.txt --mode shift=$out/$corner/shift.txt --mode bist=$out/$corner/bist.txt \
    --corner $corner --csv $out/$corner.csv | tee "$out/$corner.txt" || status=1
done
exit $status
