#!/bin/sh
set -u

runs=${*:-"workload registers reset_core reset_adc reset_dsp phases limits bist"}
period_ns=${PERIOD_NS:-7.142}
build=build/tb/sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$build"

# the pad stand-ins of the Verilator runner, so that both simulators see one design
sh tests/bench/run.sh --pads-only >/dev/null || exit 1
{
    echo build/tb/verilator/pads.v
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for size in 256x16 256x32 256x64 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    ls rtl/*.sv
    echo tb/spi_host.sv
    echo tb/adc_source.sv
    echo tb/tulear_rx_tb.sv
} >"$build/files.f"

failed=0
for run in $runs; do
    start=$(date +%s.%N)
    poppy sim -f "$build/files.f" +define+FUNCTIONAL --timescale 1ns/1ps --top tulear_rx_tb \
        --threads 4 --build-threads 4 --cache "$build/cache" \
        +test="$run" +period_ns="$period_ns" >"$build/$run.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$run.log"; then
        failed=1
        printf '%-12s FAIL %6.1f s\n' "$run" "$seconds"
        grep -m 8 'BENCH FAIL\|rror' "$build/$run.log" | sed 's/^/    /'
    else
        printf '%-12s pass %6.1f s\n' "$run" "$seconds"
    fi
done
exit $failed
