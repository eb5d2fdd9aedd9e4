#!/usr/bin/env bash
# ============================================================================
# run_models.sh              Build and check the Murphi models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$(dirname "$here")/build/murphi
limit=300
mkdir -p "$work"

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "run_models: $tool not found (apt package rumur, a C compiler)"
        exit 1
    fi
done

# Each model also runs once for each planted fault, which must be caught,
# so that a model that has stopped checking anything fails here.
declare -A faults=(
    [dog_link]="1 2 3 4 5 6 7"
    [dog_counter]="1 2 3"
)

failed=0

# check MODEL FAULT
check() {
    local model=$1
    local fault=$2
    local name=$model
    if [ "$fault" -ne 0 ]; then
        name=${model}_fault$fault
    fi

    sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$here/$model.m" > "$work/$name.m"
    if ! grep -q "^  FAULT: $fault;" "$work/$name.m"; then
        printf '%-22s ERROR    no FAULT constant\n' "$name"
        return 1
    fi

    if ! rumur --quiet --threads 2 --deadlock-detection stuck \
            --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1; then
        printf '%-22s ERROR    rumur failed, see %s\n' "$name" "$work/$name.rumur.log"
        return 1
    fi
    if ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/$name.cc.log" 2>&1; then
        printf '%-22s ERROR    cc failed, see %s\n' "$name" "$work/$name.cc.log"
        return 1
    fi

    local start=$SECONDS
    timeout $limit "$work/$name" > "$work/$name.log" 2>&1
    local rc=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | cut -d' ' -f1)
    local message
    message=$(grep -A2 'error trace for the error' "$work/$name.log" | sed -n 3p \
        | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

    if [ $rc -eq 124 ]; then
        printf '%-22s FAIL     over %d s\n' "$name" $limit
        return 1
    fi

    if [ "$fault" -eq 0 ]; then
        if [ $rc -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            printf '%-22s PASS     %10s states %5d s\n' "$name" "$states" $seconds
            return 0
        fi
        printf '%-22s FAIL     %s (trace in %s)\n' "$name" "${message:-exit $rc}" "$work/$name.log"
        return 1
    fi

    if [ $rc -ne 0 ] && grep -q 'error(s) found' "$work/$name.log"; then
        printf '%-22s CAUGHT   %10s states %5d s  %s\n' "$name" "$states" $seconds "$message"
        return 0
    fi
    printf '%-22s FAIL     planted fault not caught\n' "$name"
    return 1
}

for model in dog_link dog_counter; do
    check $model 0 || failed=1
    for fault in ${faults[$model]}; do
        check $model $fault || failed=1
    done
done

if [ $failed -ne 0 ]; then
    echo "run_models: FAIL"
    exit 1
fi
echo "run_models: PASS"
