#!/bin/bash
# netlist of the bank against its RTL: name, netlist, stages folder (or none), work folder, RTL patch
set -euo pipefail
name=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
patch_file=${5:-}
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_256x32.lib")

# inputs one folder below the folder that eqcheck runs in, no links
rm -rf "$work"
mkdir -p "$work/in"
for lib in "${libs[@]}"; do
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/$(basename "${lib%.gz}")" ;;
    *) cp "$lib" "$work/in/" ;;
  esac
done
lib_list=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)

sources=$(grep -v '^#' flow/ksf_bank/rtl.f)
if [ -n "$patch_file" ]; then
  mkdir -p "$work/rtl"
  for source in $sources; do mkdir -p "$work/rtl/$(dirname "$source")"; cp "$source" "$work/rtl/$source"; done
  patch -s -d "$work/rtl" -p0 < "$patch_file"
  sources=$(for source in $sources; do echo "$work/rtl/$source"; done)
fi

# reference without the scan outputs, which only the layout drives
lib_args=()
for lib in "$work"/in/*.lib; do lib_args+=(--lib "$lib"); done
gatesyn ref --top ksf_bank "${lib_args[@]}" --blackbox fakeram_256x64 --blackbox fakeram7_256x32 --remove-port scan_out --threads 4 \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1
python3 scripts/remove_port.py "$netlist" ksf_bank scan_out "$work/in/net.v"

hints=""
if [ "$stages" != none ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi
dont_care=""
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  dont_care="golden_x: dont_care"
else
  dont_care="golden_x: free"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: ksf_bank
verilog_design2_top: ksf_bank
liberty_files: [$lib_list]
mode: replace
$dont_care
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
$hints
threads: 4
budget_wall_s: ${EQUIVALENCE_WALL_S:-1500}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
cd "$root"
if [ $status -ne 0 ]; then
  echo "FAIL equivalence $name: exit $status"
  exit 1
fi
echo "PASS equivalence $name"
