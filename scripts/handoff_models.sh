#!/usr/bin/env bash
# Liberty models of trk_top and their check against flat timing: scripts/handoff_models.sh BUILD OUT_DIR LOG_DIR

set -u -o pipefail

[ $# -eq 3 ] || { echo "usage: scripts/handoff_models.sh BUILD OUT_DIR LOG_DIR"; exit 2; }
build=$1
out=$2
logs=$3
root=$(cd "$(dirname "$0")/.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
# sessions at once, timer threads per session (four sessions take 12 of 15 cores) and seconds
# after which a session is stopped and fails
jobs=${HANDOFF_JOBS:-4}
threads=${HANDOFF_THREADS:-3}
limit=${HANDOFF_SESSION_LIMIT:-1800}
C=$build/trk_cluster
T=$build/trk_top
corners="ss tt ff"
modes="func shift"
started=$(date +%s)

fail() { echo "handoff_models: FAIL $*"; exit 1; }

for file in $C/final.{v,spef} $T/final.{v,spef} $C/abstract/trk_cluster_{ss,tt,ff}.lib \
            "$root"/sdc/trk_{cluster,top}.{func,shift}.sdc; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" "$logs" || fail "cannot make $out or $logs"
# Flat timing starts on a reference file, so none may stay from an earlier run.
rm -f "$out"/trk_*.lib "$out"/trk_*.reference
# The timer reads its script as it goes, so the sessions run copies.
cp "$root"/scripts/handoff_models.tcl "$root"/scripts/handoff_models_check.tcl "$logs"/ || fail "cannot copy the scripts"

# one timer session: session NAME, with NAME as in the job list below
session() {
  local name=$1 kind mode corner
  IFS=_ read -r kind mode corner <<< "$name"
  local common=(MODE=$mode CORNER=$corner)
  case $kind in
    view)
      env "${common[@]}" LEVEL=trk_cluster NETLIST=$C/final.v SPEF=$C/final.spef SDC=$root/sdc/trk_cluster.$mode.sdc \
        OUT_DIR=$out timeout -k 30 "$limit" sta -no_init -threads "$threads" -exit "$logs/handoff_models.tcl" ;;
    model)
      local view=$C/abstract/trk_cluster_$corner.lib derated=0
      if [ "$mode" = shift ]; then view=$out/trk_cluster_shift_$corner.lib; derated=1; fi
      env "${common[@]}" LEVEL=trk_top NETLIST=$T/final.v SPEF=$T/final.spef SDC=$root/sdc/trk_top.$mode.sdc \
        VIEW=$view VIEW_DERATED=$derated OUT_DIR=$out \
        timeout -k 30 "$limit" sta -no_init -threads "$threads" -exit "$logs/handoff_models.tcl" ;;
    flat|check)
      local role=$kind
      [ "$kind" = check ] && role=model
      env "${common[@]}" ROLE=$role SDC=$root/sdc/trk_top.$mode.sdc REFERENCE=$out/trk_top_${mode}_$corner.reference \
        TABLE=$logs/${role}_${mode}_$corner.ports MODEL=$out/trk_top_${mode}_$corner.lib FLAT=$logs/flat_${mode}_$corner.ports \
        TOP_NETLIST=$T/final.v TOP_SPEF=$T/final.spef CLUSTER_NETLIST=$C/final.v CLUSTER_SPEF=$C/final.spef \
        timeout -k 30 "$limit" sta -no_init -threads "$threads" -exit "$logs/handoff_models_check.tcl" ;;
  esac > "$logs/$name.log" 2>&1
}

# the line that ends each kind of session
closing() {
  local kind mode corner
  IFS=_ read -r kind mode corner <<< "$1"
  case $kind in
    view) echo "^handoff_models: trk_cluster $mode $corner ok" ;;
    model) echo "^handoff_models: trk_top $mode $corner ok" ;;
    flat) echo "^handoff_models: $mode $corner flat ok" ;;
    check) echo "^handoff_models: $mode $corner model ok" ;;
  esac
}

