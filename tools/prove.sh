#!/usr/bin/env bash
set -euo pipefail
folder=$(realpath -m "$1")
netlist=$2
stages=$3
grade=$4
shift 4

rm -rf "$folder"
mkdir -p "$folder/in/lib"
cp "$grade/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "$folder/in/lib/cells.lib"
cp "$grade/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" "$folder/in/lib/sram_32x256.lib"
cp "$grade/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" "$folder/in/lib/sram_8x1024.lib"
cp -rL "$stages" "$folder/in/stages"

# REFERENCE AND NETLIST
# The scan outputs are new in the netlist and are compared in neither design.
gatesyn ref --top rxdsp --remove-port scan_out \
    --lib "$folder/in/lib/cells.lib" --lib "$folder/in/lib/sram_32x256.lib" --lib "$folder/in/lib/sram_8x1024.lib" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@"
python3 checks/drop_ports.py "$netlist" "$folder/in/dropped.v" scan_out
# The designed clock tree's gate copies are folded into their originals, once shown to share their
# enable, scan enable and clock (checks/merge_gate_copies.py).
python3 checks/merge_gate_copies.py "$folder/in/dropped.v" "$folder/in/net.v"
rm "$folder/in/dropped.v"
cp tools/equivalence.yaml "$folder/job.yaml"

# PROOF
cd "$folder"
eqcheck --config job.yaml
