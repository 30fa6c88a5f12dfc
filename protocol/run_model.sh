#!/bin/sh
# Usage: run_model.sh MODEL FAULT BUILD_DIR
# Exit status 0 when the model is checked without error, 1 when the checker
# reports an error, 2 when the model could not be built or did not finish.

model=$1
fault=$2
build=$3
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}
source_dir=$(dirname "$0")
name=${model}_fault${fault}

# model with the requested fault switched in
mkdir -p "$build" || exit 2
sed "s/^\( *FAULT *:\) 0;/\1 ${fault};/" "$source_dir/$model.m" > "$build/$name.m" || exit 2
if ! grep -q "^ *FAULT *: ${fault};" "$build/$name.m"; then
  echo "$name: $model.m has no FAULT constant"
  exit 2
fi

# verifier
rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$build/$name.c" "$build/$name.m" || exit 2
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

# check
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  echo "$name: no error, $states states, ${elapsed} s"
  exit 0
fi
if [ $status -eq 124 ]; then
  echo "$name: did not finish within ${limit} s"
  exit 2
fi
if grep -q "error(s) found" "$build/$name.log"; then
  message=$(awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' "$build/$name.log")
  if [ -z "$message" ]; then
    message=$(grep -m1 "liveness property .* violated" "$build/$name.log")
  fi
  echo "$name: error found after ${elapsed} s:$message"
  echo "$name: trace in $build/$name.log"
  exit 1
fi
echo "$name: verifier exited with status $status, see $build/$name.log"
exit 2
