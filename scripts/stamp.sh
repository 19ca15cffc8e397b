#!/usr/bin/env bash
# stamp.sh STAMP FILE... [-- SETTING...]
# Writes the sha256 of the files' contents and the settings into STAMP, and leaves STAMP untouched when that digest
# has not changed, so a make rule that depends on STAMP reruns on content alone.
set -euo pipefail

if (($# < 1)); then
    echo "usage: stamp.sh STAMP FILE... [-- SETTING...]" >&2
    exit 2
fi
stamp=$1
shift

digest=$(
    while (($#)); do
        if [[ $1 == -- ]]; then
            shift
            printf 'setting %s\n' "$@"
            break
        fi
        if [[ ! -f $1 ]]; then
            echo "stamp.sh: missing input $1" >&2
            exit 1
        fi
        printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d ' ' -f 1)"
        shift
    done | sha256sum | cut -d ' ' -f 1
)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp.sh: $stamp changed"
