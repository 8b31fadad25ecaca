#!/bin/bash
# Equivalence of a netlist with the RTL: tools/eqcheck.sh TOP NETLIST HINTS WORK [scan]
set -euo pipefail

top=$1
netlist=$2
hints=$3
scan=${5:-}
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT; do
    libs+=("$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
           "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done

# RTL_ROOT names a patched copy of the RTL
rtl=${RTL_ROOT:-rtl}
sources=($rtl/common/*.v)
case $top in
    ncc_core)
        sources+=($rtl/mem/*.v $rtl/core/*.v)
        for sram in fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64; do
            libs+=("$kit/$sram.lib")
        done
        ;;
    ncc_cluster)
        sources+=($rtl/spine/*.v $rtl/ncc_cluster.v $rtl/core/ncc_core.v)
        ;;
esac

# reference
reference=(--top "$top" -o "$work/in/reference.v" --findings "$work/in/findings.txt")
for lib in "${libs[@]}"; do
    reference+=(--lib "$lib")
done
if [ "$top" = ncc_cluster ]; then
    reference+=(--blackbox ncc_core)
fi
if [ -n "$scan" ]; then
    reference+=(--remove-port scan_out)
fi
"$GATESYN" ref "${reference[@]}" "${sources[@]}" > "$work/reference.log" 2>&1

# candidate and hints, one folder below the job
cp "$root/$netlist" "$work/in/netlist.v"
cp -r "$root/$hints" "$work/in/hints"
if [ -n "$scan" ]; then
    python3 "$root/checks/drop_ports.py" "$work/in/netlist.v" scan_out
fi

# An x in the reference comes from a read past an end or an open case, and
# may then take any value.
x_rule=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    x_rule=dont_care
fi

library_list=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${library_list%, }]"
    echo "mode: replace"
    echo "golden_x: $x_rule"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    if [ -n "$scan" ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/hints']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $BUDGET"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
"$EQCHECK" --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
