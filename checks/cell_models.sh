#!/bin/sh
set -e
if [ $# -ne 2 ]; then
  echo "usage: cell_models.sh MODEL_DIR OUT_DIR" >&2
  exit 2
fi
models=$1
out=$2
files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"
for file in $files; do
  if [ ! -r "$models/$file" ]; then
    echo "cell_models.sh: missing PDK model $models/$file" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# The PDK ships behavioural models of its RVT cells only, so the LVT and
# SLVT models are renamed copies. The shared primitives go into a file of
# their own, read first, because the simulator wants a primitive declared
# before its first use. empty.v holds the tap, filler and decap cells.
(cd "$models" && awk '
  /^primitive / { name = $2; sub(/ *\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
  /^primitive /, /^endprimitive/ { if (keep) print }
' $files) > "$out/primitives.v"

for file in $files; do
  for vt in R L SL; do
    awk -v vt="$vt" '
      /^primitive / { skip = 1 }
      !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print }
      /^endprimitive/ { skip = 0 }
    ' "$models/$file" > "$out/${vt}_$file"
  done
done
if [ ! -s "$out/primitives.v" ]; then
  echo "cell_models.sh: no primitive found in $models" >&2
  exit 1
fi

{
  echo "$out/primitives.v"
  for file in $files; do
    for vt in R L SL; do
      echo "-v $out/${vt}_$file"
    done
  done
} > "$out/cells.f"
count=$(cat "$out"/*_*.v | grep -c '^module')
echo "cell models: $count modules in $out"
