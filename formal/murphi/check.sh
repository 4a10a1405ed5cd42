#!/bin/sh
# Build and run one Murphi model: check.sh MODEL [FAULT]. FAULT 0 must pass,
# any other value must be caught by the model.

model=$1
fault=${2:-0}
here=$(dirname "$0")
out=${MURPHI_BUILD:-build/murphi}
limit=300

command -v rumur > /dev/null || { echo "$model: rumur is not installed"; exit 1; }
mkdir -p "$out" || exit 1

# fault runs patch the FAULT constant into a build copy
name=$model
source=$here/$model.m
if [ "$fault" != 0 ]; then
  name=${model}_fault$fault
  source=$out/$name.m
  sed "s/^  FAULT : 0;/  FAULT : $fault;/" "$here/$model.m" > "$source"
  grep -q "^  FAULT : $fault;" "$source" || { echo "$name: FAULT constant not found"; exit 1; }
fi

rumur --quiet --threads 4 --deadlock-detection stuck --output "$out/$name.c" "$source" || exit 1
cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" || exit 1

start=$(date +%s)
timeout $limit "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states,' "$out/$name.log" | tail -n 1 | cut -d ' ' -f 1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, ran over $limit s"
  exit 1
fi

if [ "$fault" = 0 ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  grep -m 1 'liveness property' "$out/$name.log" || sed -n '/error trace for/{n;n;p;q;}' "$out/$name.log"
  echo "$name: FAIL, see $out/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && grep -q 'error(s) found' "$out/$name.log"; then
  message=$(grep -m 1 'liveness property' "$out/$name.log" || sed -n '/error trace for/{n;n;p;q;}' "$out/$name.log")
  message=$(echo "$message" | sed 's/^[[:space:]]*//')
  echo "$name: caught after $states states: $message"
  exit 0
fi
echo "$name: FAIL, the fault was not caught, see $out/$name.log"
exit 1
