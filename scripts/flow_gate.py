#!/usr/bin/env python3
"""Hold the layout flow's last stage of each level to CI's bar.

Fails on negative setup or hold slack, router DRC markers, antenna violations
or a missing report, unless signoff/pending lists the item under its key
(flow-LEVEL-setup, flow-LEVEL-hold, flow-LEVEL-drc, flow-LEVEL-antenna).
"""
import argparse
import pathlib
import re
import sys

# Last stage first: antenna ends the flow at both levels, and the top repairs in eco before it
STAGES = ["antenna", "eco", "route", "cts", "place"]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def figure(text, label):
    match = re.search(rf"^{label}\s+(-?[0-9.]+)", text, re.M)
    if not match:
        raise ValueError(f"no '{label}' line")
    return float(match.group(1))


def markers(path):
    if not path.exists():
        raise ValueError(f"missing {path}")
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


def antenna_count(path):
    if not path.exists():
        raise ValueError(f"missing {path}")
    text = path.read_text()
    match = re.search(r"Found\s+(\d+)\s+net violations", text)
    if match:
        return int(match.group(1))
    if text.strip():
        raise ValueError(f"unparsed antenna report {path}")
    return 0


def judge(level, build, pending):
    reports = build / level / "pnr" / "reports"
    stage = next((name for name in STAGES if (reports / f"{name}.rpt").exists()), None)
    if stage is None:
        return [f"{level}: no stage report in {reports}"], []
    text = (reports / f"{stage}.rpt").read_text()
    misses = []
    lines = []
    setup = figure(text, "worst slack max")
    hold = figure(text, "worst slack min")
    lines.append(f"{level} {stage}: setup {setup:+.3f} ns, hold {hold:+.3f} ns")
    if setup < 0:
        misses.append(("setup", f"{level} setup {setup:+.3f} ns at {stage}"))
    if hold < 0:
        misses.append(("hold", f"{level} hold {hold:+.3f} ns at {stage}"))
    if stage in ("route", "antenna", "eco"):
        drc = markers(reports / "route_drc.rpt")
        for later in ("eco_drc.rpt", "antenna_drc.rpt"):
            if (reports / later).exists():
                drc += markers(reports / later)
        antennas = antenna_count(reports / "antennas.rpt")
        final = reports / "final_antenna.txt"
        if final.exists():
            antennas = max(antennas, sum(1 for line in final.read_text().splitlines() if line.strip()))
        lines.append(f"{level} {stage}: {drc} router DRC markers, {antennas} antenna violations")
        if drc:
            misses.append(("drc", f"{level} {drc} router DRC markers"))
        if antennas:
            misses.append(("antenna", f"{level} {antennas} antenna violations"))
    failures = []
    for item, message in misses:
        key = f"flow-{level}-{item}"
        if key in pending:
            lines.append(f"pending {key}: {message}")
        else:
            failures.append(message)
    return failures, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = pending_keys(pathlib.Path(args.pending))
    failures = []
    for level in args.levels:
        try:
            level_failures, lines = judge(level, pathlib.Path(args.build), pending)
        except (ValueError, OSError) as error:
            level_failures, lines = [f"{level}: {error}"], []
        print("\n".join(lines))
        failures += level_failures
    for message in failures:
        print(f"FAIL {message}")
    print("FLOW GATE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
