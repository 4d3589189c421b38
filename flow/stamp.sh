#!/bin/sh
# usage: stamp.sh STAMP FILE... [-- SETTING...]
# Rewrites STAMP only when the hash of the files' contents and the settings changes,
# so that make redoes a stage on a change of content, not of date.
set -e
stamp=$1
shift
files=""
settings=""
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    settings="$*"
    break
  fi
  files="$files $1"
  shift
done
for file in $files; do
  [ -f "$file" ] || { echo "stamp.sh: $file is missing" >&2; exit 1; }
done
digest=$( { for file in $files; do sha256sum "$file" | cut -d' ' -f1; done; printf '%s\n' "$settings"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
