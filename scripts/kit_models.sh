#!/bin/bash
# Kit models for Icarus
# Usage: kit_models.sh FOLDER
set -euo pipefail

out=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog
mkdir -p "$out"

# Check the sources
cell_files=()
for family in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls "$models"/stdcell/asap7sc7p5t_${family}_RVT_TT_*.v 2>/dev/null | head -n 1)
    if [ -z "$file" ]; then
        echo "kit_models: no $family cell models under $models/stdcell" >&2
        exit 1
    fi
    cell_files+=("$file")
done
if [ ! -f "$models/fakeram_256x128.v" ]; then
    echo "kit_models: no model $models/fakeram_256x128.v" >&2
    exit 1
fi

# Drop the specify blocks and drive their delayed nets
# Icarus cannot parse the kit's edge paths. Without the timing checks nothing drives the delayed_ copies of the
# inputs, so each copy is assigned from its pin. Every flop and latch output gets 20 ps, because the clock tree
# has no delay in simulation and a flop would otherwise see its neighbour's new value at the same edge.
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' \
    "${cell_files[@]}" |
    perl -pe 'if (/^\s*wire (delayed_\w+(?:, delayed_\w+)*);/) {
        foreach my $copy (grep { !/__bar$/ } split /, /, $1) {
            (my $pin = $copy) =~ s/^delayed_//;
            $_ .= "\tassign $copy = $pin;\n";
        }
    }' > "$out/cells_R.v"
if grep -q specify "$out/cells_R.v"; then
    echo "kit_models: a specify block is left in $out/cells_R.v" >&2
    exit 1
fi
for cell in SDFHx1 DFFHQNx1 ICGx1; do
    if ! grep -q "^module ${cell}_ASAP7_75t_R " "$out/cells_R.v"; then
        echo "kit_models: no model of ${cell}_ASAP7_75t_R" >&2
        exit 1
    fi
done
delayed=$(grep -c 'buf #0.02' "$out/cells_R.v" || true)
if [ "$delayed" -lt 20 ]; then
    echo "kit_models: only $delayed flop and latch outputs took the output delay" >&2
    exit 1
fi

# Name the same models for LVT and SLVT
# The RVT functions serve every threshold voltage, which differ only in timing.
for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out/cells_R.v" > "$out/cells_$vt.v"
done
cat "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" > "$out/asap7_cells.v"
rm -f "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v"

# Copy the SRAM without its specify block
sed -e '/^\s*specify/,/^\s*endspecify/d' "$models/fakeram_256x128.v" > "$out/fakeram_256x128.v"
if grep -q specify "$out/fakeram_256x128.v" || ! grep -q '^module fakeram_256x128' "$out/fakeram_256x128.v"; then
    echo "kit_models: the SRAM model did not take the expected form" >&2
    exit 1
fi
echo "kit_models: $(grep -c '^module' "$out/asap7_cells.v") cell models, $delayed delayed outputs a threshold voltage, in $out"
