#!/bin/sh
# usage: stamp.sh STAMP [SETTING ...] -- FILE ...
# Writes the settings and a hash of each file's content to STAMP, and touches STAMP only when that
# changed, so make reruns a stage on new content and never on a new date.
set -eu
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  printf 'setting %s\n' "$1" >>"$new"
  shift
done
[ $# -gt 0 ] && shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
  sha256sum "$file" >>"$new"
done
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
cp "$new" "$stamp"
