#!/usr/bin/env bash
# Run a flow stage only when the content of its inputs has changed
#
#   stage.sh STAMP LOG SETTINGS INPUT... -- COMMAND...
#
# The stamp holds the digest of the settings string and of every input's
# name and content, and is written only after the command succeeds.
set -euo pipefail

stamp=$1 log=$2 settings=$3
shift 3
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "stage.sh: no command after --" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "stage.sh: $(basename "$stamp" .stamp) needs $input, which does not exist" >&2; exit 1; }
done

# One run of a stage at a time: a second make waits, then finds it done.
mkdir -p "$(dirname "$stamp")"
exec 9> "$stamp.lock"
flock 9

# Inputs are named from the checkout's root, so that a build folder carried
# to a new checkout keeps its stages.
digest=$( { printf '%s\n' "$settings"; for input in "${inputs[@]}"; do
  printf '%s %s\n' "${input#"$PWD"/}" "$(sha256sum < "$input" | cut -d' ' -f1)"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "stage $(basename "$(dirname "$stamp")")/$(basename "$stamp" .stamp), log in $log" >&2
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  echo "stage $(basename "$stamp" .stamp) failed, see $log" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "stage $(basename "$stamp" .stamp): $seconds s" >&2
echo "$(basename "$stamp" .stamp) $seconds" >> "$(dirname "$stamp")/times.txt"
echo "$digest" > "$stamp"
