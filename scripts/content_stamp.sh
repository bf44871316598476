#!/bin/sh
# Content stamp
#
# Writes the checksum of the given files to STAMP only when it differs from
# the one there, so make reruns a stage when its inputs change in content and
# not when they are only touched.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
  echo "$new" > "$stamp"
  echo "stamp: $stamp changed"
fi
