#!/bin/sh
set -eu
work=$1
top=$2
netlist=$3
stages=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

libs=""
lib_args=""
for lib in $LIB_FILES $ADDITIONAL_LIBS; do
  libs="$libs, '$lib'"
  lib_args="$lib_args --lib $lib"
done
remove_args=""
for port in $EQUIV_REMOVE_PORTS; do
  remove_args="$remove_args --remove-port $port"
done

gatesyn ref --top "$top" $lib_args $remove_args --threads "$THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" $EQUIV_REMOVE_PORTS

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$EQUIV_CONSTANTS}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
