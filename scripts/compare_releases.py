#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TIMEOUT_STATUS = 124
SHOWN = 8


class CheckError(Exception):
    pass


def read_layout(path):
    try:
        layout = json.loads(Path(path).read_text())
        return layout, [group["name"] for group in layout["groups"]]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the layout {path}: {error}")


def run_failure(folder, name):
    """Why the run in folder failed, or None if it passed."""
    status_path = folder / f"{name}.status"
    log_path = folder / f"{name}.log"
    if not status_path.exists() or not log_path.exists():
        return "never ran"
    words = status_path.read_text().split()
    if len(words) != 2 or not words[0].isdigit():
        return f"unreadable status {status_path}"
    if int(words[0]) == TIMEOUT_STATUS:
        return f"did not finish in time, see {log_path}"
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    if failures:
        return failures[0]
    if int(words[0]) != 0:
        return f"exit {words[0]}, see {log_path}"
    if not lines or lines[-1] != "BENCH PASS":
        return f"no BENCH PASS at the end of {log_path}"
    return None


def read_hashes(path, layout, names):
    """The checkpoints of one run: (kind, core edges, adc edges, hashes)."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or lines[0] != f"L {layout['digest']}" or lines[1] != "G " + " ".join(names):
        raise CheckError(f"{path} was written by another monitor than the layout's")
    checkpoints = []
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if line.startswith("D "):
            continue
        try:
            if words[0] not in ("C", "E") or len(words) != 3 + len(names):
                raise ValueError
            checkpoints.append((words[0], int(words[1]), int(words[2]), words[3:]))
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: line not understood")
    if not checkpoints or checkpoints[-1][0] != "E" or any(kind == "E" for kind, *_ in checkpoints[:-1]):
        raise CheckError(f"{path} does not end with the run's last cycle")
    return checkpoints


def checks_failed(folder, name):
    """True if the run ended with the bench's own verdict of failed checks and nothing else went wrong."""
    try:
        words = (folder / f"{name}.status").read_text().split()
        lines = [line for line in (folder / f"{name}.log").read_text(errors="replace").splitlines()
                 if not line.startswith("- ")]
    except OSError:
        return False
    return (words[:1] == ["0"] and bool(lines) and not any(line.startswith("%Error") for line in lines)
            and re.fullmatch(rf"BENCH FAIL {re.escape(name)}: \d+ checks failed", lines[-1]) is not None)


def first_difference(old, new, accepted, until):
    """The checkpoint that ends the comparison, why, and the accepted groups seen to differ before it."""
    seen = set()
    for index, (before, after) in enumerate(zip(old, new)):
        groups = {group for group, (one, other) in enumerate(zip(before[3], after[3])) if one != other}
        # hashes over runs of another length differ in every group, so the window runs judge the end
        if before[:3] != after[:3] and "E" in (before[0], after[0]):
            return index, "ends", seen
        if groups & until:
            return index, "until", seen
        seen |= groups & accepted
        if before[:3] != after[:3] or groups - accepted:
            return index, "differs", seen
    return None, None, seen


def read_window(path):
    events = []
    for line in path.read_text().splitlines():
        if line.startswith("D "):
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"{path}: window line '{line}' not understood")
            events.append((words[1], int(words[2]), words[3], int(words[4]), words[5]))
    if not events:
        raise CheckError(f"{path} holds no values of its window")
    return events


def signal_differences(group, one, other):
    differences = []
    for signal in group["signals"]:
        mask = (1 << signal["width"]) - 1
        before = (one >> signal["lsb"]) & mask
        after = (other >> signal["lsb"]) & mask
        if before != after:
            digits = (signal["width"] + 3) // 4
            differences.append((signal["name"], f"0x{before:0{digits}x}", f"0x{after:0{digits}x}"))
    return differences


