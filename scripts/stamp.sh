#!/bin/sh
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

# Leave the stamp untouched while the hash holds, so that a stage that depends
# on it reruns on new content and never on a new date alone.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
printf '%s\n' "$hash" > "$stamp"
echo "stamp.sh: inputs of $stamp changed"
