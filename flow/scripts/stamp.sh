#!/usr/bin/env bash
# Stage stamp from the content of its inputs
# The stamp file is rewritten only when the hash changes, so make reruns a
# stage when an input's content changes and not when only its date does.
# Arguments that are not files are hashed as text (settings, cell lists).
set -euo pipefail

stamp=$1
shift
hash=$(
  for input in "$@"; do
    if [ -f "$input" ]; then
      sha256sum <"$input"
    else
      echo "text $input"
    fi
  done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
  echo "stamp: inputs of $(basename "$stamp" .hash) changed"
fi
