#!/bin/sh
# Clock insertion delay and skew of the final database, one corner a session.
# Usage: tests/clock_report.sh [DATABASE [SPEF]]; the logs go to CLOCK_REPORT_OUT (build/clock_report if unset).
set -e
cd "$(dirname "$0")/.."

build=build/yamdrok_bicm-base
export DB=${1:-$build/6_final.odb}
export SPEF=${2:-$build/6_final.spef}
export SDC=constraints/func.sdc
out=${CLOCK_REPORT_OUT:-build/clock_report}
mkdir -p $out

for file in "$DB" "$SPEF"; do
  if [ ! -f "$file" ]; then
    echo "CLOCK REPORT FAIL: $file not found"
    exit 1
  fi
done

for corner in slow fast; do
  if ! CORNERS=$corner openroad -no_init -exit tests/clock_report.tcl > $out/$corner.log 2>&1; then
    tail -5 $out/$corner.log
    echo "CLOCK REPORT FAIL: $corner corner"
    exit 1
  fi
  if [ "$(grep -c '^CLOCK .* registers' $out/$corner.log)" -ne 2 ]; then
    echo "CLOCK REPORT FAIL: $corner corner gives no figure for both clocks"
    exit 1
  fi
  sed -n 's/^CLOCK //p' $out/$corner.log
done
echo "CLOCK REPORT PASS"
