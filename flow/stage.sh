#!/bin/bash
# stage.sh STAMP "INPUTS" "OUTPUTS" COMMAND...
# Runs COMMAND unless the stamp holds the hash of the inputs' content, the command and the
# stage's settings from the environment, and every output is there.
set -euo pipefail

stamp=$1
inputs=$2
outputs=$3
shift 3

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage $(basename "$stamp"): missing input $file" >&2
    exit 1
  fi
done

sum=$(
  {
    printf '%s\n' "$*"
    env | grep -E '^(LEVEL|NETLIST|SDC|MODEL_SDC|BLOCK_LEFS|BLOCK_LIBS|CORNER|PLATFORM_DIR|IMAGE|DEF|LSU_MODE|THREADS)=' | sort
    for file in $inputs; do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

name="${stamp%.sha256}"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  missing=0
  for file in $outputs; do
    [ -f "$file" ] || missing=1
  done
  if [ $missing -eq 0 ]; then
    echo "$name: inputs unchanged"
    exit 0
  fi
fi

# old outputs go first, so a run that stops early can't leave them looking new
rm -f "$stamp" $outputs
mkdir -p "$(dirname "$stamp")"
echo "$name: running"
if ! "$@" < /dev/null > "$name.log" 2>&1; then
  tail -n 20 "$name.log" >&2
  echo "$name: failed" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    tail -n 20 "$name.log" >&2
    echo "$name: $file was not written" >&2
    exit 1
  fi
done
echo "$sum" > "$stamp"
