#!/usr/bin/env bash
# Post-tree repair rounds: fast then slow, each mode in its own session,
# until a round leaves hold clean everywhere or changes nothing, or the
# rounds run out. Setup is not part of the test, because the period is set
# for the baseline to miss it.
#
#   repair.sh IN_ODB OUT_ODB WORK_DIR
set -euo pipefail

input=$1 output=$2 work=$3
rounds=${TOP_REPAIR_ROUNDS:-3}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
summary=$work/repair.txt
: > "$summary"

current=$input
for round in $(seq 1 "$rounds"); do
  changed=0
  unclean=0
  for corner in fast slow; do
    for mode in func test; do
      step=$work/r${round}_${corner}_${mode}
      sdc_var=TOP_SDC_${mode^^}
      TOP_IN=$current TOP_OUT=$step.odb TOP_CORNERS=$corner TOP_MODE=$mode TOP_SDC=${!sdc_var} \
        TOP_ROUND=$round TOP_SUMMARY=$summary \
        openroad -no_init -exit -threads "${TOP_THREADS:-3}" "$here/repair.tcl" > "$step.log" 2>&1 \
        || { echo "repair: $step failed, see $step.log" >&2; tail -n 20 "$step.log" >&2; exit 1; }
      current=$step.odb
      tail -n 1 "$summary"
      changed=$(( changed + $(tail -n 1 "$summary" | awk '{print $NF}') ))
      unclean=$(( unclean + $(tail -n 1 "$summary" | awk '{print ($9 < 0)}') ))
    done
  done
  if [ "$changed" -eq 0 ] || [ "$unclean" -eq 0 ]; then
    break
  fi
done

cp "$current" "$output"
