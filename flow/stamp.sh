#!/bin/sh
# Usage: stamp.sh OUT FILE.. [-- WORD..]
# Writes the sums of the files and the words to OUT, and touches OUT only when they change.
set -e
out=$1
shift
mkdir -p "$(dirname "$out")"
tmp=$out.new
: > "$tmp"
words=0
for arg in "$@"; do
    if [ "$arg" = "--" ]; then
        words=1
    elif [ $words = 1 ]; then
        echo "word $arg" >> "$tmp"
    elif [ -f "$arg" ]; then
        sha256sum "$arg" >> "$tmp"
    else
        echo "stamp.sh: missing input $arg" >&2
        rm -f "$tmp"
        exit 1
    fi
done
if cmp -s "$tmp" "$out"; then
    rm -f "$tmp"
else
    mv "$tmp" "$out"
fi
