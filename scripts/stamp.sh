#!/usr/bin/env bash
# Stage stamp
set -euo pipefail
stamp=$1; shift
mkdir -p "$(dirname "$stamp")"
# Rewrite the stamp only when the files' hashes change, so that make redoes a stage on new
# content and not on a touched file.
new=$(sha256sum -- "$@")
if [[ ! -f $stamp ]] || [[ "$(cat "$stamp")" != "$new" ]]; then
  printf '%s\n' "$new" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
