#!/bin/sh
# Runs a flow stage unless the content of its inputs is unchanged since the last run.
# Usage: flow/stage.sh OUTPUT INPUT... -- COMMAND...
set -e

output=$1
shift
inputs=
while [ "$1" != "--" ]; do
  [ $# -gt 0 ] || { echo "stage.sh: no command after the inputs" >&2; exit 2; }
  [ -f "$1" ] || { echo "stage.sh: missing input $1" >&2; exit 1; }
  inputs="$inputs $1"
  shift
done
shift

stamp=$output.sha1
digest=$(sha1sum $inputs | sha1sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$output is up to date"
  exit 0
fi

# A failed or interrupted run leaves no stamp, so the next make starts the stage again.
rm -f "$stamp"
mkdir -p "$(dirname "$output")/logs"
log=$(dirname "$output")/logs/$(basename "$output").log
echo "running $* > $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "stage for $output failed, see $log" >&2
  exit 1
fi
[ -f "$output" ] || { echo "stage.sh: $* wrote no $output" >&2; exit 1; }
echo "$digest" > "$stamp"
echo "$output done in $(( $(date +%s) - start )) s"
