#!/bin/bash
# Build and run the top-level smoke test in Verilator
# Usage: run_smoke.sh [RTL_DIR] [BUILD_DIR]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="$(cd "${1:-$root/rtl}" && pwd)"
out="${2:-$root/build/top_smoke}"

: "${PDK_ROOT:?PDK_ROOT must point at the kits}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
for model in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
             "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$model" ] || { echo "missing model: $model"; exit 1; }
done

mkdir -p "$out"
echo "building in $out from $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke --Mdir "$out" -o top_smoke \
    -I"$rtl" +define+FUNCTIONAL \
    "$rtl"/*.v "$here/top_smoke.sv" \
    -v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$cells/sg13g2_stdcell.v" \
    -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running"
"$out/top_smoke"
