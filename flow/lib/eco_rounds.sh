#!/bin/bash
# The ECO stage of a level: eco.tcl in rounds. A round whose result is short
# of timing with every other check met leaves build/LEVEL/reports/eco_again,
# and the next round repairs that result; eco.tcl bounds the rounds. Any
# other failure ends the stage.
set -eo pipefail
level=$1
threads=$2
if [ -z "$level" ] || [ -z "$threads" ]; then
  echo "usage: flow/lib/eco_rounds.sh LEVEL THREADS" >&2
  exit 2
fi
rm -f build/$level/eco_round_*.odb build/$level/reports/eco_round_*.rpt build/$level/reports/eco_again
round=1
while true; do
  if ECO_ROUND=$round BLOCK=$level THREADS=$threads openroad -no_init -exit flow/lib/eco.tcl; then
    exit 0
  fi
  if [ ! -e build/$level/reports/eco_again ]; then
    exit 1
  fi
  round=$((round + 1))
done
