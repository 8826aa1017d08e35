#!/usr/bin/env bash
# Run the protocol models
set -uo pipefail

# usage: run_models.sh BUILD_DIR MODEL_FILE [NAME=VALUE ...]
build="$1"
model="$2"
shift 2
limit="${MODEL_TIME_LIMIT:-300}"
threads="${MODEL_THREADS:-0}"

command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
command -v cc >/dev/null 2>&1 || { echo "model: no C compiler" >&2; exit 1; }

name="$(basename "$model" .m)"
source="$model"
mkdir -p "$build"

# apply constant overrides to a copy of the model
if (($#)); then
  for setting in "$@"; do
    name="$name-${setting%%=*}${setting#*=}"
  done
  source="$build/$name.m"
  cp "$model" "$source"
  for setting in "$@"; do
    constant="${setting%%=*}"
    value="${setting#*=}"
    grep -Eq "^  $constant: +[0-9]+;" "$source" || { echo "model: $constant is not a constant of $model" >&2; exit 1; }
    sed -Ei "s/^(  $constant:) +[0-9]+;/\1 $value;/" "$source"
  done
fi

echo "model $name: generating the verifier"
rumur --deadlock-detection "${MODEL_DEADLOCK:-stuck}" --threads "$threads" --output "$build/$name.c" "$source" || { echo "model $name: rumur failed" >&2; exit 1; }

echo "model $name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "model $name: compile failed" >&2; exit 1; }

echo "model $name: checking (limit ${limit} s, threads ${threads})"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(sed -nE 's/^\s*([0-9]+) states, ([0-9]+) rules fired.*/\1/p' "$build/$name.log" | tail -1)

if ((status == 124)); then
  echo "model $name: FAILED, did not finish within ${limit} s" >&2
  exit 1
fi
if ! grep -q "No error found" "$build/$name.log"; then
  grep -E "Assertion failed|Invariant|[Dd]eadlock|error" "$build/$name.log" | grep -v "^The following" | head -5 >&2
  echo "model $name: FAILED after ${elapsed} s, ${states:-?} states, trace in $build/$name.log" >&2
  exit 1
fi
if ((status != 0)); then
  echo "model $name: FAILED, verifier exit status $status" >&2
  exit 1
fi
echo "model $name: passed, ${states} states in ${elapsed} s"
