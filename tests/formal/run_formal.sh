#!/bin/sh
# Formal proofs
cd "$(dirname "$0")"
OUT=${FORMAL_OUT:-../../build/formal}
mkdir -p $OUT
failed=0
count=0

for job in *.sby; do
  name=${job%.sby}
  count=$((count + 1))
  echo "formal: $name"
  TMPDIR=/tmp timeout 600 sby -f -d $OUT/$name $job > $OUT/$name.log 2>&1
  # Only a finished proof passes, so an error, a time-out or UNKNOWN fails.
  if grep -q "DONE (PASS, rc=0)" $OUT/$name.log; then
    echo "formal: $name proved"
  else
    echo "formal: $name FAILED, see $OUT/$name.log"
    failed=$((failed + 1))
  fi
done

if [ $count -eq 0 ]; then
  echo "formal: no proof found"
  exit 1
fi
echo "formal: $((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
