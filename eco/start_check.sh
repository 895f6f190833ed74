#!/usr/bin/env bash
# Release 1.1's database as the ECO's start
set -u
flow=$1
handoff=$2
expected=${3:-$(dirname "$0")/start.sha256}
failed=0

# Digests of the rebuilt files against a clean build of release 1.1. The
# SPEF is taken without its *DATE line, and the GDS, which carries its write
# time, is left out. The database's own digest is only noted: rebuilt on
# another machine it differed while the DEF written from it, with every
# cell, place and wire, was byte-equal (runs/route-twelfth.rst).
while read -r digest name judged; do
  if [ ! -f "$flow/$name" ]; then
    echo "eco-start: $flow/$name is missing"
    failed=1
    continue
  fi
  if [ "$name" = final.spef ]; then
    actual=$(grep -v '^\*DATE' "$flow/$name" | sha256sum | cut -d' ' -f1)
  else
    actual=$(sha256sum < "$flow/$name" | cut -d' ' -f1)
  fi
  if [ "$actual" = "$digest" ]; then
    echo "eco-start: $name $actual equal"
  elif [ "$judged" = noted ]; then
    echo "eco-start: $name $actual differs from $digest (noted, not judged)"
  else
    echo "eco-start: $name $actual differs from $digest"
    failed=1
  fi
done < "$expected"

# Abstract and timing models against the views committed with release 1.1
for view in kingpost.lef kingpost_func_SS.lib kingpost_func_FF.lib kingpost_func_SS_early.lib kingpost_func_FF_early.lib; do
  if cmp -s "$handoff/$view" "handoff/$view"; then
    echo "eco-start: $view byte-equal to handoff/$view"
  else
    echo "eco-start: $view differs from handoff/$view, or is missing"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL eco-start: the start is not release 1.1's database"
  exit 1
fi
echo "PASS eco-start: the start is release 1.1's database"
