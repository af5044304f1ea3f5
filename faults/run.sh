#!/usr/bin/env bash
# Plant every fault of faults/table.tsv in its own copy of the checkout and
# run the checks that cover its file; each must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=$build/faults
table=$root/faults/table.tsv
checks=$root/faults/checks.tsv

# Rows: all of them, those named, or with -chip or -no-chip only those whose
# checks do or do not read the reduced chip's build folders (top, part), so
# CI can run the others while the chip is being built
select=all
only=()
for argument in "$@"; do
  case $argument in
    -chip) select=chip ;;
    -no-chip) select=no-chip ;;
    *) only+=("$argument") ;;
  esac
done

[ -f "$table" ] || { echo "faults: no table at $table" >&2; exit 1; }
[ -f "$checks" ] || { echo "faults: no check map at $checks" >&2; exit 1; }
mkdir -p "$work"
summary=$work/summary-$select.tsv
printf 'id\tfile\toperator\tresult\n' > "$summary"
missed=0
count=0

while IFS=$'\t' read -r id file operator original mutated; do
  [ "$id" = id ] && continue
  if [ ${#only[@]} -gt 0 ] && [[ " ${only[*]} " != *" $id "* ]]; then continue; fi

  # Check map: first glob that matches the file
  targets=""; links=""
  while IFS=$'\t' read -r pattern map_targets map_links; do
    case "$pattern" in ''|'#'*) continue ;; esac
    # shellcheck disable=SC2254
    case "$file" in $pattern) targets=$map_targets; links=$map_links; break ;; esac
  done < "$checks"
  if [ -z "$targets" ]; then
    [ "$select" = chip ] && continue
    echo "faults: $id: no check covers $file" >&2
    printf '%s\t%s\t%s\tno check\n' "$id" "$file" "$operator" >> "$summary"
    missed=1; continue
  fi
  chip=no-chip
  for link in $links; do
    case $link in top|part) chip=chip ;; esac
  done
  [ "$select" != all ] && [ "$select" != "$chip" ] && continue

  count=$((count + 1))

  # Copy of the checkout with the fault planted
  copy=$work/$id
  rm -rf "$copy"; mkdir -p "$copy/build"
  (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$copy")
  for link in $links; do
    [ -e "$build/$link" ] || { echo "faults: $id needs build/$link, which does not exist" >&2; missed=1; continue 2; }
    ln -s "$build/$link" "$copy/build/$link"
  done
  if ! ORIGINAL=$original MUTATED=$mutated tclsh "$root/faults/plant.tcl" "$copy/$file"; then
    printf '%s\t%s\t%s\tnot planted\n' "$id" "$file" "$operator" >> "$summary"
    missed=1; continue
  fi

  echo "faults: $id ($operator in $file): make $targets"
  if make -C "$copy" ROOT="$copy" BUILD="$copy/build" $targets > "$copy.log" 2>&1; then
    echo "faults: $id was NOT caught (log $copy.log)"
    printf '%s\t%s\t%s\tmissed\n' "$id" "$file" "$operator" >> "$summary"
    missed=1
  else
    echo "faults: $id caught"
    printf '%s\t%s\t%s\tcaught\n' "$id" "$file" "$operator" >> "$summary"
  fi
done < "$table"

column -t -s $'\t' "$summary"
if [ "$count" -eq 0 ]; then
  echo "faults: no row of $table was selected ($select${only[*]:+, ${only[*]}})" >&2
  exit 1
fi
exit $missed