def compare_window(run, layout, old_dir, new_dir, labels, start, end, accepted, until):
    """Both releases over a window: the lines naming every signal that differs at the first edge where a
    compared group differs, the accepted groups seen to differ before it, and the until group that ends it."""
    command = ["sh", "tests/compare/run.sh", "run"]
    processes = [subprocess.Popen(command + [str(folder), run, str(start), str(end)], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True) for folder in (old_dir, new_dir)]
    outputs = [process.communicate()[0] for process in processes]
    for folder, process, output in zip([old_dir, new_dir], processes, outputs):
        if process.returncode != 0:
            raise CheckError(f"the window run of {run} in {folder} failed: {output.strip()}")
    old = read_window(old_dir / f"{run}.detail.hash")
    new = read_window(new_dir / f"{run}.detail.hash")
    groups = layout["groups"]
    lines = []
    seen = set()
    first = None
    # the pairs stop where the shorter run ends
    for (domain, edge, time, group, one), (domain_new, edge_new, _, group_new, other) in zip(old, new):
        if (domain, edge, group) != (domain_new, edge_new, group_new):
            raise CheckError(f"the window runs of {run} disagree on their edges at {time} ns")
        if first and first != (domain, edge):
            break
        if one == other:
            continue
        if group in until and not first:
            return [], seen, {group}
        if group in accepted:
            seen.add(group)
            continue
        first = (domain, edge)
        edge_name = "cycle" if domain == "core" else "adc_clk edge"
        for name, before, after in signal_differences(groups[group], int(one, 16), int(other, 16)):
            lines.append(f"compare: FAIL {run}: {edge_name} {edge} ({time} ns), {name} is {before} in {labels[0]} "
                         f"and {after} in {labels[1]}")
    return lines, seen, set()


def until_line(run, names, start, end, size):
    if not run.passed:
        return []
    signals = " ".join(names[group] for group in sorted(run.cut))
    return [f"compare: pass {run.name}: {start - 1} clk_core cycles, up to the window of cycles {start} to {end} "
            f"where {signals} differs and the comparison ends, {size}"]


class Run:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.passed = False
        self.seen = set()
        self.cut = set()


