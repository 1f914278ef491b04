#!/usr/bin/env python3
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")

RESET_BLOCK = re.compile(r"^(\s*)always_ff @\(posedge clk or negedge rst_n\) begin$")


class ProofError(Exception):
    pass


def pool_enable():
    """The decoder clock enable of decoder_pool, in the names of frame_decoder."""
    text = open(os.path.join(RTL, "decoder_pool.sv")).read()
    found = re.findall(r"assign decoder_enable\[index\] = (.*);", text)
    if len(found) != 1:
        raise ProofError("no single decoder_enable assignment in decoder_pool.sv")
    expression = found[0].replace("decoder_active[index]", "active")
    expression = expression.replace("take[index]", "take")
    if "[" in expression:
        raise ProofError("enable term not known inside frame_decoder: " + expression)
    return expression


def gate_registers(text, enable):
    """Every block with an asynchronous reset loads only while enable is high."""
    lines = text.split("\n")
    blocks = 0
    index = 0
    while index < len(lines):
        match = RESET_BLOCK.match(lines[index])
        if not match:
            if "always_ff" in lines[index]:
                raise ProofError("register block without the usual reset: " + lines[index].strip())
            index += 1
            continue
        indent = match.group(1) + "    "
        if lines[index + 1] != indent + "if (!rst_n) begin":
            raise ProofError("reset branch not first: " + lines[index + 1].strip())
        index += 2
        while lines[index] != match.group(1) + "end":
            line = lines[index]
            if line == indent + "end else begin":
                lines[index] = indent + "end else if (%s) begin" % enable
            else:
                branch = re.match(r"^%send else if \((.*)\) begin$" % re.escape(indent), line)
                if branch:
                    lines[index] = indent + "end else if ((%s) && (%s)) begin" % (enable, branch.group(1))
                elif line.startswith(indent + "end") and line != indent + "end":
                    raise ProofError("branch of a register block not understood: " + line.strip())
            index += 1
        blocks += 1
    return "\n".join(lines), blocks


def enabled_copy():
    enable = pool_enable()
    decoder = open(os.path.join(RTL, "frame_decoder.sv")).read()
    crc = open(os.path.join(RTL, "decoder_crc.sv")).read()

    decoder, decoder_blocks = gate_registers(decoder, "gate_enable")
    crc, crc_blocks = gate_registers(crc, "enable")
    if decoder_blocks != decoder.count("always_ff") or crc_blocks != 1:
        raise ProofError("not every register block could be gated")
    if "decoder_crc u_crc (" not in decoder:
        raise ProofError("decoder_crc instance not found")

    decoder = decoder.replace("module frame_decoder (", "module frame_decoder_enabled (", 1)
    decoder = decoder.replace("decoder_crc u_crc (", "decoder_crc_enabled u_crc (\n        .enable(gate_enable),", 1)
    if "\n);\n" not in decoder:
        raise ProofError("end of the frame_decoder port list not found")
    decoder = decoder.replace("\n);\n", "\n);\n\n    logic gate_enable;\n\n    assign gate_enable = %s;\n" % enable, 1)
    crc = crc.replace("module decoder_crc (", "module decoder_crc_enabled (\n    input  logic        enable,", 1)
    return decoder + "\n" + crc


def prove(folder):
    """Returns None when proved, else the reason."""
    # the gate only takes away edges with the enable low, so a copy that loads
    # only with the enable high must equal the decoder register for register
    os.makedirs(folder, exist_ok=True)
    try:
        copy = enabled_copy()
    except ProofError as error:
        return str(error)
    copy_path = os.path.join(folder, "frame_decoder_enabled.sv")
    with open(copy_path, "w") as handle:
        handle.write(copy)

    sources = " ".join(os.path.join(RTL, name) for name in
                       ("frame_decoder.sv", "decoder_crc.sv", "decoder_three_of_six.sv"))
    script = "\n".join([
        "read_slang --top frame_decoder --top frame_decoder_enabled %s %s" % (sources, copy_path),
        "proc",
        "async2sync",
        "opt_clean",
        "equiv_make frame_decoder frame_decoder_enabled equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status -assert",
    ])
    script_path = os.path.join(folder, "gate_hold.ys")
    with open(script_path, "w") as handle:
        handle.write(script + "\n")
    log_path = os.path.join(folder, "gate_hold.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        status = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return "yosys did not finish: %s" % error
    log = open(log_path).read() if os.path.exists(log_path) else ""
    if status.returncode == 0 and "Equivalence successfully proven!" in log:
        return None
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    unproven = sorted(set(re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold\b", log)))
    if counts:
        return "%s of %s register and output bits differ or are unproven, such as %s; see %s" % (
            counts[-1][1], int(counts[-1][0]) + int(counts[-1][1]), " ".join(unproven[:6]), log_path)
    return "yosys exit %d; see %s" % (status.returncode, log_path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "dec", "hold")
    reason = prove(folder)
    if reason:
        print("FAIL gate hold: " + reason)
        return 1
    print("pass gate hold: every decoder register holds while its clock gate is closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
