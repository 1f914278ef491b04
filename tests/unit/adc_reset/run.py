#!/usr/bin/env python3
"""The ADC soft reset against the sample crossing: builds rx_core with tb_adc_reset.sv in
Verilator, sweeps the clear across the phase of adc_clk and prints PASS or FAIL."""
import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))


def build(rtl, work):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.v" % size)
               for size in ("256x16", "256x32", "256x64", "64x64")]
    models += [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    # every module of the RTL folder but the chip top with its pads
    sources = sorted(path for path in glob.glob(os.path.join(rtl, "*.sv"))
                     if os.path.basename(path) != "tulear_rx.sv")
    if not any(os.path.basename(path) == "rx_core.sv" for path in sources):
        raise SystemExit("FAIL: no rx_core.sv in %s" % rtl)
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "tb_adc_reset",
               "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--Mdir", objects, "-o", "tb_adc_reset"] + models + sources \
        + [os.path.join(HERE, "tb_adc_reset.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stderr[-4000:])
        raise SystemExit("FAIL: build, see %s" % os.path.join(work, "build.log"))
    return os.path.join(objects, "tb_adc_reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl2",
                        help="RTL folder, under the project or a path: rtl2 (2.0, default) or rtl (1.x)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "adc_reset"),
                        help="build folder")
    parser.add_argument("--window-ps", type=int, default=1000,
                        help="a change of running, scaled_i or scaled_q this close before a load edge "
                             "makes the load metastable")
    parser.add_argument("--first-ps", type=int, default=-987,
                        help="distance from the clear to the load edge in the first trial")
    parser.add_argument("--step-ps", type=int, default=100, help="step of that distance")
    parser.add_argument("--trials", type=int, default=206)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    rtl = os.path.join(ROOT, arguments.rtl)
    work = arguments.build
    os.makedirs(work, exist_ok=True)
    binary = build(rtl, work)
    log = os.path.join(work, "sim.log")
    command = [binary, "+window_ps=%d" % arguments.window_ps, "+first_ps=%d" % arguments.first_ps,
               "+step_ps=%d" % arguments.step_ps, "+trials=%d" % arguments.trials,
               "+verbose=%d" % int(arguments.verbose), "+verilator+seed+1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("calibration", "trial ", "TORN", "summary", "BENCH")):
            print(line)
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        print("FAIL adc_reset (%s): see %s" % (arguments.rtl, log))
        return 1
    print("PASS adc_reset (%s)" % arguments.rtl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
