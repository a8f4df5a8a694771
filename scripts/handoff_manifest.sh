#!/usr/bin/env bash
# Hand-off folder: every listed file present and not empty, then their checksums
# usage: scripts/handoff_manifest.sh FOLDER FILE...
set -euo pipefail

folder=$1
shift
[ $# -gt 0 ] || { echo "handoff: no files listed" >&2; exit 2; }

missing=0
for name in "$@"; do
    if [ ! -f "$folder/$name" ]; then
        echo "handoff: missing $folder/$name" >&2
        missing=$((missing + 1))
    elif [ ! -s "$folder/$name" ]; then
        echo "handoff: empty $folder/$name" >&2
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    rm -f "$folder/SHA256SUMS"
    echo "handoff: FAIL ($missing of $# files missing or empty)" >&2
    exit 1
fi

(cd "$folder" && sha256sum "$@" > SHA256SUMS)
(cd "$folder" && ls -l "$@" SHA256SUMS)
echo "handoff: $# files in $folder"
