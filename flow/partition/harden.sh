#!/usr/bin/env bash
# Harden one partition master: harden.sh MASTER full|reduced|drop
set -euo pipefail

master=$1
variant=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PART_BUILD:-$root/build/part}
work=$build/$variant/$master
views=$work/views
cores=${PART_CORES:-4}
rtl=${PART_RTL:-$root/testchip/rtl}
master_rtl=$rtl/$master.sv

# A drop is the full master built from its revised RTL in testchip/rtl/drop
case $variant in
  full|reduced) size=$variant ;;
  drop) size=full; master_rtl=$rtl/drop/$master.sv ;;
  *) echo "harden.sh: build must be full, reduced or drop, not '$variant'" >&2; exit 1 ;;
esac
test -f "$master_rtl" || { echo "harden.sh: no RTL for master '$master' at $master_rtl" >&2; exit 1; }

# Routing depth: full-size masters are always routed and extracted, and only
# the reduced ones of CI may stop after global routing.
depth=${PART_DEPTH:-detailed}
case $size-$depth in
  *-detailed|reduced-global) ;;
  *) echo "harden.sh: depth '$depth' is not allowed for a $size master" >&2; exit 1 ;;
esac
test -f "$root/flow/partition/$master.mk" || { echo "harden.sh: no configuration for master '$master'" >&2; exit 1; }
for tool in openroad sta yosys; do
  command -v $tool > /dev/null || { echo "harden.sh: $tool is not on PATH" >&2; exit 1; }
done

# ORFS's own makefile is run serially, whatever jobs the caller's make has.
unset MAKEFLAGS MFLAGS MAKELEVEL
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/partition/config.mk"
      MASTER="$master" PART_SIZE="$size" PART_RTL="$rtl" WORK_HOME="$work" NUM_CORES="$cores")

# At global depth the SPEF is estimated on the global routes instead of
# extracted. The settings go on the command line and into the digest only
# at this depth, so a detailed layout keeps its digest.
if [[ $depth == global ]]; then
  orfs+=(SKIP_DETAILED_ROUTE=1 POST_FINAL_REPORT_TCL="$root/flow/partition/global_spef.tcl")
fi

