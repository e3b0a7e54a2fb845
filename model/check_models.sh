#!/usr/bin/env bash
# Protocol model runs
set -u

build=${1:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
only=${MODEL_ONLY:-}
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $tool not found (install the Debian package rumur and a C compiler)"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$build" || exit 1

# Run one model. The expected result is "pass" or the name of the property
# that must fail. Each edit sets one constant of the model, as NAME=value.
# MODEL_ONLY runs only the models whose names start with it.
run() {
    local name=$1 file=$2 expect=$3
    shift 3
    local source=$here/$file model=$build/$name.m log=$build/$name.log

    [ -z "$only" ] || [[ $name == "$only"* ]] || return 0

    echo "model $name: $file $* (expect $expect)"

    # Write the variant and check that every edit took
    cp "$source" "$model" || { fail "$name" "cannot copy $source"; return; }
    local edit constant value
    for edit in "$@"; do
        constant=${edit%%=*}
        value=${edit#*=}
        if ! grep -q "^  $constant: .*;$" "$model"; then
            fail "$name" "no constant $constant in $file"
            return
        fi
        sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$model"
        if ! grep -q "^  $constant: $value;$" "$model"; then
            fail "$name" "could not set $constant"
            return
        fi
    done

    # Generate, compile and run the verifier. A variant that must fail runs
    # on one thread, so that the first error it finds is always the same.
    local use=$threads
    [ "$expect" = pass ] || use=1
    if ! rumur --threads "$use" --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
        fail "$name" "rumur rejected the model, see $build/$name.rumur.log"
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        fail "$name" "the verifier did not compile, see $build/$name.cc.log"
        return
    fi
    local start=$SECONDS status
    timeout "$limit" "$build/$name" > "$log" 2>&1
    status=$?
    local took=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states' "$log" | tail -n 1)

    # Judge the result
    if [ "$status" -eq 124 ]; then
        fail "$name" "ran past $limit s"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            ok "$name" "no error, $states, $took s"
        else
            fail "$name" "error found, see $log: $(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^\s*//')"
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
            ok "$name" "fails as expected: $expect, $states, $took s"
        elif [ "$status" -ne 0 ]; then
            fail "$name" "failed on another property, see $log"
        else
            fail "$name" "passed, but $expect should fail"
        fi
    fi
}

ok() {
    echo "model $1: ok, $2"
    passed=$((passed + 1))
}

fail() {
    echo "model $1: FAILED, $2"
    failed=$((failed + 1))
}

# Queue protocol
run queue queue.m pass
run queue_held queue.m pass HOLD_IO_CQ=true
run queue_old_head queue.m "reported SQ head passes an unread SQE" OLD_HEAD_RULE=true
run queue_head_at_lookup queue.m "reported SQ head passes an unread SQE" HEAD_AT_LOOKUP=true
run queue_late_park queue.m deadlock LATE_PARK=true
run queue_cover_sent queue.m deadlock COVER_SENT_MESSAGE=true
run queue_no_slot_reserve queue.m deadlock HOLD_IO_CQ=true SLOT_RESERVE=0

# Context pipeline. Two queues with a table of two entries run past the
# limit, so one good run has a single entry and the other a single queue.
run ctxpipe ctxpipe.m pass DOORBELL_ENTRIES=1
run ctxpipe_one_queue ctxpipe.m pass QUEUES=1
run ctxpipe_short_history ctxpipe.m "forwarded row not in the write history" HISTORY_DEPTH=1
run ctxpipe_coalesce ctxpipe.m "pending doorbell kept" COALESCE=true
run ctxpipe_take_newest ctxpipe.m "doorbell taken out of order" TAKE_NEWEST=true

# Walks
run walk walk.m pass
run walk_no_early walk.m pass EARLY_COMPLETION=false
run walk_no_reserved_id walk.m deadlock EARLY_COMPLETION=false SQE_READ=false SPLIT_LIMIT=3 NO_RESERVED_ID=true
run walk_pending_fifo walk.m deadlock EARLY_COMPLETION=false PENDING_FIFO=true
run walk_no_split_limit walk.m deadlock EARLY_COMPLETION=false SPLIT_LIMIT=3 YIELD=false

# Doorbell FIFO resets
run dbfifo dbfifo.m pass
run dbfifo_synchronous_crossing dbfifo.m "lost-words count too high" SYNCHRONOUS_CROSSING=true
run dbfifo_short_reset dbfifo.m "word overwritten before it was read" SHORT_RESET=true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
