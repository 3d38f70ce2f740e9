#!/bin/bash
# Signs off every configuration from one checkout. The bases' layouts are built first, because the
# ECO layouts start from them. Then all four sign-offs run side by side, each ECO configuration
# building its layout and views before its own. Each step writes its own log, printed whole once it
# ends.
set -u -o pipefail
logs=build/signoff_logs
mkdir -p "$logs"
run_make="${MAKE:-make} --no-print-directory"
declare -A runs
failed=""

start() {
    local config=$1 step=$2
    shift 2
    local log=$logs/$config.$step.log
    $run_make CONFIG="$config" "$@" > "$log" 2>&1 &
    runs[$config.$step]=$!
    echo "started $config $step ($*), log in $log"
}

finish() {
    local config=$1 step=$2
    local verdict=PASS
    wait "${runs[$config.$step]}" || { verdict=FAIL; failed="$failed $config"; }
    echo
    echo "==== $config $step: $logs/$config.$step.log"
    cat "$logs/$config.$step.log"
    echo "==== $config $step: $verdict"
}

has_failed() {
    case " $failed " in *" $1 "*) return 0;; esac
    return 1
}

# patched sources, once for both ECO configurations
$run_make eco-source || exit 1

for config in $BASE_CONFIGS; do start "$config" layout final; done
for config in $BASE_CONFIGS; do finish "$config" layout; done

for config in $BASE_CONFIGS; do
    has_failed "$config" || start "$config" signoff signoff-config
done
for config in $ECO_CONFIGS; do
    base=$(sed -n 's/^ECO_BASE := //p' "flow/config/$config.mk")
    if has_failed "$base"; then
        failed="$failed $config"
        echo "NOT RUN $config: its base $base did not build"
    else
        start "$config" signoff signoff-config
    fi
done
for config in $BASE_CONFIGS $ECO_CONFIGS; do has_failed "$config" || finish "$config" signoff; done

echo
for config in $BASE_CONFIGS $ECO_CONFIGS; do
    if has_failed "$config"; then echo "FAIL signoff $config"; else echo "PASS signoff $config"; fi
done
[ -z "$failed" ]
