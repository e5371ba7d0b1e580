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
eco_root=${ECO_ROOT:-}
eco_tag=${ECO_TAG:-}
work=$eco_root$build/own_checks/reset
poppy=${POPPY:-poppy}
limit_s=${RESET_TIMEOUT_S:-900}
mkdir -p "$work"

fail() {
  echo "reset-sim: FAIL, $*" >&2
  exit 1
}

command -v "$poppy" > /dev/null || fail "no simulator $poppy"
[[ -n $eco_root && -n $eco_tag || -z $eco_root && -z $eco_tag ]] || fail "ECO_ROOT and ECO_TAG must be set together"
[[ -z $eco_root || -d $eco_root ]] || fail "no ECO folder $eco_root"
liberty=(build/kit/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)
[[ -f ${liberty[0]} ]] || fail "no Liberty in build/kit/asap7/lib/NLDM (run make kit)"
liberty=($(printf '%s\n' "${liberty[@]}" | grep -v -e SRAM -e FAKE))

# Read the RTL file list of the top, from the ECO's design file at the speed grade for an ECO
design=design.json
if [[ -n $eco_root ]]; then
  design=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import handoff_setup as setup
print(setup.load_config('auriga_sch')['design'])") || fail "no design file of the top in the ECO's configuration"
fi
[[ -f $design ]] || fail "no design file $design"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the file list of $design"
[[ -n $rtl ]] || fail "no RTL files in $design"
rtl_dir=${eco_root}rtl
for file in $rtl; do
  [[ -f $file ]] || fail "no $file"
  [[ $file == $rtl_dir/* ]] || fail "$file of $design lies outside $rtl_dir"
done
macros=("$rtl_dir/macros/fakeregfile_128x64.sv" "$rtl_dir/macros/fakeram_256x64.sv")
for file in "${macros[@]}" "$rtl_dir/common/clk_gate.sv"; do
  [[ -f $file ]] || fail "no $file"
done
echo "reset-sim: RTL of $design"

# Copy the RTL and drop the reset of the shard's grant valid register when asked
if [[ -n ${RESET_FAULT:-} ]]; then
  rm -rf "$work/fault"
  mkdir -p "$work/fault"
  cp -r "$rtl_dir" "$work/fault/rtl"
  sed -i '/gnt_valid <= 1.b0;/d' "$work/fault/rtl/shard/sch_grant_queue.sv"
  cmp -s "$rtl_dir/shard/sch_grant_queue.sv" "$work/fault/rtl/shard/sch_grant_queue.sv" && fail "fault not planted"
  rtl=$(for file in $rtl; do printf '%s ' "$work/fault/rtl/${file#$rtl_dir/}"; done)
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
  python3 scripts/liberty_cells.py --liberty "${liberty[@]}" --netlist "$rtl_dir/common/clk_gate.sv" --skip clk_gate \
    --output "$work/rtl_cells.v" > "$work/rtl_cells.log" || { cat "$work/rtl_cells.log"; fail "cell models"; }
  run rtl $rtl "${macros[@]}" "$work/rtl_cells.v"
fi

# Run the synthesized netlists of both levels
if [[ $views == netlist || $views == all ]]; then
  synth=$eco_root$build/synth
  remedy="make synth"
  [[ -z $eco_root ]] || remedy="make eco ECO=${eco_tag#-}"
  for level in auriga_sch sch_shard; do
    [[ -s $synth/$level.v ]] || fail "no $synth/$level.v (run $remedy)"
  done
  echo "reset-sim: netlists $synth/auriga_sch.v and $synth/sch_shard.v"
  python3 scripts/liberty_cells.py --liberty "${liberty[@]}" --netlist $synth/auriga_sch.v $synth/sch_shard.v \
    --skip sch_shard fakeregfile_128x64 fakeram_256x64 \
    --output "$work/netlist_cells.v" > "$work/netlist_cells.log" || { cat "$work/netlist_cells.log"; fail "cell models"; }
  run netlist $synth/auriga_sch.v $synth/sch_shard.v "${macros[@]}" "$work/netlist_cells.v"
fi
echo "reset-sim: PASS ($views)"
