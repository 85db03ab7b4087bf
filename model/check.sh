#!/bin/sh
# Protocol model run

set -u

# Read the model, run name, pass or fail, the error a failing run must stop
# on (an extended regular expression) and the constants to set
model=$1
run=$2
expect=$3
message=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
cc=${MODEL_CC:-cc}

say() {
    echo "model $run: $*"
}

# Check the tools
if ! command -v rumur > /dev/null 2>&1; then
    say "FAIL, rumur is not installed (Debian package rumur)"
    exit 1
fi
mkdir -p "$build" || exit 1

# Set the run's constants
source="$build/$run.m"
cp "$here/$model.m" "$source" || exit 1
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $name : .*;" "$source")
    if [ "$count" -ne 1 ]; then
        say "FAIL, constant $name found $count times in $model.m"
        exit 1
    fi
    sed -i "s/^  $name : .*;/  $name : $value;/" "$source"
done

# Failing runs use one thread, so that the trace is the same every time
if [ "$expect" = fail ]; then
    threads=1
fi

say "generating the verifier${*:+ ($*)}"
rumur --colour off --threads "$threads" --output "$build/$run.c" "$source" \
    > "$build/$run.rumur.log" 2>&1 || {
    cat "$build/$run.rumur.log"
    say "FAIL, rumur stopped"
    exit 1
}

say "compiling"
"$cc" -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread || {
    say "FAIL, compiler stopped"
    exit 1
}

unit=threads
[ "$threads" -eq 1 ] && unit=thread
say "checking, at most $limit s on $threads $unit"
start=$(date +%s)
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$run.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
    say "FAIL, no result within $limit s"
    exit 1
fi

# Keep the first lines of a counterexample
sed -n '/error trace/,/End of the error trace/p' "$build/$run.log" \
    | grep -E 'failed|deadlock|Rule |^Startstate|liveness|cover' \
    | head -n 40 > "$build/$run.trace"

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$run.log"; then
        say "pass, $states states in $seconds s"
        exit 0
    fi
    grep -m 1 -E 'failed|deadlock|not hit|liveness' "$build/$run.log"
    say "FAIL, the model must pass (log in $build/$run.log)"
    exit 1
fi

found=$(grep -m 1 -E 'failed|deadlock|not hit' "$build/$run.log")
if [ "$status" -ne 0 ] && echo "$found" | grep -q -E "$message"; then
    say "fails as it must, $states states in $seconds s"
    echo "$found"
    exit 0
fi
echo "${found:-no error reported}"
say "FAIL, the variant must fail with: $message"
exit 1
