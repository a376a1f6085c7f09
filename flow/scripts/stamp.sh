#!/bin/sh
# Content stamp
# Rewrites the stamp file only when the checksum of the named files and
# of the settings text changes, so make reruns a stage on new content and
# never on a new date alone.
set -e
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $stamp needs $file, which does not exist"
    exit 1
  fi
done
sum=$( { printf '%s\n' "${STAMP_SETTINGS:-}"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $stamp changed"
