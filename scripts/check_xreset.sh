#!/bin/bash
# Reset check from unknown state

set -o pipefail
label=$1
work=$2
shift 2
: "${SIMULATE:?the simulator command is not set}"
mkdir -p "$work"
start=$SECONDS

# Reset the design from X and judge every output bit
echo "Simulating the reset of the $label from X"
status=0
timeout "${SIM_TIMEOUT:-600}" $SIMULATE "$@" tb/reset_x_tb.sv $TOP_OPTION reset_x_tb \
    > "$work/$label.log" 2>&1 || status=1
grep -E "^(unknown|not zero|Checked|Released|RESET X|ERROR)|error" "$work/$label.log" | head -40
grep -q "^RESET X CHECK PASSED" "$work/$label.log" || status=1

echo "Reset check of the $label took $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    echo "RESET CHECK FAILED on the $label"
    exit 1
fi
echo "RESET CHECK PASSED on the $label"
