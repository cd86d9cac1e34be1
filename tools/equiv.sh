#!/usr/bin/env bash
# usage: tools/equiv.sh LEVEL NETLIST STAGES OUT THREADS SLOTS RTL...
set -euo pipefail

level=$1
netlist=$2
stages=$3
out=$4
threads=$5
slots=$6
shift 6

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/ref" "$out/net" "$out/stages"
mkdir -p "$out/ref" "$out/net"
cp -r "$stages" "$out/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in R L SL; do
  for family in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
    libs+=("$lib_dir/asap7sc7p5t_$family.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeregfile_128x64.lib")

boxes=()
clocks="['clk']"
control=""
if [ "$level" = hudson_lsu ]; then
  boxes=(--blackbox lsu_req --blackbox lsu_bank)
fi
if [ "$level" != lsu_bank ]; then
  clocks="['clk', 'pclk']"
  control="control_rule: off"
fi

# scan outputs are tied low in the RTL and driven by the chains in layout, so neither side compares them
"${SYNTH_CMD:-gatesyn}" ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" -D "LSU_SLOTS=$slots" \
  --remove-port scan_out --findings "$out/ref/findings.txt" -o "$out/ref/ref.v" "$@"
python3 "$(dirname "$0")/drop_output.py" scan_out < "$netlist" > "$out/net/net.v"

{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: {scan_en: 0}"
  echo "hints: ['stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  [ -z "$control" ] || echo "$control"
} > "$out/job.yaml"

cd "$out"
"${EQUIV_CMD:-eqcheck}" --config job.yaml
