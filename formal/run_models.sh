#!/bin/sh
# Build and run the replay protocol models, then the variants that must fail.
# usage: run_models.sh BUILD_DIR THREADS TIMEOUT

out=${1:-build/formal}
threads=${2:-2}
limit=${3:-300}
here=$(dirname "$0")
status=0

command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$out"

# build and run one model file, print its result line
check() {
  source=$1
  name=$2
  rumur --threads "$threads" --deadlock-detection off --output "$out/$name.c" "$source" || return 2
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  states=$(grep 'states,' "$out/$name.log" | sed 's/^[[:space:]]*//')
  if grep -q "No error found" "$out/$name.log"; then
    echo "$name: no error, $states ($seconds s wall)"
    return 0
  fi
  error=$(grep -A2 "error trace for" "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ -z "$error" ]; then
    echo "$name: no verdict within $limit s"
    return 2
  fi
  echo "$name: error \"$error\", $states"
  return 1
}

# protocol models
for model in messages pipeline; do
  check "$here/broadcast_$model.m" "$model" || status=1
done

# Each variant takes back one rule that the models showed to be needed.
while IFS='|' read -r model name edit; do
  [ -n "$model" ] || continue
  sed -e "$edit" "$here/broadcast_$model.m" > "$out/${model}_$name.m"
  if cmp -s "$here/broadcast_$model.m" "$out/${model}_$name.m"; then
    echo "${model}_$name: edit did not apply"
    status=1
    continue
  fi
  check "$out/${model}_$name.m" "${model}_$name"
  if [ $? -ne 1 ]; then
    echo "${model}_$name: expected a counterexample"
    status=1
  fi
done <<'LIST'
messages|replay_after_catch_up|s/!top\[target\].lost \& lag(target) > 0 \&/!top[target].lost \&/
messages|credit_at_start|s/node\[c\].busy := true;/node[c].busy := true; node[c].credits := node[c].credits + 2;/
messages|limit_past_ring|s/LIMIT: 3;/LIMIT: 5;/
pipeline|decision_per_word|s/if row_band = 0 then/if true then/
pipeline|update_at_last_band|s/UPDATE_BAND: 0;/UPDATE_BAND: 3;/
pipeline|limit_past_ring|s/LIMIT: 3;/LIMIT: 5;/
LIST

if [ $status -eq 0 ]; then echo "model: PASS"; else echo "model: FAIL"; fi
exit $status
