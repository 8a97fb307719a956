#!/usr/bin/env bash
# Prove a netlist of ame equal to the RTL with eqcheck.
# Usage: tools/equiv.sh NETLIST WORK_DIR STAGES_DIR RTL_FILES...
set -euo pipefail

netlist=$1
mkdir -p "$2"
work=$(realpath "$2")
stages=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=(
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  $lib_dir/fakeram7_64x256.lib
  $lib_dir/fakeram7_128x64.lib
)

# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top ame "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+ame\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
ports.remove("scan_out")
body = text[header.end():]
body, count = re.subn(r"^(\s*)output(\s+\[8:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv.sh: no scan_out output in the netlist")
with open(sys.argv[2], "w") as copy:
    copy.write(text[:header.start()] + "module ame(" + ", ".join(ports) + ");" + body)
PY

if [ -d "$stages" ]; then cp -r "$stages" "$work/in/stages"; fi

quoted=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ame'"
  echo "verilog_design2_top: 'ame'"
  echo "liberty_files: [${quoted%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
  if [ -d "$work/in/stages" ]; then echo "hints: ['in/stages']"; fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-900}"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
