#!/bin/bash
# Four-state simulation of one bench run
# Takes the sources and the run's plusargs; BENCH_TOP, BENCH_BUILD and BENCH_THREADS come from tb/run.sh.
set -u
exec poppy sim --threads 1 --build-threads "${BENCH_THREADS:-2}" --cache "$BENCH_BUILD/cache" -Itb --top "$BENCH_TOP" "$@"
