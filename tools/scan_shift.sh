#!/usr/bin/env bash
# Scan shift simulation of a level's final netlist
set -euo pipefail

if (( $# < 1 || $# > 2 )); then
  echo "usage: tools/scan_shift.sh LEVEL [NETLIST]   (SCAN_CUT=N cuts chain N in a copy)" >&2
  exit 2
fi
level=$1
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
work=$build/own_checks/scan_$level
poppy=${POPPY:-poppy}
limit_s=${SCAN_TIMEOUT_S:-1800}
mkdir -p "$work"

fail() {
  echo "scan-shift: FAIL, $*" >&2
  exit 1
}

command -v "$poppy" > /dev/null || fail "no simulator $poppy"

# Find the final netlist beside the DEF that sign-off reads at the speed grade
final_netlist() {
  local config=signoff/$1.toml
  local def
  local extracted=build/signoff/$1${GRADE_SUFFIX:-}/layout/final.v
  [[ -f $config ]] || fail "no $config"
  def=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import handoff_setup as setup
print(setup.load_config(sys.argv[1])['files']['def'])" "$1") || fail "no DEF in $config"
  for candidate in "${def%.def}.v" "$extracted"; do
    if [[ -s $candidate ]]; then
      echo "$candidate"
      return
    fi
  done
  fail "no final netlist of $1 (looked for ${def%.def}.v and $extracted)"
}

case $level in
  sch_shard)
    chains=8
    netlist=${2:-$(final_netlist sch_shard)}
    blocks=()
    block_netlists=()
    ;;
  auriga_sch)
    chains=43
    netlist=${2:-$(final_netlist auriga_sch)}
    shard_netlist=$(final_netlist sch_shard)
    [[ -f $build/layout/sch_shard/scan_chains.rpt ]] || fail "no $build/layout/sch_shard/scan_chains.rpt"
    blocks=(--block sch_shard=$build/layout/sch_shard/scan_chains.rpt)
    block_netlists=("$shard_netlist")
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
report=$build/layout/$level/scan_chains.rpt
[[ -f $report ]] || fail "no chain report $report"
[[ -s $netlist ]] || fail "no netlist $netlist"
echo "scan-shift: $level from $netlist"

# Cut one chain in a copy when asked, to see the check fail
trace=(python3 scripts/scan_chains.py --netlist "$netlist" --chains "$chains" --report "$report" "${blocks[@]}")
if [[ -n ${SCAN_CUT:-} ]]; then
  trace+=(--cut "$SCAN_CUT" --output "$work/cut.v")
fi

# Trace the chains and compare them with the layout's report
echo "scan-shift: tracing $chains chains"
"${trace[@]}" > "$work/chains.log" || { cat "$work/chains.log"; fail "chains differ from $report"; }
grep '^chains: chain' "$work/chains.log" | tr '\n' ' ' | sed 's/chains: //g'
echo
grep -E '^chains: (all|[0-9]+ spare)' "$work/chains.log" | sed 's/^chains: /scan-shift: /'
lengths=$(sed -n 's/^lengths: //p' "$work/chains.log")
[[ -n $lengths ]] || fail "no chain lengths in $work/chains.log"
if [[ -n ${SCAN_CUT:-} ]]; then
  netlist=$work/cut.v
  echo "scan-shift: simulating the copy with chain $SCAN_CUT cut"
fi

# Write cell models from the slow Liberty
echo "scan-shift: writing cell models"
liberty=(build/kit/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)
[[ -f ${liberty[0]} ]] || fail "no Liberty in build/kit/asap7/lib/NLDM (run make kit)"
python3 scripts/liberty_cells.py --liberty $(printf '%s\n' "${liberty[@]}" | grep -v -e SRAM -e FAKE) \
  --netlist "$netlist" "${block_netlists[@]}" --skip sch_shard fakeregfile_128x64 fakeram_256x64 \
  --output "$work/cells.v" > "$work/cells.log" || { cat "$work/cells.log"; fail "cell models"; }
tail -1 "$work/cells.log"

# Shift a pattern through every chain
echo "scan-shift: simulating, at most $limit_s s"
status=0
timeout "$limit_s" "$poppy" sim --threads 4 -nospecify --timescale 1ns/1ps --top "${level}_scan_tb" --seed 1 \
  tests/scan/scan_shift.sv "tests/scan/${level}_scan_tb.sv" "$work/cells.v" \
  rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv "${block_netlists[@]}" "$netlist" \
  $lengths 2>&1 | tee "$work/sim.log" || status=$?
(( status != 124 )) || fail "simulation ran past $limit_s s"
(( status == 0 )) || fail "simulation exit $status, see $work/sim.log"
grep -q '^scan: PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "scan-shift: PASS $level, $chains chains"
