#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*module\s+(\w+)\s*(#\s*\((.*?)\)\s*)?\((.*?)\);", re.S | re.M)
PARAMETER = re.compile(r"parameter\s+(?:int\s+|integer\s+)?(?:logic\s*\[[^\]]*\]\s*)?(\w+)\s*=\s*([^,]+)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
INSTANCE = re.compile(r"^\s*(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(((?:[^()]|\([^()]*\))*)\);", re.S | re.M)
OVERRIDE = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NUMBER = re.compile(r"^\s*(\d+)?'[sS]?([dhb])([0-9a-fA-F_]+)\s*$")

# the macro pins behind each memory wrapper's functional and BIST ports
MACRO_PINS = ["men", "wen", "mem_addr", "mem_din", "mem_dout"]
ADC_CLOCKS = {"adc_clk"}
CHECKPOINT = 1024


class MonitorError(Exception):
    pass


def value(text, parameters, where):
    text = text.strip()
    number = NUMBER.match(text)
    if number:
        return int(number.group(3).replace("_", ""), {"d": 10, "h": 16, "b": 2}[number.group(2).lower()])
    expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(parameters[name.group(0)])
                        if name.group(0) in parameters else name.group(0), text)
    if not re.fullmatch(r"[0-9+\-*/() ]+", expression):
        raise MonitorError(f"{where}: cannot evaluate '{text}'")
    return int(eval(expression.replace("/", "//")))


def width(packed, parameters, where):
    if not packed:
        return 1
    left, right = packed.strip("[]").split(":")
    return abs(value(left, parameters, where) - value(right, parameters, where)) + 1


