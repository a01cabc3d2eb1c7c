#!/usr/bin/env bash
# Rewrites the stamp only when the content of the listed files changes, so make sees a new date only then.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha1sum | cut -c1-40)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
