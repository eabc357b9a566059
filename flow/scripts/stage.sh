#!/usr/bin/env bash
# stage.sh STAMP COMMAND INPUT...
# Runs COMMAND unless the content of every INPUT, and COMMAND itself, is what STAMP recorded on
# the last successful run. A stage's stamp is an input of the next stage, so a change reruns the
# flow from the first stage that it reaches. The thread count of a command is no part of the hash.
set -euo pipefail
stamp=$1
command=$2
shift 2

# An input that is missing means that the target which writes it is no prerequisite of this stage.
for input in "$@"; do
  [[ -f $input ]] || { echo "stage.sh: $(basename "$stamp" .stamp): input $input is missing" >&2; exit 1; }
done
hash=$( { printf '%s\n' "$command" | sed -E 's/-threads [0-9]+//g'; for input in "$@"; do printf '%s\n' "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$(basename "$stamp" .stamp): inputs unchanged"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
bash -c "$command"
echo "$hash" > "$stamp"
