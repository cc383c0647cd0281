#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMP [-t TEXT]... FILE..." >&2
  exit 2
fi
stamp=$1
shift

# INPUTS
list=""
while [ $# -gt 0 ]; do
  if [ "$1" = "-t" ]; then
    list="${list}text $2
"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "$0: input $1 does not exist" >&2
    exit 1
  fi
  list="${list}file $1 $(sha256sum < "$1" | cut -d' ' -f1)
"
  shift
done
hash=$(printf '%s' "$list" | sha256sum | cut -d' ' -f1)

# STAMP
# The stamp is rewritten only when the hash differs, so its date moves only when some input's content
# changed, and a rule that depends on it never reruns for a touched file alone.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp: $stamp changed"
