#!/bin/bash
# Content stamp for a flow stage
# Usage: flow/stamp.sh STAMP INPUT...
# Rewrites STAMP only when the digest of the inputs' contents (and names) changes, so make
# redoes a stage when its inputs change in content, not when they are merely touched.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Hash every input, failing on a missing one
digest=$(for f in "$@"; do
    if [ ! -f "$f" ]; then
        echo "stamp: missing input $f" >&2
        exit 1
    fi
    printf '%s ' "$f"
    sha256sum < "$f"
done | sha256sum | cut -d' ' -f1)

# Keep the old stamp when nothing changed
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
echo "$digest" > "$stamp"
echo "stamp: $stamp changed"
