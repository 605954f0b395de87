#!/usr/bin/env bash
# Run from the project root: scripts/bench_faults.sh [PATCH ...]
set -euo pipefail

# Each patch plants a bug in a copy of the project. The bench of that copy
# must fail the run named on the patch's "run:" line with the message on its
# "says:" line. A patch with "bench: engine" is run by the harmonic engine
# bench instead, and its "run:" line gives the lane count.
work=${WORK:-build/bench_faults}
jobs=${JOBS:-4}
missed=0

if [ $# -eq 0 ]; then
  set -- tests/cases/bench_faults/*.patch
fi

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  run=$(sed -n 's/^run: //p' "$patch")
  says=$(sed -n 's/^says: //p' "$patch")
  bench=$(sed -n 's/^bench: //p' "$patch")
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$copy"
  patch -s -p1 -d "$copy" < "$patch"

  # The bench fails here by design, so its exit status is not used.
  if [ "$bench" = engine ]; then
    (cd "$copy" && make --no-print-directory engine-bench ENGINE_LANES="$run" > engine.log 2>&1) || true
    log=$copy/build/engine_bench/lanes$run/run.log
  else
    (cd "$copy" && signoff run signoff/order_tracker.toml --only bench --out build/bench -j "$jobs" > signoff.log 2>&1) || true
    log=$copy/build/bench/bench/run.$run.log
  fi
  if [ -f "$log" ] && grep -q "BENCH FAIL.*$says" "$log"; then
    echo "bench rejects $name: $(grep -m 1 "BENCH FAIL.*$says" "$log")"
  else
    echo "bench does not reject $name: no 'BENCH FAIL ... $says' in $log"
    missed=1
  fi
done

exit $missed
