#!/usr/bin/env bash
# Run one testbench in poppy, four-state, with the cell models as libraries.
# Usage: tools/sim.sh TOP ARGS_FILE|- CELL_MODEL_DIR FILES...
set -euo pipefail

top=$1
args_file=$2
models=$3
shift 3

# A compilation unit a file keeps the RTL's default_nettype none out of the
# kit's cell models, and the RTL, which sets no time unit, then gets one here
options=(--top "$top" -sfcu --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}")
if [ "$args_file" != "-" ]; then
  options+=(-f "$args_file")
fi

libraries=()
for model in "$models"/*.v; do
  libraries+=(-v "$model")
done

poppy sim "${libraries[@]}" "$@" "${options[@]}"
