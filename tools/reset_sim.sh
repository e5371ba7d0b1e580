#!/usr/bin/env bash
# Four-state reset simulation of the top, RTL and synthesized netlists
set -euo pipefail

if (( $# > 1 )); then
  echo "usage: tools/reset_sim.sh [rtl|netlist|all]   (RESET_FAULT=1 drops a reset in a copy of the RTL)" >&2
  exit 2
fi
views=${1:-all}
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
work=$build/own_checks/reset
poppy=${POPPY:-poppy}
limit_s=${RESET_TIMEOUT_S:-900}
mkdir -p "$work"

fail() {
  echo "reset-sim: FAIL, $*" >&2
  exit 1
}

command -v "$poppy" > /dev/null || fail "no simulator $poppy"
liberty=(build/kit/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)
[[ -f ${liberty[0]} ]] || fail "no Liberty in build/kit/asap7/lib/NLDM (run make kit)"
liberty=($(printf '%s\n' "${liberty[@]}" | grep -v -e SRAM -e FAKE))

# Read the RTL file list of the top
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[[ -n $rtl ]] || fail "no RTL files in design.json"
for file in $rtl; do
  [[ -f $file ]] || fail "no $file"
done

# Copy the RTL and drop the reset of the shard's grant valid register when asked
if [[ -n ${RESET_FAULT:-} ]]; then
  rm -rf "$work/fault"
  mkdir -p "$work/fault"
  cp -r rtl "$work/fault/"
  sed -i '/gnt_valid <= 1.b0;/d' "$work/fault/rtl/shard/sch_grant_queue.sv"
  cmp -s rtl/shard/sch_grant_queue.sv "$work/fault/rtl/shard/sch_grant_queue.sv" && fail "fault not planted"
  rtl=$(for file in $rtl; do printf '%s ' "$work/fault/$file"; done)
  echo "reset-sim: RTL copy without the reset of gnt_valid in sch_grant_queue"
fi

# Simulate one view: run NAME FILES...
run() {
  local name=$1
  shift
  local status=0
  echo "reset-sim: $name, at most $limit_s s"
  timeout "$limit_s" "$poppy" sim --threads 4 -nospecify --timescale 1ns/1ps \
    --top auriga_sch_reset_tb --seed 1 "$@" tests/reset/auriga_sch_reset_tb.sv 2>&1 \
    | grep -v 'has no time unit' | tee "$work/$name.log" || status=$?
  (( status != 124 )) || fail "$name ran past $limit_s s"
  (( status == 0 )) || fail "$name exit $status, see $work/$name.log"
  grep -q '^reset: PASS' "$work/$name.log" || fail "no pass line in $work/$name.log"
}

# Run the RTL
if [[ $views == rtl || $views == all ]]; then
  python3 scripts/liberty_cells.py --liberty "${liberty[@]}" --netlist rtl/common/clk_gate.sv --skip clk_gate \
    --output "$work/rtl_cells.v" > "$work/rtl_cells.log" || { cat "$work/rtl_cells.log"; fail "cell models"; }
  run rtl $rtl rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv "$work/rtl_cells.v"
fi

# Run the synthesized netlists of both levels
if [[ $views == netlist || $views == all ]]; then
  for level in auriga_sch sch_shard; do
    [[ -s $build/synth/$level.v ]] || fail "no $build/synth/$level.v (run make synth)"
  done
  python3 scripts/liberty_cells.py --liberty "${liberty[@]}" --netlist $build/synth/auriga_sch.v $build/synth/sch_shard.v \
    --skip sch_shard fakeregfile_128x64 fakeram_256x64 \
    --output "$work/netlist_cells.v" > "$work/netlist_cells.log" || { cat "$work/netlist_cells.log"; fail "cell models"; }
  run netlist $build/synth/auriga_sch.v $build/synth/sch_shard.v \
    rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv "$work/netlist_cells.v"
fi
echo "reset-sim: PASS ($views)"
