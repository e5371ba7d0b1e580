#!/usr/bin/env bash
# Synthesis run of one level
set -euo pipefail

if (( $# < 2 || $# > 3 )); then
  echo "usage: tools/synth.sh TOP WORK_DIR [PUBLISH_DIR]" >&2
  exit 2
fi
top=$1
work=$2
publish=${3:-}
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl=${RTL_DIR:-rtl}
kit=${KIT_DIR:-build/kit/asap7}
threads=${SYNTH_THREADS:-4}
effort=${SYNTH_EFFORT:-medium}
prove=${SYNTH_PROVE:-1}
gatesyn=${GATESYN:-gatesyn}
functions=${SYNTH_FUNCTIONS:-}

# Sources and constraints of the level
extra=()
case $top in
  sch_shard)
    folders=(common shard)
    sdc=constraints/sch_shard_func.sdc
    ;;
  auriga_sch)
    folders=(common shard top)
    sdc=constraints/auriga_sch_func.sdc
    if [[ -n ${SHARD_VIEW:-} ]]; then
      echo "synth: sch_shard from its timing view $SHARD_VIEW (give SHARD_VIEW= for a black box)"
      extra=(-partition_lib "$SHARD_VIEW")
    else
      echo "synth: sch_shard as a black box, since no timing view is given"
      extra=(-blackbox sch_shard)
    fi
    ;;
  *)
    echo "synth: unknown level $top" >&2
    exit 2
    ;;
esac

# List the sources, package first
mkdir -p "$work"
{
  echo "$rtl/sch_pkg.sv"
  for folder in "${folders[@]}"; do
    find "$rtl/$folder" -maxdepth 1 -name '*.sv' | LC_ALL=C sort
  done
} > "$work/files.txt"
if ! grep -q -l "^module $top\b" $(cat "$work/files.txt"); then
  echo "synth: no module $top in $rtl yet" >&2
  exit 1
fi
echo "synth: $(wc -l < "$work/files.txt") source files, constraints $sdc"

# Keep a functional patch to the functions that SYNTH_FUNCTIONS names
if [[ -n $functions ]]; then
  extra+=(-functions "$functions")
fi

# Synthesize
rm -f "$work/$top.v"
status=0
"$gatesyn" tools/synth.tcl -top "$top" -out "$work" -kit "$kit" -sdc "$sdc" -files "$work/files.txt" \
  -threads "$threads" -effort "$effort" "${extra[@]}" > "$work/synth.log" 2>&1 || status=$?
grep -E '^(ERROR|Warning)' "$work/synth.log" | sort | uniq -c | sort -rn | head -20 || true
grep -E 'PROOF-001|FLOW-040|FLOW-042|FLOW-046|synth: counts' "$work/synth.log" || true
if grep -q "SV-025.*of 'sch_shard' is not as the library has it" "$work/synth.log"; then
  echo "synth: the shard's timing view does not match its RTL; rebuild the view, or give SHARD_VIEW= for a black box" >&2
fi
if (( status != 0 )) || [[ ! -s $work/$top.v ]]; then
  echo "synth: FAIL, $top did not synthesize (exit $status, see $work/synth.log)" >&2
  exit 1
fi

# Prove the netlist before it is handed on
if [[ $prove == 1 ]]; then
  "$root/tools/eqcheck.sh" "$top" "$work/$top.v" "$work" "$work/eqcheck"
fi

# Publish the netlist and its constraints, with the shared file inlined
if [[ -n $publish ]]; then
  mkdir -p "$publish"
  cp "$work/$top.v" "$publish/$top.v.new"
  mv "$publish/$top.v.new" "$publish/$top.v"
  awk -v folder="$(dirname "$sdc")" '
    /^source \[file join \[file dirname \[info script\]\] / {
      name = $NF
      sub(/\]$/, "", name)
      while ((getline line < (folder "/" name)) > 0) print line
      next
    }
    { print }' "$sdc" > "$publish/$top.sdc.new"
  mv "$publish/$top.sdc.new" "$publish/$top.sdc"
  cp "$work/counts.tsv" "$publish/$top.counts.tsv"
  {
    echo "commit $(git -C "$root" rev-parse --short HEAD)"
    echo "sources $rtl"
    git -C "$root" status --short -- "$rtl" 2> /dev/null | sed 's/^/changed /' || true
  } > "$publish/$top.source.txt"
  echo "synth: published $publish/$top.v and $publish/$top.sdc"
fi
echo "synth: PASS, $top"