def main():
    parser = argparse.ArgumentParser(description="unit ports of two releases, cycle by cycle, over the bench's runs")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--old", required=True, help="build folder of release 1.3")
    parser.add_argument("--new", required=True, help="build folder of the release held to it")
    parser.add_argument("--labels", default="1.3 2.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    old_dir, new_dir = Path(arguments.old), Path(arguments.new)
    labels = arguments.labels.split()
    try:
        layout, names = read_layout(arguments.layout)
        groups = layout["groups"]
        for pattern, entry in layout["accepted"].items():
            unknown = sorted(set(entry["runs"]) - set(arguments.runs) - {"*"})
            if unknown:
                raise CheckError(f"the accepted entry {pattern} names {' '.join(unknown)}, which is no run here")
        size = f"{sum(len(group['signals']) for group in groups)} signals in {len(names)} groups"
        results = []
        windows = []
        for name in arguments.runs:
            run = Run(name)
            results.append(run)

            # a case whose outputs moved with the mends of 2.0 fails the checks of 1.3
            old_reason = run_failure(old_dir, name)
            new_reason = run_failure(new_dir, name)
            if old_reason and not new_reason and checks_failed(old_dir, name):
                run.lines.append(f"compare: {name}: the {labels[0]} run fails the bench ({old_reason}) and the "
                                 f"{labels[1]} run passes, so the case holds the outputs of {labels[1]} and "
                                 f"{labels[0]} is judged by its signals alone")
                old_reason = None
            problems = [f"compare: FAIL {name}: the {label} run {reason}"
                        for label, reason in zip(labels, [old_reason, new_reason]) if reason]
            run.lines += problems

            try:
                old = read_hashes(old_dir / f"{name}.hash", layout, names)
                new = read_hashes(new_dir / f"{name}.hash", layout, names)
            except CheckError as error:
                run.lines.append(f"compare: FAIL {name}: {error}")
                continue
            applies = [index for index, group in enumerate(groups) if {"*", name} & set(group["runs"])]
            accepted = {index for index in applies if groups[index]["kind"] == "value"}
            until = {index for index in applies if groups[index]["kind"] == "until"}
            index, why, run.seen = first_difference(old, new, accepted, until)
            run.passed = not problems
            if why is None:
                if run.passed:
                    run.lines.append(f"compare: pass {name}: {old[-1][1]} clk_core cycles and {old[-1][2]} "
                                     f"adc_clk edges, {size}")
                continue
            start = old[index - 1][1] + 1 if index > 0 else 1
            end = max(old[index][1], new[index][1])
            if why == "until":
                run.cut = {group for group in until if old[index][3][group] != new[index][3][group]}
                run.lines += until_line(run, names, start, end, size)
                continue
            if why == "differs":
                run.passed = False
                differing = [names[group] for group, (one, other) in enumerate(zip(old[index][3], new[index][3]))
                             if one != other and group not in accepted]
                run.lines.append(f"compare: {name} differs in cycles {start} to {end}, in "
                                 f"{' '.join(differing) or 'its edge counts'}")
            windows.append((run, why, start, end, accepted, until, old[-1][1], new[-1][1]))

        # both copies of a run side by side, so two runs at a time
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs // 2)) as pool:
            found = list(pool.map(lambda window: compare_window(window[0].name, layout, old_dir, new_dir, labels,
                                                                *window[2:6]), windows))
        for (run, why, start, end, _, until, old_end, new_end), (lines, seen, cut) in zip(windows, found):
            if why == "differs":
                lines = lines or [f"compare: FAIL {run.name}: hashes differ in cycles {start} to {end}, "
                                  f"but the window runs do not"]
            elif cut:
                run.cut = cut
                run.lines += until_line(run, names, start, end, size)
                continue
            elif lines:
                run.passed = False
                run.lines.append(f"compare: {run.name} differs in cycles {start} to {end}, where the {labels[0]} "
                                 f"run ends at cycle {old_end} and the {labels[1]} run at {new_end}")
            else:
                run.seen |= seen
                if run.passed:
                    run.lines.append(f"compare: pass {run.name}: {min(old_end, new_end)} clk_core cycles, where the "
                                     f"{labels[0]} run ends at cycle {old_end} and the {labels[1]} run at "
                                     f"{new_end}, {size}")
                continue
            run.lines += lines[:SHOWN]
            if len(lines) > SHOWN:
                run.lines.append(f"compare: FAIL {run.name}: {len(lines) - SHOWN} more signals differ at that edge")

        for run in results:
            for group in sorted(run.seen):
                print(f"compare: accepted {run.name}: {names[group]} differs ({groups[group]['reason']})")
            for group in sorted(run.cut):
                print(f"compare: accepted {run.name}: {names[group]} differs, which ends the comparison "
                      f"({groups[group]['reason']})")
            print("\n".join(run.lines))

        failed = not all(run.passed for run in results)

        # once every run passes, an entry must act in each run that it names, or in some run for *
        for pattern, entry in layout["accepted"].items():
            if failed or entry["kind"] == "port":
                continue
            members = {index for index, group in enumerate(groups) if group["entry"] == pattern}
            idle = [run.name for run in results if members.isdisjoint(run.seen | run.cut)
                    and {"*", run.name} & set(entry["runs"])]
            if idle and (entry["runs"] != ["*"] or len(idle) == len(results)):
                print(f"compare: FAIL, the {entry['kind']} entry {pattern} names {','.join(entry['runs'])}, "
                      f"but none of its signals differs in {' '.join(idle)}")
                failed = True
    except CheckError as error:
        print(f"compare: error: {error}")
        return 2
    if failed:
        print(f"compare: FAIL, {labels[1]} differs from {labels[0]} or a run failed")
        return 1
    accepted = len({group for run in results for group in run.seen | run.cut})
    print(f"compare: PASS, {len(arguments.runs)} runs alike at every unit port of u_core and every output "
          f"but {accepted} accepted signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
