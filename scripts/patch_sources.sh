#!/bin/sh
# Copies the RTL, bench, models and design.json into DIR and applies each
# PATCH there. design.json's paths are rewritten to count from the
# project's root, where the sign-off reads them.
set -eu

if [ $# -lt 2 ]; then
    echo "patch_sources.sh: usage: patch_sources.sh DIR PATCH..." >&2
    exit 2
fi
dir=$1
shift

for file in "$@"; do
    [ -r "$file" ] || { echo "patch_sources.sh: $file is missing" >&2; exit 1; }
done

rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl tb model design.json "$dir"/
for file in "$@"; do
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$dir" < "$file" > "$dir/patch.log" 2>&1 || {
        cat "$dir/patch.log" >&2
        echo "patch_sources.sh: $file does not apply" >&2
        exit 1
    }
    ! find "$dir" -name '*.rej' -o -name '*.orig' | grep -q . || {
        echo "patch_sources.sh: $file left rejects" >&2
        exit 1
    }
done

# RTL files are the base's, changed in content only
base_files=$(cd rtl && ls)
patched_files=$(cd "$dir/rtl" && ls)
[ "$base_files" = "$patched_files" ] || {
    echo "patch_sources.sh: the patch adds or removes RTL files, which the patch flow does not take" >&2
    exit 1
}

python3 - "$dir" <<'PYTHON'
import json
import sys

folder = sys.argv[1].rstrip("/")
path = f"{folder}/design.json"
with open(path) as handle:
    design = json.load(handle)


def moved(items):
    return [f"{folder}/{item}" for item in items]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["model"] = f"{folder}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "sources of the patched design in $dir"
