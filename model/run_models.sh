#!/bin/bash
# Model-check the segment link and the refill pipeline with rumur (apt-get install -y rumur)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-1200}
mkdir -p "$out"

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "run_models: $tool not found"
        exit 1
    fi
done

failed=0
for model in ${MODELS:-epk_link epk_refill}; do
    log=$out/$model.log
    rumur --threads "$threads" --pack-state off --value-type int16_t \
        --deadlock-detection stuck --output "$out/$model.c" "$root/model/$model.m" > "$log" 2>&1 &&
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >> "$log" 2>&1
    if [ $? -ne 0 ]; then
        echo "$model: FAIL, does not build (see $log)"
        failed=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc '0-9')

    if [ $status -eq 124 ]; then
        echo "$model: FAIL, time-out after $limit s (see $log)"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
        reason=$(awk '/violated|not hit/ { print; exit }
            /error trace for the error/ { getline; getline; print; exit }' "$log" | sed 's/^[[:space:]]*//')
        echo "$model: FAIL, ${reason:-exit status $status} (see $log)"
        failed=1
    else
        echo "$model: pass, ${states:-?} states in $seconds s"
    fi
done

exit $failed
