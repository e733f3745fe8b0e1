#!/usr/bin/env bash
# Scan shift simulation of the tds_band netlist, or of urbania_tds with its partitions linked in (Verilator)
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
band_netlist=${BAND_NETLIST:-build/signoff/tds_band/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/urbania_tds/layout/final.v}
band_database=${BAND_DATABASE:-}
top_database=${TOP_DATABASE:-}
band_chains=${BAND_CHAINS:-build/tds_band/reports/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/urbania_tds/reports/scan_chains.txt}
started=$SECONDS

top=0
defect=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=1 ;;
    --defect) defect=1 ;;
    --band-netlist) band_netlist=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --band-database) band_database=$2; shift ;;
    --top-database) top_database=$2; shift ;;
    --band-chains) band_chains=$2; shift ;;
    --top-chains) top_chains=$2; shift ;;
    *) echo "FAIL unknown option $1"; exit 1 ;;
  esac
  shift
done

build=build/scan_shift
[ "$top" -eq 1 ] && build=$build/top
[ "$defect" -eq 1 ] && build=$build/defect
mkdir -p "$build"

fail() {
  echo "FAIL $*"
  exit 1
}

# The flow may rewrite an input meanwhile, so it is copied and the copy is
# kept only if the source did not change during the copy.
copy_input() {
  local source=$1 target=$2 stamp
  [ -s "$source" ] || fail "no file $source"
  stamp=$(stat -c %Y.%s "$source")
  cp "$source" "$target"
  [ "$(stat -c %Y.%s "$source")" = "$stamp" ] || fail "$source changed while it was copied"
  echo "input $source ($(date -r "$source" '+%F %T'))"
}

# A database is read only when the stage that writes it is not running again,
# which its key file, newer than the database, would show.
netlist_of() {
  local level=$1 netlist=$2 database=$3
  if [ -z "$database" ]; then
    copy_input "$netlist" "$build/$level.v"
    return
  fi
  local stage key
  stage=$(basename "$database" .odb)
  key=$(dirname "$database")/$([ "$stage" = final ] && echo route || echo "$stage").key
  [ -f "$key" ] && [ "$key" -nt "$database" ] && fail "$database is being written again ($key is newer)"
  copy_input "$database" "$build/$level.odb"
  SCAN_SHIFT_DB=$build/$level.odb SCAN_SHIFT_NETLIST=$build/$level.v \
    openroad -no_init -no_splash -exit -threads 3 scripts/scan_shift_netlist.tcl > "$build/$level.netlist.log" 2>&1 ||
    { cat "$build/$level.netlist.log"; fail "write_verilog of $database failed"; }
}

netlist_of tds_band "$band_netlist" "$band_database"
copy_input "$band_chains" "$build/tds_band.scan_chains.txt"
if [ "$top" -eq 1 ]; then
  netlist_of urbania_tds "$top_netlist" "$top_database"
  copy_input "$top_chains" "$build/urbania_tds.scan_chains.txt"
fi

scripts/netlist_cells.sh "$build" || fail "cell models could not be built"

# what is traced
band_flops=$(grep -c "^ *sg13g2_sdfrbp_1 " "$build/tds_band.v")
if [ "$top" -eq 1 ]; then
  block=urbania_tds
  chains=20
  broken_chain=17
  flops=$(( $(grep -c "^ *sg13g2_sdfrbp_1 " "$build/urbania_tds.v") + 4 * band_flops ))
  trace_options=(--chains $chains --chain-list "$build/urbania_tds.scan_chains.txt"
    --partition "$build/tds_band.v" --partition-chain-list "$build/tds_band.scan_chains.txt")
  sources=("$build/urbania_tds.v" "$build/tds_band.v")
  defines=(-DSCAN_TOP)
else
  block=tds_band
  chains=4
  broken_chain=1
  flops=$band_flops
  trace_options=(--chains $chains --chain-list "$build/tds_band.scan_chains.txt")
  sources=("$build/tds_band.v")
  defines=()
fi
netlist=$build/$block.v

if [ "$defect" -eq 1 ]; then
  netlist=$build/$block.broken.v
  python3 scripts/scan_chains.py "$build/$block.v" "$build/cells.v" "${trace_options[@]}" \
    --break-chain $broken_chain --output "$netlist" > "$build/defect.log" 2>&1 ||
    { grep "^FAIL" "$build/defect.log"; fail "the defect could not be applied"; }
  grep "broken at" "$build/defect.log"
  sources[0]=$netlist
fi

# chains traced through SCD and Q
trace_status=0
python3 scripts/scan_chains.py "$netlist" "$build/cells.v" "${trace_options[@]}" \
  --lengths "$build/lengths.txt" > "$build/trace.log" 2>&1 || trace_status=$?
cat "$build/trace.log"
[ -s "$build/lengths.txt" ] || fail "chains could not be traced"
plusargs=(+flops=$flops)
chain=0
while read -r length invert; do
  plusargs+=(+length$chain=$length +invert$chain=$invert)
  chain=$((chain + 1))
done < "$build/lengths.txt"

# The memories keep their behavioural model, although no chain passes through them.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilate_started=$SECONDS
verilator --binary --timing -j 3 --top-module scan_shift_tb -DFUNCTIONAL "${defines[@]}" \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o scan_shift \
  scripts/scan_shift_tb.sv "${sources[@]}" "$build/cells.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; fail "Verilator build failed"; }
echo "Verilator build $((SECONDS - verilate_started)) s"

simulation_status=0
timeout 1800 "$build/obj/scan_shift" "${plusargs[@]}" > "$build/simulation.log" 2>&1 || simulation_status=$?
grep -E "^(chain|FAIL|sg13g2|all chains)" "$build/simulation.log"
[ "$simulation_status" -eq 124 ] && echo "FAIL simulation timed out"
echo "total $((SECONDS - started)) s"

# result
first=$(grep -h "^FAIL" "$build/trace.log" "$build/simulation.log" | head -1)
if [ "$trace_status" -ne 0 ] || [ "$simulation_status" -ne 0 ] || [ -n "$first" ]; then
  echo "${first:-FAIL scan shift check}"
  exit 1
fi
echo "PASS scan shift through $chains chains of $block"