def read_modules(folder):
    modules = {}
    for path in sorted(Path(folder).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in HEADER.finditer(text):
            name, _, parameter_text, port_text = match.groups()
            parameters = {}
            for parameter in PARAMETER.finditer(parameter_text or ""):
                try:
                    parameters[parameter.group(1)] = value(parameter.group(2), parameters, f"{path}")
                except MonitorError:
                    pass
            ports = []
            for line in port_text.splitlines():
                if not line.strip():
                    continue
                port = PORT.match(line)
                if not port:
                    raise MonitorError(f"{path}: port line '{line.strip()}' of {name} not understood")
                ports.append((port.group(3), port.group(1), port.group(2)))
            modules[name] = {"path": path, "text": text, "parameters": parameters, "ports": ports}
    return modules


def internal_width(module, signal):
    found = re.findall(r"^\s*logic\s*(\[[^\]]+\])?\s*" + signal + r"\s*;", module["text"], re.M)
    if len(found) != 1:
        raise MonitorError(f"{module['path']}: macro pin {signal} declared {len(found)} times")
    return width(found[0], module["parameters"], module["path"])


def units(folder):
    modules = read_modules(folder)
    for top in ("rx_core", "tulear_rx"):
        if top not in modules:
            raise MonitorError(f"{folder}: no module {top}")
    core = modules["rx_core"]
    found = {}
    for match in INSTANCE.finditer(core["text"]):
        kind, overrides, instance, connections = match.groups()
        if kind not in modules:
            raise MonitorError(f"{core['path']}: {instance} is a {kind}, which no file of {folder} holds")
        module = modules[kind]
        parameters = dict(module["parameters"])
        for name, text in OVERRIDE.findall(overrides or ""):
            parameters[name] = value(text, core["parameters"], f"{core['path']} {instance}")
        clock = dict(CONNECTION.findall(connections)).get("clk", "")
        signals = {}
        for name, _, packed in module["ports"]:
            signals[f"{instance}.{name}"] = width(packed, parameters, f"{module['path']} {name}")
        if kind.startswith("sram_"):
            for name in MACRO_PINS:
                signals[f"{instance}.{name}"] = internal_width(module, name)
        found[instance] = {"domain": "adc" if clock in ADC_CLOCKS else "core", "signals": signals,
                           "path": f"u_core.{instance}"}
    chip = modules["tulear_rx"]
    outputs = {f"tulear_rx.{name}": width(packed, chip["parameters"], chip["path"])
               for name, direction, packed in chip["ports"] if direction == "output"}
    found["tulear_rx"] = {"domain": "core", "signals": outputs, "path": ""}
    return found


def read_accepted(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 3 or words[1] not in ("port", "value", "until"):
            raise MonitorError(f"{path}:{number}: expected a signal pattern, 'port', 'value' or 'until', and a reason")
        runs = ["*"]
        if words[1] != "port":
            words = text.split(None, 3)
            if len(words) < 4 or not re.fullmatch(r"\*|\w+(,\w+)*", words[2]):
                raise MonitorError(f"{path}:{number}: expected the runs of a {words[1]} entry, comma-separated "
                                   f"or *, and a reason")
            runs = words[2].split(",")
        entries.append({"line": number, "pattern": words[0], "kind": words[1], "runs": runs, "reason": words[-1],
                        "used": 0})
    return entries


def accepted_entry(entries, signal, kinds):
    for entry in entries:
        if entry["kind"] in kinds and fnmatch.fnmatchcase(signal, entry["pattern"]):
            entry["used"] += 1
            return entry
    return None


def layout(old_units, new_units, entries):
    groups = []
    # an instance of one release alone has no shared port, so each of its ports needs a port entry
    for instance in list(old_units) + [instance for instance in new_units if instance not in old_units]:
        old = old_units.get(instance) or dict(new_units[instance], signals={})
        new = new_units.get(instance) or dict(old, signals={})
        if old["domain"] != new["domain"]:
            raise MonitorError(f"{instance} is clocked from another domain in each release")
        for signal in sorted(set(old["signals"]) ^ set(new["signals"])):
            if not accepted_entry(entries, signal, ("port",)):
                release = "1.3" if signal in old["signals"] else "2.0"
                raise MonitorError(f"{signal} is a port of release {release} alone and is not accepted")
        shared = [signal for signal in new["signals"] if signal in old["signals"]]
        for signal in shared:
            if old["signals"][signal] != new["signals"][signal]:
                raise MonitorError(f"{signal} is {old['signals'][signal]} bits wide in 1.3 and "
                                   f"{new['signals'][signal]} in 2.0")
        entry_of = {signal: accepted_entry(entries, signal, ("value", "until")) for signal in shared}
        compared = [signal for signal in shared if not entry_of[signal]]
        # an accepted signal gets a group of its own, so that it hides no other
        for members, entry in [(compared, None)] + [([signal], entry_of[signal]) for signal in shared
                                                    if entry_of[signal]]:
            if not members:
                continue
            offset = sum(old["signals"][signal] for signal in members)
            signals = []
            for signal in members:
                offset -= old["signals"][signal]
                path = (old["path"] + "." if old["path"] else "") + signal.split(".", 1)[1]
                signals.append({"name": signal, "width": old["signals"][signal], "lsb": offset, "path": path})
            groups.append({"name": members[0] if entry else instance, "domain": old["domain"],
                           "kind": entry["kind"] if entry else "compared", "entry": entry["pattern"] if entry else "",
                           "runs": entry["runs"] if entry else [],
                           "reason": entry["reason"] if entry else "", "signals": signals,
                           "width": sum(signal["width"] for signal in signals)})
    stale = [entry for entry in entries if not entry["used"]]
    if stale:
        raise MonitorError(f"accepted entry on line {stale[0]['line']} ({stale[0]['pattern']}) matches no signal")
    return groups


def fold_lines(index, group):
    lines = []
    for word in range((group["width"] + 63) // 64):
        low = word * 64
        high = min(low + 63, group["width"] - 1)
        lines.append(f"        hash[{index}] = (hash[{index}] ^ 64'(g{index}[{high}:{low}])) * PRIME;")
    return lines


def monitor(groups, digest):
    core = [index for index, group in enumerate(groups) if group["domain"] == "core"]
    adc = [index for index, group in enumerate(groups) if group["domain"] == "adc"]
    names = " ".join(group["name"] for group in groups)
    lines = ["module release_monitor (", "    input logic clk_core,", "    input logic adc_clk,"]
    lines += [f"    input logic [{group['width'] - 1}:0] g{index}," for index, group in enumerate(groups)]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        ");",
        "    timeunit 1ns;",
        "    timeprecision 1ps;",
        "",
        "    localparam longint unsigned PRIME = 64'h00000100000001b3;",
        f"    localparam int GROUPS = {len(groups)};",
        f"    localparam longint CHECKPOINT = {CHECKPOINT};",
        "",
        "    int file;",
        "    string path;",
        "    longint detail_from;",
        "    longint detail_to;",
        "    longint core_edges;",
        "    longint adc_edges;",
        "    longint unsigned hash [GROUPS];",
        "",
        "    task automatic checkpoint(input string kind);",
        "        $fwrite(file, \"%s %0d %0d\", kind, core_edges, adc_edges);",
        "        for (int group = 0; group < GROUPS; group++) begin",
        "            $fwrite(file, \" %016h\", hash[group]);",
        "        end",
        "        $fwrite(file, \"\\n\");",
        "    endtask",
        "",
        "    initial begin",
        "        if (!$value$plusargs(\"compare_file=%s\", path)) begin",
        "            $display(\"COMPARE error: no +compare_file\");",
        "            $fatal(1);",
        "        end",
        "        detail_from = -1;",
        "        detail_to = -1;",
        "        void'($value$plusargs(\"compare_from=%d\", detail_from));",
        "        void'($value$plusargs(\"compare_to=%d\", detail_to));",
        "        file = $fopen(path, \"w\");",
        "        if (file == 0) begin",
        "            $display(\"COMPARE error: cannot write %s\", path);",
        "            $fatal(1);",
        "        end",
        f"        $fwrite(file, \"L {digest}\\n\");",
        f"        $fwrite(file, \"G {names}\\n\");",
        "        core_edges = 0;",
        "        adc_edges = 0;",
        "        for (int group = 0; group < GROUPS; group++) begin",
        "            hash[group] = 64'hcbf29ce484222325;",
        "        end",
        "    end",
        "",
        "    // values as the edge's flops read them",
        "    always @(posedge clk_core) begin",
        "        core_edges++;",
    ]
    for index in core:
        lines += fold_lines(index, groups[index])
    lines += ["        if (core_edges >= detail_from && core_edges <= detail_to) begin"]
    for index in core:
        lines.append(f"            $fwrite(file, \"D core %0d %0.3f {index} %h\\n\", core_edges, $realtime, g{index});")
    lines += [
        "        end",
        "        if (core_edges % CHECKPOINT == 0) begin",
        "            checkpoint(\"C\");",
        "        end",
        "        // a run for a window stops after it",
        "        if (detail_to >= 0 && core_edges > detail_to) begin",
        "            $finish;",
        "        end",
        "    end",
        "",
        "    always @(posedge adc_clk) begin",
        "        adc_edges++;",
    ]
    for index in adc:
        lines += fold_lines(index, groups[index])
    lines += ["        if (core_edges >= detail_from - 1 && core_edges <= detail_to) begin"]
    for index in adc:
        lines.append(f"            $fwrite(file, \"D adc %0d %0.3f {index} %h\\n\", adc_edges, $realtime, g{index});")
    lines += [
        "        end",
        "    end",
        "",
        "    final begin",
        "        checkpoint(\"E\");",
        "        $fclose(file);",
        "    end",
        "endmodule",
        "",
        "bind tulear_rx release_monitor u_release_monitor (",
        "    .clk_core(clk_core_in),",
        "    .adc_clk(adc_clk_in),",
    ]
    for index, group in enumerate(groups):
        members = ", ".join(signal["path"] for signal in group["signals"])
        lines.append(f"    .g{index}({{{members}}}),")
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="monitor of every unit port under u_core for two releases")
    parser.add_argument("--old", required=True, help="RTL folder of release 1.3")
    parser.add_argument("--new", required=True, help="RTL folder of release 2.0")
    parser.add_argument("--accepted", required=True)
    parser.add_argument("--monitor", required=True, help="SystemVerilog monitor to write")
    parser.add_argument("--layout", required=True, help="JSON layout of the groups to write")
    arguments = parser.parse_args()
    try:
        entries = read_accepted(arguments.accepted)
        groups = layout(units(arguments.old), units(arguments.new), entries)
    except (MonitorError, OSError) as error:
        print(f"release_monitor: error: {error}")
        return 2
    digest = hashlib.sha256(json.dumps(groups, sort_keys=True).encode()).hexdigest()[:16]
    Path(arguments.monitor).write_text(monitor(groups, digest))
    accepted = {entry["pattern"]: {"kind": entry["kind"], "runs": entry["runs"], "reason": entry["reason"],
                                   "signals": entry["used"]} for entry in entries}
    Path(arguments.layout).write_text(json.dumps({"digest": digest, "checkpoint": CHECKPOINT, "groups": groups,
                                                  "accepted": accepted}, indent=1) + "\n")
    signals = sum(len(group["signals"]) for group in groups)
    bits = sum(group["width"] for group in groups)
    print(f"release_monitor: {signals} signals ({bits} bits) in {len(groups)} groups, "
          f"{sum(entry['used'] for entry in entries)} accepted by {len(entries)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
