#!/bin/sh
# Usage: scripts/stamp.sh STAMP SETTINGS FILE...
# Writes a hash of the settings and of every file's name and content to STAMP,
# and leaves STAMP untouched when the hash is unchanged, so that a stage that
# depends on it reruns on a change of content and never on a new date alone.
set -eu

if [ $# -lt 3 ]; then
    echo "stamp.sh: usage: stamp.sh STAMP SETTINGS FILE..." >&2
    exit 2
fi
stamp=$1
settings=$2
shift 2

for file in "$@"; do
    if [ ! -f "$file" ] || [ ! -r "$file" ]; then
        echo "stamp.sh: input $file is missing" >&2
        exit 1
    fi
done

hash=$(
    {
        printf '%s\n' "$settings"
        for file in "$@"; do
            printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d ' ' -f 1)"
        done
    } | sha256sum | cut -d ' ' -f 1
)

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
printf '%s\n' "$hash" > "$stamp"
echo "stamp.sh: inputs of $stamp changed"
