#!/usr/bin/env bash
# ==========================================================================
# stage.sh : run a flow stage when its inputs' content changed
# ==========================================================================
# stage.sh [--log FILE] [--fail-on REGEX] STAMP OUTPUT.. -- INPUT.. -- COMMAND..
#
# A stage is skipped when its stamp holds the digest of the current inputs
# and command and every output exists. Dates play no part. A folder among
# the inputs counts by the content of all its files.

set -euo pipefail

log=/dev/stdout
fail_on=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --log)     log=$2; shift 2 ;;
    --fail-on) fail_on=$2; shift 2 ;;
    *)         echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

stamp=$1
shift
outputs=()
while [[ $# -gt 0 && $1 != -- ]]; do outputs+=("$1"); shift; done
[[ $# -gt 0 ]] || { echo "stage.sh: no inputs given for $stamp" >&2; exit 2; }
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do inputs+=("$1"); shift; done
[[ $# -gt 0 ]] || { echo "stage.sh: no command given for $stamp" >&2; exit 2; }
shift
command=("$@")
name=$(basename "$stamp" .stamp)

# Digest of inputs and command
digest() {
  local path
  for path in "${inputs[@]}"; do
    if [[ -d $path ]]; then
      find "$path" -type f -print0 | sort -z | xargs -0 -r sha256sum
    elif [[ -f $path ]]; then
      sha256sum "$path"
    else
      echo "stage.sh: $name needs $path, which does not exist" >&2
      return 1
    fi
  done
  printf '%s\n' "${command[@]}"
}
current=$(digest | sha256sum | cut -d' ' -f1)

# Skip when nothing changed
if [[ -f $stamp && $(cat "$stamp") == "$current" ]]; then
  missing=0
  for path in "${outputs[@]}"; do [[ -e $path ]] || missing=1; done
  if [[ $missing -eq 0 ]]; then
    echo "$name: up to date"
    exit 0
  fi
fi

# Run
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
echo "$name: running, log in $log"
start=$SECONDS
status=0
"${command[@]}" > "$log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  [[ $log != /dev/stdout ]] && tail -n 20 "$log"
  echo "$name: failed with exit $status after $((SECONDS - start)) s" >&2
  exit 1
fi
if [[ -n $fail_on && $log != /dev/stdout ]] && grep -E -n "$fail_on" "$log" > "$log.refused"; then
  head -n 20 "$log.refused"
  echo "$name: the log holds lines that stop the stage (listed in $log.refused)" >&2
  exit 1
fi
rm -f "$log.refused"
for path in "${outputs[@]}"; do
  [[ -e $path ]] || { echo "$name: $path was not written" >&2; exit 1; }
done
echo "$current" > "$stamp"
echo "$name: done in $((SECONDS - start)) s"
