#!/usr/bin/env bash
# Cell models for each threshold flavour: scripts/cell_models.sh OUT_DIR
set -euo pipefail

out_dir=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"

# The kit has models for RVT only. Each flavour gets a copy with its own cell
# suffix and its own primitive names and include guards, so the three copies
# can be read together. The kit's primitive instances have no names, which the
# simulator refuses, so each gets one from its line number.
for flavour in R L SL; do
  for model in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
    name=$(basename "$model" .v)
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/altos_/altos_${flavour}_/g" "$model" |
      awk '/^[ \t]*altos_[A-Za-z0-9_]+[ \t]*\(/ { sub(/\(/, " primitive_" NR " (") } { print }' \
      > "$out_dir/${name}_$flavour.v"
  done
done
