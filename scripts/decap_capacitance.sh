#!/usr/bin/env bash
# Decap capacitance at typical

set -euo pipefail

fail() {
    echo "decap_capacitance: $*" >&2
    exit 1
}

# Read the cell counts, from the final layout unless given
if [[ $# -eq 0 ]]; then
    layout=$(cd "$(dirname "$0")/.." && pwd)/build/flow/6_final.def
    [[ -f $layout ]] || fail "no final layout $layout, and no counts given"
    count_8=$(grep -c ' sg13g2_decap_8 ' "$layout" || true)
    count_4=$(grep -c ' sg13g2_decap_4 ' "$layout" || true)
    echo "Counted $count_8 sg13g2_decap_8 and $count_4 sg13g2_decap_4 in $layout"
else
    count_8=${1:-}
    count_4=${2:-}
fi
[[ $count_8 =~ ^[0-9]+$ && $count_4 =~ ^[0-9]+$ ]] || fail "cell counts must be whole numbers: '$count_8' '$count_4'"

# Check the kit's files
: "${PDK_ROOT:?PDK_ROOT is not set}"
export PDK=ihp-sg13g2
spice_dir=$PDK_ROOT/$PDK/libs.tech/ngspice
corner_lib=$spice_dir/models/cornerMOSlv.lib
cell_netlist=$PDK_ROOT/$PDK/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
for file in "$corner_lib" "$cell_netlist" "$spice_dir/.spiceinit" "$spice_dir/osdi/psp103.osdi"; do
    [[ -f $file ]] || fail "missing kit file $file"
done
grep -q '^\.LIB mos_tt$' "$corner_lib" || fail "no mos_tt section in $corner_lib"
command -v ngspice >/dev/null || fail "ngspice is not on PATH"

# Sum each cell's gate area from the kit's netlist
declare -A gate_area
for cell in sg13g2_decap_8 sg13g2_decap_4; do
    gate_area[$cell]=$(awk -v cell="$cell" '
        function metres(value) {
            scale = value ~ /n$/ ? 1e-9 : value ~ /u$/ ? 1e-6 : 1
            sub(/[nu]$/, "", value)
            return value * scale
        }
        $1 == ".subckt" && $2 == cell { inside = 1; next }
        inside && $1 == ".ends" { found = 1; exit }
        inside && /^X/ {
            for (field = 1; field <= NF; field++) {
                split($field, pair, "=")
                if (pair[1] == "w") width = metres(pair[2])
                if (pair[1] == "l") gate_length = metres(pair[2])
            }
            area += width * gate_length * 1e12
        }
        END { if (found && area > 0) printf "%.4f", area }' "$cell_netlist")
    [[ -n ${gate_area[$cell]} ]] || fail "no subcircuit $cell with transistors in $cell_netlist"
    echo "$cell: gate area ${gate_area[$cell]} um2"
done

# Make the run folder
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$root/build/decap"
run_dir=$(mktemp -d "$root/build/decap/run.XXXXXX")
trap 'rm -rf "$run_dir"' EXIT
cp "$spice_dir/.spiceinit" "$run_dir/"

# Write the deck
# Each cell sits on its own 1.2 V supply with a 10 mV AC term, and C = Im(I)/(2 pi f V).
# The source current flows into its positive node, so the sign is flipped.
cat > "$run_dir/decap.sp" <<EOF
Decap capacitance, typical, 1.2 V, 25 C
.lib $corner_lib mos_tt
.include $cell_netlist
.temp 25

vdd_8 vdd_8 0 dc 1.2 ac 0.01
xdecap_8 vdd_8 0 sg13g2_decap_8
vdd_4 vdd_4 0 dc 1.2 ac 0.01
xdecap_4 vdd_4 0 sg13g2_decap_4

.control
ac lin 1 1meg 1meg
let cap_decap_8 = real(-imag(i(vdd_8)) / (2 * pi * frequency * 0.01))
let cap_decap_4 = real(-imag(i(vdd_4)) / (2 * pi * frequency * 0.01))
print cap_decap_8 cap_decap_4
.endc
.end
EOF

# Run the simulator
echo "Simulating in $run_dir"
if ! (cd "$run_dir" && ngspice -b decap.sp > decap.log 2>&1); then
    tail -n 20 "$run_dir/decap.log" >&2
    fail "ngspice failed"
fi
if grep -qi 'error' "$run_dir/decap.log"; then
    grep -i 'error' "$run_dir/decap.log" | head -n 5 >&2
    fail "ngspice reported errors"
fi

# Parse each capacitance in fF
declare -A cap_ff
for size in 8 4; do
    value=$(awk -v name="cap_decap_$size" '$1 == name && $2 == "=" { print $3 }' "$run_dir/decap.log")
    [[ $value =~ ^[0-9.]+e[-+][0-9]+$ ]] || { tail -n 20 "$run_dir/decap.log" >&2; fail "no capacitance for sg13g2_decap_$size in the log"; }
    cap_ff[$size]=$(awk -v farad="$value" 'BEGIN { printf "%.3f", farad * 1e15 }')
done

# Check the capacitance per gate area
# A 2 nm thin oxide gives about 15 to 18 fF/um2, and inversion capacitance sits below that.
for size in 8 4; do
    per_area=$(awk -v cap="${cap_ff[$size]}" -v area="${gate_area[sg13g2_decap_$size]}" 'BEGIN { printf "%.2f", cap / area }')
    echo "sg13g2_decap_$size: ${cap_ff[$size]} fF, $per_area fF/um2 of gate"
    awk -v density="$per_area" 'BEGIN { exit !(density > 8 && density < 20) }' \
        || fail "sg13g2_decap_$size gives $per_area fF/um2, outside 8 to 20 fF/um2"
done

# Report the block total
awk -v count_8="$count_8" -v count_4="$count_4" -v cap_8="${cap_ff[8]}" -v cap_4="${cap_ff[4]}" 'BEGIN {
    total = count_8 * cap_8 + count_4 * cap_4
    printf "Total for %d sg13g2_decap_8 and %d sg13g2_decap_4: %.1f pF (%.3f nF)\n", count_8, count_4, total / 1e3, total / 1e6
}'
