#!/bin/bash
# Kit cell models for netlist simulation, in all three threshold flavours: sim_cells.sh OUT.v
#
# The kit ships models for its RVT cells only. The LVT and SLVT cells
# behave the same, so their models are the RVT ones under the other names,
# without a second copy of the shared primitives. Fill and tap cells get
# empty modules in every flavour.
set -euo pipefail

out=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${files[@]}" "$models/empty.v"; do
    test -r "$file" || { echo "sim_cells: missing $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$out")"
{
    cat "${files[@]}" "$models/empty.v"
    for flavour in L SL; do
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${files[@]}" "$models/empty.v"
    done
} > "$out.part"
mv "$out.part" "$out"
