#!/bin/bash
# ============================================================================
# check.sh
# Build and run one Murphi model configuration
# ============================================================================
#
# usage: murphi/check.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE | --rumur-option ...]
#
# EXPECT is "pass", "deadlock" or the message of the assertion or invariant
# that the configuration must violate. A run that exceeds the time limit
# fails, because a model that cannot finish checks nothing.

set -u

build=$1
name=$2
model=$3
expect=$4
shift 4

limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-4}
options=(--threads "$threads" --pack-state off --colour off)
edits=()
checks=()

# constant overrides and rumur options
for setting in "$@"; do
  case $setting in
    --*)
      options+=("$setting")
      ;;
    *)
      constant=${setting%%=*}
      value=${setting#*=}
      edits+=(-e "s/^\(  $constant *\): [A-Za-z0-9_]*;/\1: $value;/")
      checks+=("^  $constant *: $value;")
      ;;
  esac
done

mkdir -p "$build"
source="$build/$name.m"
sed "${edits[@]}" "$model" > "$source"

for pattern in "${checks[@]}"; do
  if ! grep -q "$pattern" "$source"; then
    echo "$name: FAIL, override '$pattern' matched no constant"
    exit 1
  fi
done

# generate and compile the verifier
rumur "${options[@]}" --output "$build/$name.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# run under the time limit
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  verdict="FAIL, no result within ${limit} s"
elif [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    verdict="pass"
  else
    verdict="FAIL, unexpected error: $(grep -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  fi
else
  if [ $status -ne 0 ] && grep -A2 'error trace for' "$build/$name.log" | grep -qF "$expect"; then
    verdict="pass, counterexample found as expected"
  else
    verdict="FAIL, expected counterexample '$expect' not found"
  fi
fi

echo "$name: $verdict (${states:-no state count}, ${elapsed} s)"
case $verdict in
  pass*) exit 0 ;;
  *)     exit 1 ;;
esac
