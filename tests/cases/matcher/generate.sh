#!/bin/sh
# Writes the matcher unit cases from the golden script, into the given folder or into this one.
set -e
cd "$(dirname "$0")/../../.."
out="${1:-tests/cases/matcher}"

python3 tb/unit/matcher_golden.py --out "$out/bands" --widths 640,144,136 --gaps 0,5,0 --seed 1
python3 tb/unit/matcher_golden.py --out "$out/power_up_shift" --widths 144 --shift 124 --seed 1
