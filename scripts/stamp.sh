#!/usr/bin/env bash
# Stage stamp
#
# usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the hashes of the files change, so that make redoes a stage
# on new content, not on a touched file.
set -euo pipefail
stamp=$1; shift
mkdir -p "$(dirname "$stamp")"
new=$(sha256sum -- "$@")
if [[ ! -f $stamp ]] || [[ "$(cat "$stamp")" != "$new" ]]; then
  printf '%s\n' "$new" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
