#!/bin/bash
# Signs off every configuration from one checkout. The bases' layouts and those laid out from the
# patched sources (the speed grade and the spare base) are built first and side by side. Each ECO
# layout starts once its base's layout is built, while the bases are signed off.
# At most SIGNOFF_JOBS sign-off runs share the machine, because each holds about 8 GB. Each step
# writes its own log, printed whole once it ends.
set -u -o pipefail
logs=build/signoff_logs
mkdir -p "$logs"
run_make="${MAKE:-make} --no-print-directory"
declare -A runs
declare -A done_layout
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

# patched sources, once for the ECO configurations and those laid out from them, and the copies
# with the reset gates that the finished layouts and the benches read
$run_make eco-source eco2-source lp-source gated-source || exit 1

for config in $BASE_CONFIGS; do start "$config" layout final; done
for config in ${PATCHED_CONFIGS:-}; do start "$config" layout final views; done

for config in $ECO_CONFIGS; do
    base=$(sed -n 's/^ECO_BASE := //p' "flow/config/$config.mk")
    if [ -z "${done_layout[$base]:-}" ]; then
        finish "$base" layout
        done_layout[$base]=1
    fi
    if has_failed "$base"; then
        failed="$failed $config"
        echo "NOT RUN $config: its base $base did not build"
    else
        start "$config" layout final views
    fi
done

# sign-offs in order, each once its layout is built and a slot is free
limit=${SIGNOFF_JOBS:-3}
queue=""
for config in $BASE_CONFIGS $ECO_CONFIGS ${PATCHED_CONFIGS:-}; do has_failed "$config" || queue="$queue $config"; done
running=""
while [ -n "$queue$running" ]; do
    for config in $running; do
        if ! kill -0 "${runs[$config.signoff]}" 2>/dev/null; then
            finish "$config" signoff
            running=$(echo "$running" | tr ' ' '\n' | grep -vx "$config" | tr '\n' ' ')
        fi
    done
    for config in $queue; do
        [ "$(echo $running | wc -w)" -lt "$limit" ] || break
        if [ -n "${runs[$config.layout]:-}" ] && [ -z "${done_layout[$config]:-}" ]; then
            kill -0 "${runs[$config.layout]}" 2>/dev/null && break
            finish "$config" layout
            done_layout[$config]=1
        fi
        queue=$(echo "$queue" | tr ' ' '\n' | grep -vx "$config" | tr '\n' ' ')
        if has_failed "$config"; then continue; fi
        start "$config" signoff signoff-config
        running="$running $config"
    done
    queue=$(echo $queue)
    running=$(echo $running)
    [ -z "$queue$running" ] || sleep 10
done

echo
for config in $BASE_CONFIGS $ECO_CONFIGS ${PATCHED_CONFIGS:-}; do
    if has_failed "$config"; then echo "FAIL signoff $config"; else echo "PASS signoff $config"; fi
done
[ -z "$failed" ]
