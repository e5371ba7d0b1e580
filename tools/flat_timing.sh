#!/usr/bin/env bash
# Flat timing of the top with each shard's netlist and parasitics
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
eco_root=${ECO_ROOT:-}
eco_tag=${ECO_TAG:-}
work=$eco_root$build/own_checks/flat
laypnr=${LAYPNR:-laypnr}
limit_s=${FLAT_TIMEOUT_S:-1800}
mkdir -p "$work"

fail() {
  echo "flat-timing: FAIL, $*" >&2
  exit 1
}

command -v "$laypnr" > /dev/null || fail "no timer $laypnr"
[[ -n $eco_root && -n $eco_tag || -z $eco_root && -z $eco_tag ]] || fail "ECO_ROOT and ECO_TAG must be set together"
[[ -z $eco_root || -d $eco_root ]] || fail "no ECO folder $eco_root"

# Pick the first existing file of a list
first() {
  local candidate
  for candidate in "$@"; do
    if [[ -s $candidate ]]; then
      echo "$candidate"
      return
    fi
  done
}

# Netlists and parasitics of both levels at the speed grade, sign-off's extraction first, unless the
# environment names them (TOP_NETLIST, SHARD_NETLIST, TOP_SPEF_SS, SHARD_SPEF_FF and so on). An
# ECO takes its parasitics from its own sign-off runs alone, so that none of the base's can stand in.
top_signoff=build/signoff/auriga_sch$eco_tag${GRADE_SUFFIX:-}
shard_signoff=build/signoff/sch_shard$eco_tag${GRADE_SUFFIX:-}
top_netlist=${TOP_NETLIST:-}
shard_netlist=${SHARD_NETLIST:-}
[[ -n $top_netlist ]] || top_netlist=$(first $eco_root$build/layout/auriga_sch/final/auriga_sch.v $top_signoff/layout/final.v)
[[ -n $shard_netlist ]] || shard_netlist=$(first $eco_root$build/layout/sch_shard/final/sch_shard.v $shard_signoff/layout/final.v)
[[ -s $top_netlist ]] || fail "no final netlist of the top (looked for $eco_root$build/layout/auriga_sch/final/auriga_sch.v and $top_signoff/layout/final.v)"
[[ -s $shard_netlist ]] || fail "no final netlist of the shard (looked for $eco_root$build/layout/sch_shard/final/sch_shard.v and $shard_signoff/layout/final.v)"
for corner in SS FF; do
  top_spefs=($top_signoff/parasitics/$corner.spef)
  shard_spefs=($shard_signoff/parasitics/$corner.spef)
  if [[ -z $eco_root ]]; then
    top_spefs+=($build/route/so_top/parasitics/$corner.spef $build/layout_work/auriga_sch/results/asap7/auriga_sch/base/6_final.spef)
    shard_spefs+=($build/route/so_shard/parasitics/$corner.spef $build/layout_work/sch_shard/results/asap7/sch_shard/base/6_final.spef)
  fi
  override=TOP_SPEF_$corner
  top_spef=${!override:-}
  [[ -n $top_spef ]] || top_spef=$(first "${top_spefs[@]}")
  override=SHARD_SPEF_$corner
  shard_spef=${!override:-}
  [[ -n $shard_spef ]] || shard_spef=$(first "${shard_spefs[@]}")
  [[ -s $top_spef ]] || fail "no parasitics of the top at $corner (looked for ${top_spefs[*]})"
  [[ -s $shard_spef ]] || fail "no parasitics of the shard at $corner (looked for ${shard_spefs[*]})"
  declare "top_spef_$corner=$top_spef"
  declare "shard_spef_$corner=$shard_spef"
done

# Libraries of every threshold voltage, and the macros' typical views
libraries() {
  local pattern=$1
  ls build/kit/asap7/lib/NLDM/asap7sc7p5t_*_"$pattern"_nldm_*.lib* | grep -v -e SRAM -e FAKE -e _250407
  ls build/kit/asap7/lib/NLDM/fakeregfile_128x64.lib build/kit/asap7/lib/NLDM/fakeram_256x64.lib
}
slow_libs=$(libraries SS | tr '\n' ' ')
fast_libs=$(libraries FF | tr '\n' ' ')
[[ -n $slow_libs && -n $fast_libs ]] || fail "no Liberty in build/kit/asap7/lib/NLDM (run make kit)"

echo "flat-timing: top $top_netlist"
echo "flat-timing: shard $shard_netlist in u_shard0 to u_shard3"
echo "flat-timing: parasitics $top_spef_SS, $shard_spef_SS (slow); $top_spef_FF, $shard_spef_FF (fast)"

# Time each mode in its own session
status=0
for mode in func shift; do
  sdc=constraints/auriga_sch_$mode.sdc
  [[ -f $sdc ]] || fail "no $sdc"
  report=$work/$mode.rpt
  rm -f "$report"
  echo "flat-timing: $mode mode, at most $limit_s s"
  run_status=0
  FLAT_MODE=$mode FLAT_REPORT=$root/$report FLAT_SDC=$root/$sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_SHARD_NETLIST=$shard_netlist \
    FLAT_TOP_SPEF_SLOW=$top_spef_SS FLAT_TOP_SPEF_FAST=$top_spef_FF \
    FLAT_SHARD_SPEF_SLOW=$shard_spef_SS FLAT_SHARD_SPEF_FAST=$shard_spef_FF \
    FLAT_LIBS_SLOW=$slow_libs FLAT_LIBS_FAST=$fast_libs \
    timeout "$limit_s" "$laypnr" -threads 4 -no_splash -no_init -exit scripts/flat_timing.tcl \
    > "$work/$mode.log" 2>&1 || run_status=$?
  grep '^flat:' "$work/$mode.log" || true
  (( run_status != 124 )) || fail "$mode ran past $limit_s s"
  (( run_status == 0 )) || { tail -20 "$work/$mode.log"; fail "$mode exit $run_status, see $work/$mode.log"; }
  grep -q '^\[ERROR' "$work/$mode.log" && fail "errors in $work/$mode.log"
  [[ -s $report ]] || fail "no report $report"

  # Judge every corner's setup and hold slack
  for corner in slow fast; do
    line=$(grep "^$mode $corner setup" "$report") || fail "no $corner line in $report"
    read -r _ _ _ setup _ setup_tns _ hold _ hold_tns <<< "$line"
    [[ $setup =~ ^-?[0-9.]+$ && $hold =~ ^-?[0-9.]+$ ]] || fail "unparsed line: $line"
    verdict=pass
    if [[ $setup == -* || $hold == -* ]]; then
      verdict=FAIL
      status=1
    fi
    printf 'flat-timing: %-5s %-4s setup %8s ps (TNS %s)  hold %8s ps (TNS %s)  %s\n' \
      "$mode" "$corner" "$setup" "$setup_tns" "$hold" "$hold_tns" "$verdict"
  done
done
(( status == 0 )) || fail "negative slack, paths in $work/*.rpt.*"
echo "flat-timing: PASS"
