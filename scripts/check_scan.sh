#!/bin/bash
# Scan shift check

set -o pipefail
netlist=$1
reference=$2
work=$3
: "${SIMULATE:?the simulator command is not set}"
mkdir -p "$work"
start=$SECONDS
status=0

# Trace the chains and compare them with the stitched layout
echo "Tracing the scan chains of $netlist"
python3 scripts/scan_chains.py "$netlist" --reference "$reference" \
    --arguments "$work/lengths.f" --order "$work/chains.txt" > "$work/trace.log" 2>&1 || status=1
grep -E "^(Chain|FAIL|SCAN|Traceback)" "$work/trace.log"

# Shift the patterns through every chain
echo "Simulating the shift of $netlist"
timeout "${SIM_TIMEOUT:-600}" $SIMULATE "$netlist" tb/scan_shift_tb.sv $TOP_OPTION scan_shift_tb \
    $FILE_OPTION "$work/lengths.f" > "$work/shift.log" 2>&1 || status=1
grep -E "^chain [0-9]+: edge" "$work/shift.log" | head -8
grep -E "^chain [0-9]+: [0-9]+ flip-flops|SCAN SHIFT|ERROR|error" "$work/shift.log"
grep -q "^SCAN SHIFT PASSED" "$work/shift.log" || status=1

echo "Scan check of $netlist took $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    echo "SCAN CHECK FAILED"
    exit 1
fi
echo "SCAN CHECK PASSED"
