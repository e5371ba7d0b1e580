#!/usr/bin/env bash
# Scan shift simulation of a level's final netlist
set -euo pipefail

if (( $# < 1 || $# > 2 )); then
  echo "usage: tools/scan_shift.sh LEVEL [NETLIST]   (SCAN_CUT=N cuts chain N in a copy," >&2
  echo "       SCAN_SPOIL=CASE splices spares into chains in a copy, SCAN_ECO_REPORT=FILE replaces eco.rpt)" >&2
  exit 2
fi
level=$1
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
eco_root=${ECO_ROOT:-}
eco_tag=${ECO_TAG:-}
work=$eco_root$build/own_checks/scan_$level
poppy=${POPPY:-poppy}
limit_s=${SCAN_TIMEOUT_S:-1800}
mkdir -p "$work"

fail() {
  echo "scan-shift: FAIL, $*" >&2
  exit 1
}

command -v "$poppy" > /dev/null || fail "no simulator $poppy"
[[ -n $eco_root && -n $eco_tag || -z $eco_root && -z $eco_tag ]] || fail "ECO_ROOT and ECO_TAG must be set together"
[[ -z $eco_root || -d $eco_root ]] || fail "no ECO folder $eco_root"

# Find the final netlist beside the DEF that sign-off reads at the speed grade
final_netlist() {
  local config=signoff/$1.toml
  local def
  local extracted=build/signoff/$1$eco_tag${GRADE_SUFFIX:-}/layout/final.v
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
    shard_report=$eco_root$build/layout/sch_shard/scan_chains.rpt
    [[ -f $shard_report ]] || fail "no $shard_report"
    blocks=(--block sch_shard=$shard_report)
    block_netlists=("$shard_netlist")
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
report=$eco_root$build/layout/$level/scan_chains.rpt
[[ -f $report ]] || fail "no chain report $report"
[[ -s $netlist ]] || fail "no netlist $netlist"
echo "scan-shift: $level from $netlist"

# Cut one chain in a copy when asked, to see the check fail
trace=(python3 scripts/scan_chains.py --netlist "$netlist" --chains "$chains" --report "$report" "${blocks[@]}")
if [[ -n ${SCAN_CUT:-} ]]; then
  trace+=(--cut "$SCAN_CUT" --output "$work/cut.v")
fi

# Find the ECO's report of the spares it used. Only the level that the ECO changed has one, and an
# ECO without any has lost it.
eco_report=${SCAN_ECO_REPORT:-}
if [[ -n $eco_root && -z $eco_report ]]; then
  reports=$(ls "$eco_root$build"/layout/*/eco.rpt 2> /dev/null || true)
  [[ -n $reports ]] || fail "no eco.rpt under $eco_root$build/layout, so the spares that the ECO used are unknown"
  if [[ -e $eco_root$build/layout/$level/eco.rpt ]]; then
    eco_report=$eco_root$build/layout/$level/eco.rpt
  else
    echo "scan-shift: no eco.rpt of $level, the ECO reported in $(echo $reports)"
  fi
fi
if [[ -n $eco_report ]]; then
  [[ -f $eco_report && -r $eco_report ]] || fail "cannot read ECO report $eco_report"
  echo "scan-shift: spares used in $eco_report"
  trace+=(--spares "$eco_report")
fi

# Splice spares into chains in a copy when a case asks, to see the spare check fail
if [[ -n ${SCAN_SPOIL:-} ]]; then
  [[ -f $SCAN_SPOIL ]] || fail "no case $SCAN_SPOIL"
  trace+=(--spoil "$SCAN_SPOIL" --output "$work/spoilt.v")
fi

# Trace the chains and compare them with the layout's report
echo "scan-shift: tracing $chains chains"
"${trace[@]}" > "$work/chains.log" || {
  cat "$work/chains.log"
  grep -q '^chains: FAIL, .*spare' "$work/chains.log" && fail "spare check on $eco_report, see $work/chains.log"
  fail "chains differ from $report"
}
grep '^chains: chain' "$work/chains.log" | tr '\n' ' ' | sed 's/chains: //g'
echo
grep -E '^chains: (all|[0-9]+ spare flops|[0-9]+ used spares)' "$work/chains.log" | sed 's/^chains: /scan-shift: /'
lengths=$(sed -n 's/^lengths: //p' "$work/chains.log")
[[ -n $lengths ]] || fail "no chain lengths in $work/chains.log"
if [[ -n ${SCAN_CUT:-} ]]; then
  netlist=$work/cut.v
  echo "scan-shift: simulating the copy with chain $SCAN_CUT cut"
fi
if [[ -n ${SCAN_SPOIL:-} ]]; then
  netlist=$work/spoilt.v
  echo "scan-shift: simulating the spoilt copy"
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
