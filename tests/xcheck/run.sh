#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/xcheck
list=build/xcheck/files.f
ls rtl/*.sv | grep -v '^rtl/cpr_pll.sv$' > "$list"
ls models/*.v models/*.sv >> "$list"
echo tests/xcheck/cpr_xcheck_tb.sv >> "$list"
poppy sim -f "$list" --top cpr_xcheck_tb --seed 1 --threads 1 "$@"
