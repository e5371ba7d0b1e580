#!/usr/bin/env bash
# Kit check on the withdrawn 256x128 macro
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
kit=${KIT_DIR:-$root/build/kit/asap7}
work=${1:-$root/${BUILD_DIR:-build}/synth_work/check_kit}
case_file=$root/tests/cases/kit_256x128.sv
stock=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
withdrawn=fakeram_256x128
gatesyn=${GATESYN:-gatesyn}
mkdir -p "$work"

# Synthesize the case against one platform, with every macro view it has
synthesize_case() {
  local platform=$1 log=$2
  local flags=(--lib "$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
    --lib "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz")
  for view in "$platform"/lib/NLDM/fake*.lib; do
    flags+=(--lib "$view")
  done
  "$gatesyn" --top kit_256x128 "${flags[@]}" -o "$work/kit_256x128.v" "$case_file" > "$log" 2>&1
}

# Check the copy for views of the macro
echo "check-kit: looking for $withdrawn in $kit"
if [[ ! -d $kit ]]; then
  echo "check-kit: FAIL, no kit at $kit" >&2
  exit 1
fi
left=$(find "$kit" -name "*$withdrawn*")
if [[ -n $left ]]; then
  echo "check-kit: FAIL, the kit still has $left" >&2
  exit 1
fi

# Show that the case builds on the stock platform
echo "check-kit: synthesizing the case on the stock platform"
if ! synthesize_case "$stock" "$work/stock.log"; then
  tail -5 "$work/stock.log" >&2
  echo "check-kit: FAIL, the case does not build even on the stock platform" >&2
  exit 1
fi

# Show that the kit stops it, for the missing macro
echo "check-kit: synthesizing the case on the kit"
if synthesize_case "$kit" "$work/kit.log"; then
  echo "check-kit: FAIL, the kit built a design that instantiates $withdrawn" >&2
  exit 1
fi
grep '^ERROR' "$work/kit.log" || true
if ! grep -q "^ERROR: .*no module.*'$withdrawn'" "$work/kit.log"; then
  echo "check-kit: FAIL, synthesis stopped, but not for the missing $withdrawn (see $work/kit.log)" >&2
  exit 1
fi
echo "check-kit: PASS, the kit refuses $withdrawn"
