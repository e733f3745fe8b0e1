#!/usr/bin/env bash
# The top's bench at 4 and 2 interpolator lanes, every run of the design file
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PDK_ROOT

sources=$root
out=build/bench_lanes
lanes_list="4 2"
jobs=4
timeout_s=120

# --sources takes the RTL from another tree, such as an earlier release. The bench, its memory
# models and its vectors always come from this checkout.
while [ $# -gt 0 ]; do
  case $1 in
    --sources) sources=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--sources DIR] [--out DIR] [--lanes \"4 2\"] [--jobs N]" >&2; exit 2 ;;
  esac
done

# No more than four simulations at once.
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

# design files, bench files, vector folders and runs from the design file, memory models from
# the sign-off configuration
design=$(python3 - <<'EOF'
import json
import os
import tomllib

design = json.load(open("designs/urbania_tds.json"))
config = tomllib.load(open("signoff/urbania_tds.toml", "rb"))
models = []
for macro in config.get("macro", []):
    for path in macro.get("model", []):
        path = path.replace("$PDK_ROOT", os.environ["PDK_ROOT"])
        if path not in models:
            models.append(path)
print("rtl", *design["files"])
print("bench", *design["bench"]["files"])
print("data", *design["bench"]["data"])
print("models", *models)
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
EOF
)
read -r -a rtl <<< "$(sed -n 's/^rtl //p' <<< "$design")"
read -r -a bench <<< "$(sed -n 's/^bench //p' <<< "$design")"
read -r -a data <<< "$(sed -n 's/^data //p' <<< "$design")"
read -r -a models <<< "$(sed -n 's/^models //p' <<< "$design")"
mapfile -t runs < <(sed -n 's/^run //p' <<< "$design")

# The bench's own memory models are copied with the bench, the kit's are read in place.
kit_models=()
own_models=()
for model in "${models[@]}"; do
  if [[ $model == /* ]]; then
    kit_models+=("$model")
  else
    own_models+=("$model")
  fi
done

# the kit's clock gate, which the RTL instantiates, from the cell models of the netlist checks
scripts/netlist_cells.sh "$out/cells" > /dev/null || { echo "FAIL cell models could not be built"; exit 1; }
kit_models+=("$out/cells/cells.v")

# one copy of the sources per lanes setting, with tds_pkg's LANES set
for lanes in $lanes_list; do
  tree=$out/$lanes
  rm -rf "$tree"
  mkdir -p "$tree"
  for file in "${rtl[@]}"; do
    if [ ! -f "$sources/$file" ]; then
      echo "FAIL lanes=$lanes build: $sources/$file is missing"
      exit 1
    fi
    mkdir -p "$tree/$(dirname "$file")"
    cp "$sources/$file" "$tree/$file"
  done
  for file in "${bench[@]}" "${own_models[@]}"; do
    mkdir -p "$tree/$(dirname "$file")"
    cp "$root/$file" "$tree/$file"
  done
  for folder in "${data[@]}"; do
    mkdir -p "$tree/$(dirname "$folder")"
    cp -r "$root/$folder" "$tree/$folder"
  done

  package=$(printf '%s\n' "${rtl[@]}" | grep '/tds_pkg.sv$' || true)
  if [ -z "$package" ]; then
    echo "FAIL lanes=$lanes build: no tds_pkg.sv among the design's files"
    exit 1
  fi
  sed -i -E "s/^( *localparam int LANES = )[0-9]+;/\1$lanes;/" "$tree/$package"
  if ! grep -Eq "^ *localparam int LANES = $lanes;" "$tree/$package"; then
    echo "FAIL lanes=$lanes build: LANES could not be set in $package"
    exit 1
  fi
done

# Verilator builds, both settings at once, with the sign-off command's options
build_one() {
  local lanes=$1
  local tree=$out/$lanes
  local files=("${rtl[@]:0:1}" "${kit_models[@]}" "${own_models[@]}" "${rtl[@]:1}" "${bench[@]}")
  (
    cd "$tree"
    verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
      --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module urbania_tds_tb --Mdir obj -o bench "${files[@]}"
  ) > "$tree/build.log" 2>&1
}

pids=()
for lanes in $lanes_list; do
  build_one "$lanes" &
  pids+=($!)
done
status=0
index=0
for lanes in $lanes_list; do
  if ! wait "${pids[$index]}"; then
    echo "FAIL lanes=$lanes build: see $out/$lanes/build.log"
    status=1
  fi
  index=$((index + 1))
done
[ "$status" -eq 0 ] || exit 1

# one run: the last line of the bench's own output must be BENCH PASS
run_one() {
  local lanes=$1
  shift
  local plusargs=$*
  local name=${plusargs//+/}
  name=${name// /,}
  local tree=$out/$lanes
  local log=$tree/run.$name.log
  local start end code verdict last line
  start=$(date +%s.%N)
  code=0
  (cd "$tree" && timeout "$timeout_s" obj/bench +verilator+seed+1 $plusargs +period_ns=10) > "$log" 2>&1 || code=$?
  end=$(date +%s.%N)
  last=$(grep -v -e '^- ' -e '^$' -e '^SIGNOFF ' "$log" | tail -n 1 || true)
  verdict=PASS
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=FAIL
  fi
  line=$(printf '%s lanes=%s %s %.2f s' "$verdict" "$lanes" "$name" "$(echo "$end - $start" | bc)")
  if [ "$verdict" = FAIL ]; then
    if [ "$code" -eq 124 ]; then
      line="$line: timed out after $timeout_s s"
    else
      line="$line: $(grep -m1 -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log" || echo "exit $code, last line: $last")"
    fi
  fi
  echo "$line"
}
export -f run_one
export out timeout_s

# The runs finish in any order and are listed in the design file's order.
results=$out/results.txt
for lanes in $lanes_list; do
  for plusargs in "${runs[@]}"; do
    printf '%s %s\n' "$lanes" "$plusargs"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ > "$results"
for lanes in $lanes_list; do
  for plusargs in "${runs[@]}"; do
    name=${plusargs//+/}
    grep " lanes=$lanes ${name// /,} " "$results"
  done
done

# run time per lanes setting, summed over the runs
for lanes in $lanes_list; do
  total=$(grep " lanes=$lanes " "$results" | sed -E 's/^[A-Z]+ lanes=[0-9]+ [^ ]+ ([0-9.]+) s.*/\1/' | paste -sd+ | bc)
  printf 'lanes=%s: %d runs, %.2f s of simulation in all\n' "$lanes" "${#runs[@]}" "$total"
done

expected=$(( ${#runs[@]} * $(wc -w <<< "$lanes_list") ))
passed=$(grep -c "^PASS " "$results" || true)
echo "$passed of $expected runs passed"
[ "$passed" -eq "$expected" ]
