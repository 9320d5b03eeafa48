#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a netlist with the RTL
# ============================================================================

set -euo pipefail
file_list=$1
netlist=$2
folder=$3
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")

# The checker refuses paths through a link and inputs in its own folder.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
base=$(dirname "$(realpath "$file_list")")
sources=()
while read -r line; do
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    [ -z "$line" ] && continue
    if [ -e "$line" ]; then sources+=("$(realpath "$line")"); else sources+=("$base/$line"); fi
done < "$file_list"
# The checker takes pad cells for black boxes and frees their outputs, so a
# held scan_en would not reach the scan muxes behind its pad. The pads are
# plain buffers in function, so both designs get them as assignments; bond
# pads, corners, fillers and supply pads carry no logic and are left out.
cat > "$folder/pads.py" <<'PY'
import re, sys

def flatten(path_in, path_out):
    text = open(path_in).read()

    assigns = []

    def replace(match):
        cell, body = match.group(1), match.group(3)
        # An escaped name keeps the space that ends it.
        pins = {name: net.strip() + (" " if net.strip().startswith("\\") else "")
                for name, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        if cell == "sg13g2_IOPadIn" and pins.get("p2c"):
            assigns.append(f"  assign {pins['p2c']} = {pins['pad']};")
        if cell.startswith("sg13g2_IOPadOut") and pins.get("pad"):
            assigns.append(f"  assign {pins['pad']} = {pins['c2p']};")
        return ""

    pattern = r"^\s*((?:sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)\w*)\s+(\\?\S+)\s*\((.*?)\);"
    text = re.sub(pattern, replace, text, flags=re.M | re.S)
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(assigns) + "\n" + text[end:]
    open(path_out, "w").write(text)

flatten(sys.argv[1], sys.argv[2])
PY
python3 "$folder/pads.py" "$netlist" "$folder/in/net.v"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# Every pad stays in the reference, because the netlist keeps the scan_en pad
# that the RTL does not read.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --all-boxes --top crowley "${lib_args[@]}" -o "$folder/in/ref.v" \
    --findings "$folder/in/findings.txt" "${sources[@]}" > "$folder/ref.log" 2>&1
python3 "$folder/pads.py" "$folder/in/ref.v" "$folder/in/ref.v"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Scan and test clock muxes are held in their functional state. With three
# asynchronous clocks the control rule is off, so crossings and glitches are
# left to the sign-off crossing check and the bench.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'crowley'"
    echo "verilog_design2_top: 'crowley'"
    printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'pkt_clk', 'aud_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "budget_wall_s: 1500"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep "Verdict" run.out | tail -1
exit $status
