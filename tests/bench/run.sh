#!/bin/sh
set -u

pads_only=0
if [ "${1:-}" = "--pads-only" ]; then
    pads_only=1
    shift
fi
runs=${*:-"workload registers reset_core reset_adc reset_dsp phases limits bist"}
period_ns=${PERIOD_NS:-7.142}
build=${BENCH_BUILD:-build/tb/verilator}
source_dir=${BENCH_SOURCES:-.}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$build"
sources="$(ls $source_dir/rtl/*.sv) $source_dir/tb/spi_host.sv $source_dir/tb/adc_source.sv $source_dir/tb/tulear_rx_tb.sv"

# pads as wires, since the kit's pad models drive their inputs through inout pins
cat >"$build/pads.v" <<'PADS'
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
    assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
    assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
PADS
[ $pads_only -eq 1 ] && exit 0

models="$build/pads.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for size in 256x16 256x32 256x64 64x64; do
    models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --build-jobs 4 --top-module tulear_rx_tb -Mdir "$build/obj" \
    $models $sources >"$build/build.log" 2>&1 || {
    grep -m 20 '%Error' "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
}

failed=0
for run in $runs; do
    start=$(date +%s.%N)
    "$build/obj/Vtulear_rx_tb" +test="$run" +period_ns="$period_ns" >"$build/$run.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$run.log"; then
        failed=1
        printf '%-12s FAIL %6.1f s\n' "$run" "$seconds"
        grep -m 8 'BENCH FAIL\|%Error' "$build/$run.log" | sed 's/^/    /'
    else
        printf '%-12s pass %6.1f s\n' "$run" "$seconds"
    fi
    grep '^FIGURE' "$build/$run.log" | sed 's/^/    /'
done
exit $failed
