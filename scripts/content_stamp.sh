#!/bin/bash
# Usage: scripts/content_stamp.sh STAMP SETTINGS FILE_OR_FOLDER...
# Rewrites STAMP only when the settings or the content of the inputs changed, so that make, which compares dates,
# reruns a stage on a change of content alone.
set -euo pipefail
stamp=$1
settings=$2
shift 2

digest=$(
  {
    printf '%s\n' "$settings"
    for input in "$@"; do
      if [ -d "$input" ]; then
        find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
      elif [ -f "$input" ]; then
        sha256sum "$input"
      else
        echo "content_stamp: $input does not exist" >&2
        exit 1
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
  echo "$(basename "$stamp" .sha): inputs changed"
fi
