#!/bin/sh
# Content stamp
# Rewrites STAMP only when the contents of the listed files change, so that make
# redoes a stage after a change of content and not after a fresh checkout.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
  echo "$new" > "$stamp"
  echo "stamp: inputs of $stamp changed"
fi