# The drop must keep the chip floorplan, so every pin goes where the full
# build placed it. Its pin placement is copied in after the clock entry pin of
# pins.tcl, which leaves place_pins nothing to place. PART_FULL_BUILD names the
# full build when it is not beside the drop.
if [[ $variant == drop ]]; then
  full=${PART_FULL_BUILD:-$build/full/$master}
  pinout=$full/results/asap7/$master/base/3_2_place_iop.tcl
  grep -qs '^place_pin ' "$pinout" || { echo "harden.sh: the drop of $master needs the pin placement of its full build, $pinout" >&2; exit 1; }
  mkdir -p "$work"
  { echo "# Pins of the $master drop as its full build placed them, written by flow/partition/harden.sh"
    cat "$root/flow/partition/pins.tcl"
    grep '^place_pin ' "$pinout"; } > "$work/pins.tcl"
  files=$("${orfs[@]}" print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
  [[ " $files " == *" $rtl/$master.sv "* ]] || { echo "harden.sh: ORFS gave no $rtl/$master.sv in VERILOG_FILES" >&2; exit 1; }
  files=${files/"$rtl/$master.sv"/$master_rtl}
  orfs+=(VERILOG_FILES="$files" IO_CONSTRAINTS="$work/pins.tcl")
fi

# The reduced masters' OpenROAD steps read Liberty copies without the kit's
# dont-use cells, because parsing the full sets took half of every step's
# load time (20 s a step for strmerge's three Vts). Synthesis keeps the full
# sets, because ABC mapped strmerge differently without the dont-use cells.
# Only this size passes the copies, and only its digest reads their script.
if [[ $size == reduced ]]; then
  kit=$("${orfs[@]}" print-DONT_USE_CELLS print-SLOW_LIB_FILES print-FAST_LIB_FILES)
  dont_use=$(sed -n 's/^DONT_USE_CELLS: //p' <<< "$kit")
  test -n "$dont_use" || { echo "harden.sh: ORFS gave no DONT_USE_CELLS" >&2; exit 1; }
  copied="SLOW_LIB_FILES FAST_LIB_FILES"
  for key in $copied; do
    stock=$(sed -n "s/^$key: //p" <<< "$kit")
    test -n "$stock" || { echo "harden.sh: ORFS gave no $key" >&2; exit 1; }
    copies=$(tclsh "$root/flow/partition/reduced_liberty.tcl" "$work/liberty" "$dont_use" $stock) || {
      echo "harden.sh: the reduced Liberty copies of $master failed" >&2
      exit 1
    }
    orfs+=("$key=$copies")
  done
fi
results=$work/results/asap7/$master/base
outputs=("$results/6_final.odb" "$results/6_final.v" "$results/6_final.spef" "$views/$master.lef"
         "$views/${master}_slow.lib" "$views/${master}_fast.lib"
         "$views/${master}_slow.json" "$views/${master}_fast.json")

mkdir -p "$work" "$views"
times=$views/times.txt
: > "$times"

step() {
  local name=$1 status=0
  shift
  local start=$(date +%s)
  "$@" || status=$?
  echo "$name $(( $(date +%s) - start ))" >> "$times"
  return $status
}

# Layout
# A layout is kept while the flow's inputs and tools are unchanged
# (PART_FORCE=1 builds it again). Views and tables are always written anew.
inputs=$( (if [[ $depth == global ]]; then echo "depth global"; cat "$root/flow/partition/global_spef.tcl"; fi
           if [[ $variant == drop ]]; then echo "drop"; cat "$work/pins.tcl"; fi
           if [[ $size == reduced ]]; then echo "liberty copies $copied without $dont_use"; cat "$root/flow/partition/reduced_liberty.tcl"; fi
           cd "$root/flow/partition" && cat config.mk "$master.mk" macros.tcl pins.tcl pdn.tcl rc.tcl post_cts.tcl;
           cat "$root/testchip/sdc/$master.sdc"; cat "$rtl"/{chip_fifo,flop_ram,cfg_port}.sv "$master_rtl";
           openroad -version; yosys -V; echo "$FLOW_HOME") |
         sha256sum | cut -d' ' -f1)
stamp=$work/layout.sha256
if [[ ${PART_FORCE:-0} != 1 && -f $stamp && $(cat "$stamp") == "$inputs" && -s $results/6_final.odb &&
      -s $results/6_final.v && -s $results/6_final.spef ]]; then
  echo "harden.sh: the layout of $master ($variant, $depth) is up to date"
else
  rm -f "$stamp"
  rm -rf "$work"/{results,logs,objects,reports}
  step orfs "${orfs[@]}" finish > "$work/flow.log" 2>&1 || {
    tail -20 "$work/flow.log" >&2
    echo "harden.sh: the ORFS flow of $master ($variant) failed, log $work/flow.log" >&2
    exit 1
  }
  echo "$inputs" > "$stamp"
fi

# Timing views, abstract and latency tables, one corner per process
views_corner() {
  local corner=$1 key libs
  step "views_$corner" "${orfs[@]}" run RUN_SCRIPT="$root/flow/partition/views.tcl" \
    RUN_LOG_NAME_STEM="views_$corner" PART_CORNER=$corner PART_VIEWS="$views" > "$views/views_$corner.log" 2>&1 || {
    tail -20 "$views/views_$corner.log" >&2
    echo "harden.sh: the $corner view of $master failed" >&2
    exit 1
  }
  key=$(echo $corner | tr a-z A-Z)_LIB_FILES
  libs=$("${orfs[@]}" print-$key | sed -n "s/^$key: //p")
  test -n "$libs" || { echo "harden.sh: ORFS gave no $key" >&2; exit 1; }
  tr ' ' '\n' <<< "$libs" | sed '/^$/d' > "$views/${master}_$corner.liberty"
  step "latency_$corner" env PART_CORNER=$corner PART_LIBS="$libs" PART_MASTER=$master \
    PART_RESULTS="$results" PART_SDC="$root/testchip/sdc/$master.sdc" \
    PART_TABLE="$views/${master}_$corner.json" PART_KCTS="$root/tcl/kcts/kcts.tcl" \
    sta -no_init -no_splash -exit "$root/flow/partition/latency.tcl" > "$views/latency_$corner.log" 2>&1 || {
    tail -20 "$views/latency_$corner.log" >&2
    echo "harden.sh: the $corner latency table of $master failed" >&2
    exit 1
  }
}

# The reduced masters' corners run side by side, because they sit on the
# critical path of CI (51 s one after the other on strmerge).
if [[ $size == reduced ]]; then
  views_corner slow & slow_job=$!
  views_corner fast & fast_job=$!
  failed=0
  wait $slow_job || failed=1
  wait $fast_job || failed=1
  [[ $failed == 0 ]] || exit 1
else
  for corner in slow fast; do
    views_corner $corner
  done
fi

# A drop whose outline or pins moved would not fit the chip floorplan
if [[ $variant == drop ]]; then
  abstract=$full/views/$master.lef
  shape() { sed -n '/^ *SIZE /p; /^ *PIN /,/^ *END /p' "$1"; }
  [[ $(shape "$abstract" 2> /dev/null | grep -c '^ *PIN ') -gt 0 ]] || {
    echo "harden.sh: no abstract with pins of the full $master at $abstract" >&2
    exit 1
  }
  if ! diff <(shape "$abstract") <(shape "$views/$master.lef") > "$views/abstract.diff"; then
    echo "harden.sh: the outline or pins of the $master drop differ from its full build, see $views/abstract.diff" >&2
    exit 1
  fi
fi

# Outputs the top flow reads
for file in "${outputs[@]}"; do
  test -s "$file" || { echo "harden.sh: $file is missing or empty" >&2; exit 1; }
done
echo "harden.sh: $master ($variant, $depth routing) done in $work"
