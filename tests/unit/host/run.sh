#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/host}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

verilator --binary --timing -j 4 --top-module tb_host \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique \
    +define+FUNCTIONAL \
    -Mdir "$build/obj" -o tb_host \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$root/rtl/sync_2ff.sv" \
    "$root/rtl/reset_sync.sv" \
    "$root/rtl/sram_256x16.sv" \
    "$root/rtl/sram_256x32.sv" \
    "$root/rtl/sram_256x64.sv" \
    "$root/rtl/sram_64x64.sv" \
    "$root/rtl/spi_slave.sv" \
    "$root/rtl/host_regs.sv" \
    "$root/rtl/mbist_compare.sv" \
    "$root/rtl/mbist.sv" \
    "$root/tests/unit/host/tb_faulty_sram_256x32.sv" \
    "$root/tests/unit/host/tb_host.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
}

status=0
for test in regs bist fault; do
    log=$build/$test.log
    "$build/obj/tb_host" +test=$test +verilator+rand+reset+2 +verilator+seed+7 +verilator+quiet > "$log" 2>&1 || true
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "$test: pass"
    else
        echo "$test: FAIL"
        grep "BENCH FAIL" "$log" | head -20
        status=1
    fi
done
exit $status
