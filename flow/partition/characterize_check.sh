#!/usr/bin/env bash
# Bad inputs to kcts::characterize must stop it with the right error code:
# characterize_check.sh MASTER full|reduced
set -uo pipefail

master=$1
size=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PART_BUILD:-$root/build/part}
work=$build/$size/$master
results=$work/results/asap7/$master/base
check=$work/characterize_check
mkdir -p "$check"

orfs=(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/partition/config.mk"
      MASTER="$master" PART_SIZE="$size" WORK_HOME="$work")
slow=$("${orfs[@]}" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
fast=$("${orfs[@]}" print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
for file in "$results/6_final.v" "$results/6_final.spef"; do
  test -s "$file" || { echo "characterize_check.sh: $file is missing; harden $master ($size) first" >&2; exit 1; }
done
test -n "$slow" -a -n "$fast" || { echo "characterize_check.sh: ORFS gave no Liberty lists" >&2; exit 1; }

failures=0

# run NAME EXPECTED OPTIONS...: EXPECTED is an error code, or 'table'
run() {
  local name=$1 expected=$2
  shift 2
  local script=$check/$name.tcl log=$check/$name.log out=$check/$name.json
  rm -f "$out"
  {
    echo "source {$root/tcl/kcts/kcts.tcl}"
    echo "if {[catch {kcts::characterize $* -out {$out}} message]} { puts \"result: \$message\"; exit 0 }"
    echo "puts \"result: table\""
  } > "$script"
  sta -no_init -no_splash -exit "$script" > "$log" 2>&1
  local result=$(sed -n 's/^result: //p' "$log" | head -1)
  if [[ $expected == table && $result == table && -s $out ]] || [[ $expected != table && $result == $expected:* ]]; then
    echo "pass  $name: $result"
  else
    echo "FAIL  $name: expected $expected, got '${result:-no result, see $log}'"
    failures=$((failures + 1))
  fi
}

common="-master $master -corner slow -verilog {$results/6_final.v} -sdc {$root/testchip/sdc/$master.sdc}"
run good table $common -spef "{$results/6_final.spef}" -liberty "{$slow}"
run missing_spef KCTS-1 $common -spef "{$results/no_such.spef}" -liberty "{$slow}"
run no_clock_pin KCTS-3 $common -spef "{$results/6_final.spef}" -liberty "{$slow}" -clock_pin no_such_clk
run mixed_corners KCTS-3 $common -spef "{$results/6_final.spef}" -liberty "{$slow $fast}"
run few_slews KCTS-1 $common -spef "{$results/6_final.spef}" -liberty "{$slow}" -slews "{10 20 30}"

if ((failures)); then
  echo "characterize_check.sh: $failures case(s) failed"
  exit 1
fi
