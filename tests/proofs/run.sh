#!/bin/sh
# Mutant proofs

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/proofs
mkdir -p "$work"

# Build each mutant from the RTL with its sed script
sed -f "$root/tests/proofs/delay_capture_fraction.sed" "$root/rtl/delay_capture.sv" > "$work/delay_capture_mutant.sv"
sed -f "$root/tests/proofs/cw_demux_vendor.sed" "$root/rtl/cw_demux.sv" > "$work/cw_demux_mutant.sv"

failed=0
for proof in delay_capture_fraction cw_demux_vendor; do
  echo "proof $proof: running"
  if (cd "$root/tests/proofs" && sby -f "$proof.sby" -d "$work/$proof") > "$work/$proof.log" 2>&1; then
    echo "proof $proof: PASS"
  else
    echo "proof $proof: FAIL, see $work/$proof.log"
    failed=1
  fi
done
exit $failed
