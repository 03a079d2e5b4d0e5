#!/bin/bash
# Equivalence of the placed netlist with the RTL

set -euo pipefail

# Work in the real build folder, with every input one folder below it. EQUIV_NETLIST and
# EQUIV_OUT name another netlist and output folder there, for the known faults.
root=$(pwd)
build=$(realpath build)
cd "$build"
out=${EQUIV_OUT:-equivalence}
netlist=${EQUIV_NETLIST:-place/${TOP}_functional.v}
mkdir -p "$out"
rtl=$(for file in $RTL_FILES; do printf '%s ' "$root/$file"; done)
libs=$(for lib in $SYNTH_LIBS; do printf -- '--lib %s ' "$lib"; done)

# Write the RTL as a reference, without the scan outputs that the netlist under test lacks
echo "eqcheck: writing the reference"
gatesyn ref --top "$TOP" $libs --remove-port scan_out --findings $out/findings.txt \
    -o $out/ref.v $rtl > $out/ref.log 2>&1 || { tail -20 $out/ref.log; exit 1; }

# An unknown value of the RTL may take any value in the netlist, where the findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' $out/findings.txt; then
    golden_x=dont_care
fi

# Job: both clocks, scan held off, crossings and glitches left to the crossing check
{
    echo "input_paths:"
    echo "  - ['$out/ref.v', '$out/ref.v.boxes']"
    echo "  - ['$netlist', '$out/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    printf "liberty_files: ["
    first=1
    for lib in $SYNTH_LIBS; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_reg']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['synth/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 3600"
    echo "report_json: '$out/report.json'"
    echo "log_file: '$out/eqcheck.log'"
} > $out/job.yaml

# Only exit 0 is a proof; 2 is no answer
echo "eqcheck: proving $netlist against the RTL (golden_x $golden_x)"
status=0
eqcheck --config $out/job.yaml > $out/run.log 2>&1 || status=$?
tail -5 $out/run.log
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status)"
    exit $status
fi
echo "eqcheck: PASS"
