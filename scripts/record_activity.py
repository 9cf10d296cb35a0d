#!/usr/bin/env python3
# ============================================================================
# record_activity.py  Gate-level activity of one bench run window
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

FIGURE = re.compile(r'^FIGURE (\w+) (-?\d+)\s*$', re.M)
HEADER_DURATION = re.compile(r'\(DURATION (\d+)\)')
HEADER_TIMESCALE = re.compile(r'\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)')
STATES = re.compile(r'\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)')
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class ActivityError(Exception):
    pass


def run(binary, arguments, directory, log):
    with open(log, "w") as handle:
        result = subprocess.run([str(binary.resolve())] + arguments, cwd=directory,
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(errors="replace")


def figures(text):
    return {name: int(value) for name, value in FIGURE.findall(text)}


# Verilator counts a SAIF file's duration from time zero, not from the
# $dumpvars call, while T1 and TC hold only the window. The duration is set to
# the window and T0 to the rest of it, so that every net adds up again. Only
# the block's own subtree is kept, because Verilator writes every scope and
# OpenSTA reads a single top instance.
def window_saif(source, target, start_ns, end_ns, scope):
    lines = source.read_text().splitlines()
    ending = next((i for i, line in enumerate(lines) if line.startswith("(DURATION")), 0)
    header = "\n".join(lines[:ending + 1])
    timescale = HEADER_TIMESCALE.search(header)
    duration = HEADER_DURATION.search(header)
    if not timescale or not duration:
        raise ActivityError(f"{source}: no TIMESCALE or DURATION")
    unit_ns = int(timescale.group(1)) * UNITS[timescale.group(2)]
    if abs(int(duration.group(1)) * unit_ns - end_ns) > unit_ns:
        raise ActivityError(f"{source}: ends at {int(duration.group(1)) * unit_ns} ns, not at {end_ns} ns")
    window = round((end_ns - start_ns) / unit_ns)

    def rebalance(match):
        high, floating, unknown = (int(match.group(i)) for i in (2, 3, 4))
        low = window - high - floating - unknown
        if low < 0:
            raise ActivityError(f"{source}: a net is high for longer than the window")
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    # Subtree of the scope, found by following the open groups
    wanted = scope.split("/")
    path = []
    kept = []
    nets = 0
    for line in lines[ending + 1:]:
        stripped = line.strip()
        inside = path[:len(wanted)] == wanted and len(path) >= len(wanted)
        if stripped.startswith("(INSTANCE "):
            path.append(stripped.split()[1])
            if path == wanted or inside:
                kept.append(line)
        elif stripped.startswith("(") and not stripped.endswith(")"):
            path.append("")
            if inside:
                kept.append(line)
        elif stripped == ")":
            if inside:
                kept.append(line)
            if path:
                path.pop()
        elif inside:
            kept.append(STATES.sub(rebalance, line))
            nets += 1
    if not kept:
        raise ActivityError(f"{source}: no instance {scope}")

    opening = [f"(INSTANCE {name}" for name in wanted[:-1]]
    closing = [")" for name in wanted[:-1]]
    text = HEADER_DURATION.sub(f"(DURATION {window})", header, count=1).splitlines()
    target.write_text("\n".join(text + opening + kept + closing + [")"]) + "\n")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Record SAIF activity over the window a bench run names.")
    parser.add_argument("--bench", required=True, type=Path, help="bench binary built with --trace-saif")
    parser.add_argument("--run", required=True, help="plusargs of the run, as in design.json")
    parser.add_argument("--start", required=True, help="FIGURE that opens the window, in ns")
    parser.add_argument("--end", required=True, help="FIGURE that closes the window, in ns")
    parser.add_argument("--scope", required=True, help="instance path of the block, with / between names")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    directory = options.out.parent / (options.out.stem + "_run")
    directory.mkdir(parents=True, exist_ok=True)
    arguments = options.run.split() + ["+verilator+rand+reset+2", "+period_ns=1.25"]

    try:
        # Whole run, for the window and the verdict
        status, text = run(options.bench, arguments, directory, directory / "full.log")
        found = figures(text)
        if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
            raise ActivityError(f"run {options.run} did not pass on the netlist, see {directory}/full.log")
        if options.start not in found or options.end not in found:
            raise ActivityError(f"run {options.run} printed no FIGURE {options.start} or {options.end}")
        start_ns = found[options.start]
        end_ns = found[options.end]
        if end_ns <= start_ns:
            raise ActivityError(f"empty window {start_ns} to {end_ns} ns")

        # Same run again, recording from the start of the window to its end
        saif = directory / "activity.saif"
        saif.unlink(missing_ok=True)
        window = [f"+power_from_ns={start_ns}", f"+power_to_ns={end_ns}"]
        status, text = run(options.bench, arguments + window, directory, directory / "window.log")
        if status != 0 or not saif.exists():
            raise ActivityError(f"the recording run wrote no activity, see {directory}/window.log")
        if figures(text).get(options.start) != start_ns:
            raise ActivityError("the recording run did not repeat the window of the first run")

        nets = window_saif(saif, options.out, start_ns, end_ns, options.scope)
    except (ActivityError, OSError) as error:
        print(f"record_activity: {error}", file=sys.stderr)
        return 1

    print(f"record_activity: {options.run} from {start_ns} to {end_ns} ns, {nets} nets in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
