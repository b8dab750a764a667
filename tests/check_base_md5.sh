#!/bin/sh
# Base outputs against the MD5 sums of a release: check_base_md5.sh SUMS RESULTS_DIR
set -e
sums=$1
results=$2
test -s "$sums" || { echo "FAIL: no sums in $sums"; exit 1; }
count=$(grep -vc '^#' "$sums")
test "$count" -gt 0 || { echo "FAIL: no sums in $sums"; exit 1; }
if grep -v '^#' "$sums" | (cd "$results" && md5sum --check --strict -); then
  echo "PASS: $count base outputs in $results match $sums"
else
  echo "FAIL: base outputs in $results differ from $sums"
  exit 1
fi
