#!/usr/bin/env bash
# Views for chip integration: scripts/handoff.sh [--check] BUILD

set -u -o pipefail

check_only=0
if [ "${1:-}" = --check ]; then check_only=1; shift; fi
[ $# -eq 1 ] || { echo "usage: scripts/handoff.sh [--check] BUILD"; exit 2; }
build=$1
root=$(cd "$(dirname "$0")/.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
jobs=${HANDOFF_JOBS:-4}
cluster_macros=${CLUSTER_MACROS:-fakeram_256x64 fakeram_256x128 fakeram7_64x256}
top_macros=${TOP_MACROS:-fakeram_256x64 fakeram7_256x256}
C=$build/trk_cluster
T=$build/trk_top
flat=$build/checks/flat
logs=$build/checks/handoff
out=$build/handoff
work=$build/handoff.partial
corners="slow typical fast"
flat_reports="setup hold ports port_skew"
started=$(date +%s)

fail() {
  echo "handoff: FAIL $*"
  # a handoff that no longer matches the final databases must not stay behind
  [ $check_only -eq 1 ] || rm -rf "$out"
  exit 1
}
note() { echo "handoff: $*"; }

# the project's modes, from its SDC files
modes() { for file in "$root"/sdc/$1.*.sdc; do basename "$file" .sdc | sed "s/^$1\.//"; done; }
macros_of() { if [ "$1" = trk_cluster ]; then echo "$cluster_macros"; else echo "$top_macros"; fi; }

# one timer session of the SDC check: sdc_session ROLE LEVEL MODE DIR
sdc_session() {
  local role=$1 level=$2 mode=$3 dir=$4 spefs="" corner
  for corner in $corners; do spefs+="$corner=$dir/$level/${level}_$corner.spef "; done
  ROLE=$role LEVEL=$level MODE=$mode MACROS="$(macros_of "$level")" NETLIST=$dir/$level/$level.v SPEFS="$spefs" \
    VIEWS="slow=$dir/trk_cluster/trk_cluster_ss.lib typical=$dir/trk_cluster/trk_cluster_tt.lib fast=$dir/trk_cluster/trk_cluster_ff.lib" \
    SDC=$root/sdc/$level.$mode.sdc OUT_SDC=$dir/$level/$level.$mode.sdc METRICS=$logs/$level.$mode.metrics \
    sta -no_init -threads 1 -exit "$logs/handoff_sdc.tcl" > "$logs/$level.$mode.$role.log" 2>&1
  local status=$?
  grep -q "^handoff_sdc: $level $mode $role ok" "$logs/$level.$mode.$role.log" || status=1
  [ $status -eq 0 ] || grep -E "^handoff_sdc: .*(FAIL|DIFF|Warning|Error)" "$logs/$level.$mode.$role.log" | head -20
  return $status
}

# how many of the given processes still run
running() { local pid count=0; for pid in "$@"; do kill -0 "$pid" 2>/dev/null && count=$((count + 1)); done; echo $count; }

# every level and mode through the timer, HANDOFF_JOBS at once: run_sdc_jobs DIR ROLES
run_sdc_jobs() {
  local dir=$1 roles=$2 level mode pids=() names=() status=0 index
  for level in trk_cluster trk_top; do
    for mode in $(modes $level); do
      while [ "$(running "${pids[@]}")" -ge "$jobs" ]; do sleep 2; done
      ( for role in $roles; do sdc_session "$role" "$level" "$mode" "$dir" || exit 1; done ) &
      pids+=($!)
      names+=("$level $mode")
    done
  done
  for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
      note "sdc ${names[$index]}: $(grep -h '^handoff_sdc: .* check ok' "$logs/${names[$index]// /.}.check.log")"
    else
      note "sdc ${names[$index]}: FAIL, see $logs/${names[$index]// /.}.*.log"
      status=1
    fi
  done
  return $status
}

main() {
  mkdir -p "$logs"
  # The timer reads its script as it goes, so the sessions run a copy.
  cp "$root/scripts/handoff_sdc.tcl" "$logs/handoff_sdc.tcl" || fail "cannot copy the SDC script"
  if [ $check_only -eq 1 ]; then
    [ -d "$out" ] || fail "no $out to check"
    run_sdc_jobs "$out" check || fail "an SDC of $out does not read back as written"
    note "ok, the SDCs of $out read back in $(( $(date +%s) - started )) s"
    exit 0
  fi

  # inputs: the final databases, the partition's abstract, the project's SDCs and the flat reports
  missing=()
  for file in $C/final.{gds,v,def,spef} $C/abstract/trk_cluster.lef $C/abstract/trk_cluster_{ss,tt,ff}.lib \
              $T/final.{gds,v,def,spef} $T/abstract/trk_top.lef; do
    [ -s "$file" ] || missing+=("$file")
  done
  for level in trk_cluster trk_top; do
    [ -n "$(modes $level)" ] || missing+=("$root/sdc/$level.*.sdc")
  done
  for corner in slow fast; do
    for report in $flat_reports; do [ -s "$flat/$corner.$report.rpt" ] || missing+=("$flat/$corner.$report.rpt"); done
  done
  [ ${#missing[@]} -eq 0 ] || fail "missing ${missing[*]}"
  for file in $C/abstract/trk_cluster.lef $C/abstract/trk_cluster_{ss,tt,ff}.lib; do
    [ "$file" -ot "$C/final.v" ] && fail "$file is older than $C/final.v: make abstract-cluster first"
  done
  [ "$T/abstract/trk_top.lef" -ot "$T/final.v" ] && fail "$T/abstract/trk_top.lef is older than $T/final.v: make abstract-top first"
  for corner in slow fast; do
    for report in $flat_reports; do
      for netlist in $C/final.v $T/final.v; do
        [ "$flat/$corner.$report.rpt" -ot "$netlist" ] && fail "$flat/$corner.$report.rpt is older than $netlist: make flat-timing first"
      done
    done
    grep -q "^flat_timing: $corner [0-9]* misses$" "$flat/$corner.log" 2>/dev/null \
      || fail "flat timing at $corner did not end, see $flat/$corner.log"
    misses=$(sed -n "s/^flat_timing: $corner \([0-9]*\) misses$/\1/p" "$flat/$corner.log")
    [ "$misses" = 0 ] || note "NOTE flat timing at $corner has $misses misses; its reports are handed off as they are"
  done

  # Each corner's SPEF is a copy of the one extraction only while the rules hold a single model.
  models=$(grep -c '^DensityModel' "$PLATFORM_DIR/rcx_patterns.rules" 2>/dev/null)
  [ "$models" = 1 ] || fail "$PLATFORM_DIR/rcx_patterns.rules has ${models:-no} extraction models, not one: extract a SPEF a corner"

  rm -rf "$work"
  mkdir -p "$work/trk_cluster" "$work/trk_top" "$work/flat" "$work/pins"

  # copies of the final views
  copies=("$C/final.gds" trk_cluster/trk_cluster.gds "$C/abstract/trk_cluster.lef" trk_cluster/trk_cluster.lef
          "$T/final.gds" trk_top/trk_top.gds "$T/abstract/trk_top.lef" trk_top/trk_top.lef)
  for corner in ss tt ff; do copies+=("$C/abstract/trk_cluster_$corner.lib" "trk_cluster/trk_cluster_$corner.lib"); done
  for level in trk_cluster trk_top; do
    copies+=("$build/$level/final.v" "$level/$level.v")
    # The platform's extraction rules have one model, so each corner's SPEF is the one extraction.
    for corner in $corners; do copies+=("$build/$level/final.spef" "$level/${level}_$corner.spef"); done
  done
  for corner in slow fast; do
    for report in $flat_reports; do copies+=("$flat/$corner.$report.rpt" "flat/$corner.$report.rpt"); done
  done
  for ((index = 0; index < ${#copies[@]}; index += 2)); do
    cp "${copies[index]}" "$work/${copies[index + 1]}" || fail "cannot copy ${copies[index]}"
  done
  for corner in slow fast; do grep -h '^flat_timing' "$flat/$corner.log" > "$work/flat/$corner.summary.txt"; done
  note "views copied at $(( $(date +%s) - started )) s"

  # the geometry checks, two at once, then the timer sessions
  python3 "$root/scripts/handoff_pins.py" "$C/final.def" "$T/final.def" "$work/trk_cluster/trk_cluster.lef" "$work/pins" \
    > "$logs/pins.log" 2>&1 &
  pins_pid=$!
  python3 "$root/scripts/handoff_gds.py" "$work/trk_cluster/trk_cluster.gds" "$work/trk_top/trk_top.gds" "$T/final.def" \
    "$PLATFORM_DIR"/gds/asap7sc7p5t_28_{R,SL}_220121a.gds > "$logs/gds.log" 2>&1
  gds_status=$?
  wait $pins_pid
  pins_status=$?
  python3 "$root/scripts/handoff_top_lef.py" "$work/trk_top/trk_top.lef" "$T/final.def" > "$logs/top_lef.log" 2>&1
  top_lef_status=$?
  grep -h '^handoff_pins' "$logs/pins.log" | sed 's/^/handoff: /'
  grep -h '^handoff_gds' "$logs/gds.log" | sed 's/^/handoff: /'
  grep -h '^handoff_top_lef' "$logs/top_lef.log" | sed 's/^/handoff: /'
  [ $pins_status -eq 0 ] || fail "pin table, see $logs/pins.log"
  [ $gds_status -eq 0 ] || fail "GDS check, see $logs/gds.log"
  [ $top_lef_status -eq 0 ] || fail "top LEF check, see $logs/top_lef.log"
  cp "$logs/pins.log" "$work/pins/checks.txt"

  run_sdc_jobs "$work" "write check" || fail "an SDC does not read back as written, see $logs"

  # timing models of the top, and the partition's shift views under them, each checked against flat timing
  "$root/scripts/handoff_models.sh" "$build" "$logs/models/views" "$logs/models" > "$logs/models.log" 2>&1
  models_status=$?
  grep -h '^handoff_models' "$logs/models.log" | sed 's/^/handoff: /'
  [ $models_status -eq 0 ] || fail "timing models, see $logs/models.log"
  cp "$logs"/models/views/trk_top_*.{lib,reference} "$work/trk_top/" \
    && cp "$logs"/models/views/trk_cluster_shift_*.lib "$work/trk_cluster/" \
    || fail "cannot copy the timing models"

  python3 "$root/scripts/handoff_readme.py" "$build" "$work" "$logs" > "$logs/readme.log" 2>&1 \
    || { cat "$logs/readme.log"; fail "cannot write the README"; }
  (cd "$work" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS) || fail "cannot write SHA256SUMS"
  rm -rf "$out" && mv "$work" "$out" || fail "cannot move $work to $out"
  note "ok, $(find "$out" -type f | wc -l) files, $(du -sh "$out" | cut -f1) in $out, $(( $(date +%s) - started )) s"
}

# Bash also reads its script as it goes: main is read whole before it runs.
main
