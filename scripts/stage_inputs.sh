#!/bin/sh
# Restart a level's flow when the content of its inputs has changed.
#
# The flow's own rules compare file dates, and a fresh checkout dates every
# file anew. We keep a hash of every input of the level next to its results
# and clear the results whenever the hash differs, so that a stage is redone
# exactly when what it reads has changed. While the hash is the same, an
# input dated after the stamp is dated back to the stamp, which is older
# than every result, so that the flow's date rules keep the saved stages.
set -eu
level=$1
work=$2
shift 2
stamp=$work/stamps/$level.sha256
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
  echo "$level: inputs changed, flow restarts from synthesis"
  rm -rf "$work/results/asap7/$level" "$work/logs/asap7/$level" "$work/objects/asap7/$level" "$work/reports/asap7/$level"
  mkdir -p "$work/stamps"
  echo "$new" > "$stamp"
else
  find "$@" -newer "$stamp" -exec touch -c -r "$stamp" {} +
  echo "$level: inputs unchanged"
fi
