"""One mode's constraints at one corner in plain SDC, with the clock references that sign-off resolved."""

import argparse
import re
import sys
from pathlib import Path

# Side of the SRAM derate that sram.sdc takes at each corner, as at sign-off
ROLES = {"ss_100C_1v60": "slow", "tt_025C_1v80": "typical", "ff_n40C_1v95": "fast"}

REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^}]+)\}\]")
HELPER = re.compile(r"^\s*source\s+/\S*sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def references(effective):
    pins = {}
    for line in effective.read_text().splitlines():
        match = REFERENCE.search(line)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    for clock, found in pins.items():
        if len(found) != 1:
            sys.exit(f"plain_sdc: {effective} gives {clock} {len(found)} reference pins: {sorted(found)}")
    return {clock: found.pop() for clock, found in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=Path, help="the mode's constraints with the project's files in line")
    parser.add_argument("--effective", type=Path, required=True, help="sign-off's constraints as read, same mode and corner")
    parser.add_argument("--corner", required=True, choices=sorted(ROLES))
    parser.add_argument("--title", required=True)
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    if not args.effective.exists():
        sys.exit(f"plain_sdc: no {args.effective}")
    pins = references(args.effective)

    lines = []
    words = {}
    for number, line in enumerate(args.sdc.read_text().splitlines(), 1):
        if HELPER.match(line):
            continue
        if args.no_driving_cell and "set_driving_cell" in line:
            continue
        match = ARRIVAL.match(line)
        if match:
            name, clock = match.groups()
            if clock not in pins:
                sys.exit(f"plain_sdc: {args.effective} has no reference pin for {clock}")
            words[name] = f"-clock {clock} -reference_pin ${name}_pin"
            lines.append(f"# {clock} counts from the register nearest its mean arrival at {args.corner}")
            lines.append(f"set {name}_pin [get_pins {{{pins[clock]}}}]")
            continue
        for name, text in words.items():
            line = line.replace(f"{{*}}${name}", text)
        if re.match(r"^\s*source\s", line) or "at_mean_arrival" in line or "mean_clock_arrival" in line or "{*}$" in line:
            sys.exit(f"plain_sdc: {args.sdc}:{number} still needs another file: {line.strip()}")
        lines.append(line)

    # Settings that the project's files test, for a clock tree in place and this corner's side of the SRAM derate
    text = "\n".join(lines)
    settings = [f"# {args.title}"]
    if "::clock_tree_built" in text:
        settings.append("set ::clock_tree_built 1")
    if "::SIGNOFF_ROLE" in text:
        settings.append(f"set ::SIGNOFF_ROLE {ROLES[args.corner]}")
    args.output.write_text("\n".join(settings + [""] + lines) + "\n")


if __name__ == "__main__":
    main()