# jobs in order of start, each with the jobs it waits for
# The partition's shift views lead the longest chain and start at once beside the first
# functional model. The other functional models and their flat sessions fill the slots while the
# views run, which packs the six flat sessions, the longest of all, best into four slots.
names=(model_func_ss view_shift_ss view_shift_tt view_shift_ff model_func_tt
       flat_func_ss flat_func_tt flat_func_ff model_shift_ss model_shift_tt model_shift_ff model_func_ff
       flat_shift_ss flat_shift_tt flat_shift_ff
       check_func_ss check_func_tt check_func_ff check_shift_ss check_shift_tt check_shift_ff)
declare -A needs state begun took
for corner in $corners; do
  needs[view_shift_$corner]=""
  needs[model_shift_$corner]=view_shift_$corner
  needs[model_func_$corner]=""
  for mode in $modes; do
    needs[flat_${mode}_$corner]=model_${mode}_$corner:reference
    needs[check_${mode}_$corner]="model_${mode}_$corner flat_${mode}_$corner"
  done
done
declare -A pid
for name in "${names[@]}"; do state[$name]=waiting; done

# at most HANDOFF_JOBS sessions at once, each started when the jobs it waits for have passed
while :; do
  running=0
  left=0
  for name in "${names[@]}"; do
    case ${state[$name]} in
      running)
        if kill -0 "${pid[$name]}" 2>/dev/null; then
          running=$((running + 1))
          continue
        fi
        wait "${pid[$name]}"
        status=$?
        took[$name]=$(( $(date +%s) - begun[$name] ))
        if [ $status -eq 0 ] && grep -q "$(closing "$name")" "$logs/$name.log"; then
          state[$name]=passed
        else
          state[$name]=failed
          echo "handoff_models: $name FAIL (exit $status, ${took[$name]} s), see $logs/$name.log"
          grep -h "FAIL" "$logs/$name.log" | head -5 | sed 's/^/  /'
        fi ;;
      waiting) left=$((left + 1)) ;;
    esac
  done
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for need in ${needs[$name]}; do
      # model_MODE_CORNER:reference waits only for that session's reference file
      job=${need%:reference}
      [ "$job" != "$need" ] && [ -s "$out/trk_top_${job#model_}.reference" ] && continue
      case ${state[$job]} in
        passed) ;;
        failed|skipped) state[$name]=skipped; ready=0; break ;;
        *) ready=0 ;;
      esac
    done
    [ "${state[$name]}" = skipped ] && { echo "handoff_models: $name skipped, a session it needs failed"; continue; }
    if [ $ready -eq 1 ] && [ $running -lt "$jobs" ]; then
      session "$name" &
      pid[$name]=$!
      begun[$name]=$(date +%s)
      state[$name]=running
      running=$((running + 1))
    fi
  done
  [ $left -eq 0 ] && [ $running -eq 0 ] && break
  sleep 2
done

# results
status=0
for name in "${names[@]}"; do
  offset=$([ -n "${begun[$name]:-}" ] && echo $(( begun[$name] - started )) || echo -)
  printf "handoff_models: session %-16s from %4s s, %4s s, %s\n" "$name" "$offset" "${took[$name]:--}" "${state[$name]}"
  [ "${state[$name]}" = passed ] || status=1
done
for name in "${names[@]}"; do
  case $name in
    model_*) grep -h "^handoff_models: trk_top .* written" "$logs/$name.log" 2>/dev/null ;;
    check_*) grep -h "^handoff_models: [a-z]* [a-z]* [0-9]* ports" "$logs/$name.log" 2>/dev/null ;;
  esac
done
elapsed=$(( $(date +%s) - started ))
[ $status -eq 0 ] || fail "a session failed or did not end, after $elapsed s; logs in $logs"
echo "handoff_models: ok, $(ls "$out"/trk_top_*.lib | wc -l) models of trk_top in $out, $elapsed s"
