#!/usr/bin/env bash
# Shard size against NUM_CLASSES
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${1:-$root/${BUILD_DIR:-build}/synth_work/sweep}
classes=${SWEEP_CLASSES:-6 8 10 12}
mkdir -p "$work"
table=$work/counts.tsv

printf 'num_classes\ttotal\tflops\tbuffers\tinverters\tclock_gates\tmacros\tslack_note\n' > "$table"
for count in $classes; do
  run=$work/classes_$count
  echo "sweep: NUM_CLASSES = $count"

  # Edit the package in a scratch copy of the sources
  rm -rf "$run"
  mkdir -p "$run"
  cp -r "$root/rtl" "$run/rtl"
  sed -i -E "s/(localparam int NUM_CLASSES = )[0-9]+;/\1$count;/" "$run/rtl/sch_pkg.sv"
  if ! grep -q "NUM_CLASSES = $count;" "$run/rtl/sch_pkg.sv"; then
    echo "sweep: could not set NUM_CLASSES in the package copy" >&2
    exit 1
  fi

  # Synthesize without proof or publication
  (cd "$root" && RTL_DIR=$run/rtl SYNTH_PROVE=0 tools/synth.sh sch_shard "$run/synth") > "$run/run.log" 2>&1 || {
    tail -20 "$run/run.log" >&2
    echo "sweep: FAIL at NUM_CLASSES = $count" >&2
    exit 1
  }
  counts=$(sed -n 2p "$run/synth/counts.tsv")
  note=$(grep -o 'the clock of .*' "$run/synth/synth.log" | head -1 | cut -d, -f1)
  awk -F'\t' -v n="$count" -v note="$note" '{ print n "\t" $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5 "\t" $7 "\t" note }' <<< "$counts" >> "$table"
done
column -t -s $'\t' "$table"
