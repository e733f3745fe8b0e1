#!/usr/bin/env bash
# Manifest of the hand-off folder: what each file is, its checksum, and the
# commit and stage logs that built it.
set -euo pipefail
folder=$1
commit=$(git rev-parse --short HEAD)
state=$(git diff --quiet HEAD -- . && echo clean || echo "with uncommitted changes")
echo "Urbania-TDS hand-off views, collected by make handoff at commit $commit ($state) on $(date -u +%Y-%m-%d)"
for level in tds_band urbania_tds; do
  for stage in route eco views_slow; do
    log=build/$level/logs/$stage.log
    if [ -f "$log" ]; then
      echo "$level $stage stage log written $(date -u -r "$log" '+%Y-%m-%d %H:%M') UTC"
    fi
  done
done
echo
describe() {
  case $1 in
    *.gds) echo "layout stream of the ECO stage's result" ;;
    *.lef) echo "abstract: pins, obstructions and supply pins" ;;
    *_slow.lib|*_typ.lib|*_fast.lib) echo "timing model at the ${1##*_} corner (${1%.lib}), written in a session of its own" ;;
    *_slow.spef|*_typ.spef|*_fast.spef) echo "extracted parasitics for that corner's session (the kit's nominal rules, so equal at every corner)" ;;
    *.spef) echo "extracted parasitics of the routed level" ;;
    *.v) echo "gate netlist of the routed level" ;;
    *.func.*.sdc) echo "functional mode constraints, port delays as numbers" ;;
    *.shift.*.sdc) echo "scan shift mode constraints, port delays as numbers" ;;
    *.bist.*.sdc) echo "memory BIST mode constraints, port delays as numbers" ;;
    *.sdc) echo "constraints the timing models were written from (write_sdc)" ;;
    *_pins_*.csv) echo "pin order along the edge, from the LEF (scripts/pin_order.py)" ;;
    *) echo "other" ;;
  esac
}
for file in "$folder"/*; do
  name=$(basename "$file")
  [ "$name" = MANIFEST.txt ] && continue
  printf '%-34s %s  %s\n' "$name" "$(sha256sum "$file" | cut -c1-16)" "$(describe "$name")"
done
