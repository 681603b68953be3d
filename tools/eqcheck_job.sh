#!/bin/sh
# Equivalence of a netlist with the RTL, by eqcheck
#   tools/eqcheck_job.sh LEVEL NETLIST RTL...   in build/LEVEL, or in $EQUIVALENCE_BUILD
set -e

level=$1
netlist=$2
shift 2
root=$(pwd)
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real build folder with its inputs one folder below.
folder=${EQUIVALENCE_BUILD:-build/$level}
work=$(readlink -f "$folder")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs="$libs $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* | head -n 1)"
    done
done
libs="$libs $(ls $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib | head -n 1)"
libs="$libs $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x28.lib"
lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

echo "Writing the reference of $level without its scan outputs"
gatesyn ref --top "$level" $lib_flags --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

echo "Copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

if [ -d "$folder/stages" ]; then
    cp -r "$folder/stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
JOB

echo "Proving $netlist equal to the RTL of $level"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
cd "$root"
if [ $status -ne 0 ]; then
    echo "FAIL: $netlist is not proved equal to the RTL of $level (exit $status)"
    exit 1
fi
echo "pass: $netlist is proved equal to the RTL of $level"
