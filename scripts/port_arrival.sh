#!/bin/bash
# Port arrival check of one level at SS, TT and FF, on a signoff run's final
# netlist and extracted parasitics (flow/constraints/port_arrival_check.tcl,
# doc/budgets.rst "Clock arrival at the neighbours").
#   scripts/port_arrival.sh LEVEL SIGNOFF_RUN OUT
# The Liberty files of each corner are the ones that the signoff run timed
# with. Prints one line a corner and PASS or FAIL last; a corner whose
# session gives no verdict fails.
set -u
level=$1 run=$2 out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
failed=0
for pair in SS:slow TT:typical FF:fast; do
  corner=${pair%%:*} role=${pair##*:}
  setup=$run/timing/func/$corner/sta.tcl
  if [ ! -f "$setup" ] || [ ! -f "$run/parasitics/$corner.spef" ] || [ ! -f "$run/layout/final.odb" ]; then
    echo "$corner: FAIL, signoff run $run lacks $setup, its $corner parasitics or its layout"
    failed=1
    continue
  fi
  libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$setup" | tr -d '"')
  if [ -z "$libs" ]; then
    echo "$corner: FAIL, no Liberty list in $setup"
    failed=1
    continue
  fi
  (cd "$root" && LEVEL=$level ROLE=$role MODE=func ODB=$run/layout/final.odb SPEF=$run/parasitics/$corner.spef \
    LIBS="$libs" openroad -no_splash -threads 4 -exit flow/constraints/port_arrival_check.tcl) > "$out/$corner.log" 2>&1
  verdict=$(tail -n 1 "$out/$corner.log")
  grep -E 'clk mean arrival|ps at the neighbours' "$out/$corner.log"
  echo "$corner: $verdict"
  case $verdict in
    "port_arrival_check: PASS") ;;
    *) failed=1 ;;
  esac
done
if [ $failed = 1 ]; then echo FAIL; exit 1; fi
echo PASS
