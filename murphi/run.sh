#!/bin/sh
# Murphi model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_LIMIT:-300}
models="vmu_link vmu_issue vmu_config"

# Check the tools first, so that a missing one fails the run
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# Build and run one model; $1 is the model, $2 the fault or empty
check() {
  model=$1
  fault=$2
  name=$model${fault:+_$fault}
  source=$build/$name.m
  if [ -n "$fault" ]; then
    sed "s/^\( *\)$fault: false;/\1$fault: true;/" "$here/$model.m" > "$source"
    if ! grep -q "$fault: true;" "$source"; then
      echo "model: $fault is not a switch of $model" >&2
      return 1
    fi
  else
    cp "$here/$model.m" "$source"
  fi

  echo "model: building $name"
  rumur --threads "$threads" --output "$build/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1

  echo "model: checking $name (limit ${limit}s)"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$build/$name.log" | tail -n 1)
  message=$(grep -A 3 'error trace for' "$build/$name.log" | sed -n '2,4p' | grep -v '^[[:space:]]*$' | head -n 1 | sed 's/^[[:space:]]*//')
  grep '^[[:space:]]*cover' "$build/$name.log" | sed 's/^[[:space:]]*/model:   /'

  if [ "$status" -eq 124 ]; then
    echo "model: $name FAIL, ran past ${limit}s"
    return 1
  fi
  if [ -z "$fault" ]; then
    # A cover that is never hit means the collision it names was not reached
    if grep -q 'not hit' "$build/$name.log"; then
      echo "model: $name FAIL, a cover was not hit"
      return 1
    fi
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "model: $name PASS, $states states in ${seconds}s"
      return 0
    fi
    echo "model: $name FAIL after ${seconds}s: ${message:-see $build/$name.log}"
    return 1
  fi
  if [ "$status" -ne 0 ] && [ -n "$message" ]; then
    echo "model: $name fails as seeded: $message"
    echo "model:   trace in $build/$name.log"
    return 0
  fi
  echo "model: $name FAIL, seeded fault not found"
  return 1
}

# Find the model that holds a fault switch
owner() {
  for model in $models; do
    if grep -q "^ *$1: false;" "$here/$model.m"; then
      echo "$model"
      return 0
    fi
  done
  echo "model: no model holds $1" >&2
  return 1
}

failed=0
case "${1:-}" in
  --bug)
    model=$(owner "${2:?fault name}") || exit 1
    check "$model" "$2" || failed=1
    ;;
  --faults)
    for model in $models; do
      for fault in $(sed -n 's/^ *\(BUG_[A-Z_]*\): false;/\1/p' "$here/$model.m"); do
        check "$model" "$fault" || failed=1
      done
    done
    ;;
  *)
    for model in ${*:-$models}; do
      check "$model" "" || failed=1
    done
    ;;
esac

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: all passed"
