#!/usr/bin/env bash
# Run one flow stage unless the content of its inputs is unchanged.
# usage: stage.sh OUTPUT "INPUT..." COMMAND...
# The digest of the inputs (and of STAGE_SETTINGS) is kept in OUTPUT.digest,
# and the stage's wall time in seconds in OUTPUT.seconds.
# The command's output goes to $LOG when it is set.
set -euo pipefail

output=$1
inputs=$2
shift 2

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage: input $input of $output is missing" >&2
    exit 1
  fi
done

digest=$( { printf '%s\n' "${STAGE_SETTINGS:-}"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
record=$output.digest

if [ -f "$output" ] && [ -f "$record" ] && [ "$(cat "$record")" = "$digest" ]; then
  echo "stage: $output is up to date"
  exit 0
fi

rm -f "$record" "$output"
echo "stage: building $output"
start=$(date +%s)
if [ -n "${LOG:-}" ]; then
  mkdir -p "$(dirname "$LOG")"
  if ! "$@" > "$LOG" 2>&1; then
    tail -n 30 "$LOG" >&2
    echo "stage: $output failed, see $LOG" >&2
    exit 1
  fi
else
  "$@"
fi

if [ ! -f "$output" ]; then
  echo "stage: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$record"
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$output.seconds"
echo "stage: $output done in $seconds s"
