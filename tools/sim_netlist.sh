#!/bin/bash
# Four-state simulation of a netlist
# Takes the sources and plusargs; SIM_TOP, SIM_BUILD and SIM_THREADS come from tests/netlist/run.sh.
# Netlists carry no time unit, so they get the cell models' nanosecond.
set -u
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  --cache "$SIM_BUILD/cache" --top "$SIM_TOP" "$@"
