#!/usr/bin/env bash
# =============================================================================
# stamp.sh  content stamp of a stage's inputs
# =============================================================================

# Usage: stamp.sh STAMP ITEM...
# An ITEM is a file, hashed by content, or NAME=VALUE, kept as written. The
# stamp is rewritten only when its content changes, so make reruns a stage
# for changed inputs and never for a touched file.

set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

{
  for item in "$@"; do
    if [[ -f $item ]]; then
      sha256sum "$item"
    elif [[ $item == *=* ]]; then
      echo "$item"
    else
      echo "stamp.sh: missing input $item" >&2
      exit 1
    fi
  done
} > "$stamp.new"

if [[ -f $stamp ]] && cmp -s "$stamp" "$stamp.new"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
