#!/bin/bash
# run_model.sh MODEL BUILD_DIR NAME THREADS EXPECT [CONST=VALUE ...]
set -euo pipefail

model=$1
build=$2
name=$3
threads=$4
expect=$5
shift 5

time_limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "$name: $tool not found" >&2; exit 1; }
done
[ -f "$model" ] || { echo "$name: $model not found" >&2; exit 1; }
mkdir -p "$build"

# Constant overrides
source_file=$build/$name.m
cp "$model" "$source_file"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  matches=$(grep -c "^  $const : .*;$" "$source_file" || true)
  if [ "$matches" != 1 ]; then
    echo "$name: constant $const is declared $matches times in $model" >&2
    exit 1
  fi
  sed -i "s/^  $const : .*;$/  $const : $value;/" "$source_file"
done

# Generate and compile
rumur --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1 \
  || { echo "$name: rumur failed, see $build/$name.rumur.log" >&2; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run
log=$build/$name.log
status=0
timeout "$time_limit" "$build/$name" > "$log" 2>&1 || status=$?
if [ "$status" = 124 ]; then
  echo "$name: timed out after $time_limit s" >&2
  exit 1
fi
if [ "$status" -gt 1 ]; then
  echo "$name: verifier crashed with status $status, see $log" >&2
  exit 1
fi

explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$explored" ]; then
  echo "$name: no state count in $log" >&2
  exit 1
fi

# Verdict. Anything but "pass" is text that the error report must contain.
if [ "$expect" = pass ]; then
  if [ "$status" != 0 ] || ! grep -q 'No error found\.' "$log"; then
    echo "$name: FAIL, see $log" >&2
    grep -m1 -A2 'error trace for the error\|violated\|not hit' "$log" >&2 || true
    exit 1
  fi
  echo "$name: pass, $explored"
else
  if [ "$status" != 1 ] || ! grep -qF "$expect" "$log"; then
    echo "$name: expected an error containing \"$expect\", see $log" >&2
    exit 1
  fi
  steps=$(awk '/error trace for the error|violated:/{t=1} t && /^Rule /{n++} /End of the error trace/{exit} END{print n+0}' "$log")
  echo "$name: fails as expected ($expect), trace of $steps rules, $explored"
fi
