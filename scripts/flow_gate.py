#!/usr/bin/env python3
"""Judge a level's last flow checkpoint for CI against signoff/pending."""
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def section(lines, name):
    try:
        start = lines.index(f"GATE {name} begin")
        end = lines.index(f"GATE {name} end")
    except ValueError:
        raise SystemExit(f"FAIL: the log has no complete '{name}' section")
    return lines[start + 1:end]


def main():
    level, log_path, drc_path, pending_path = sys.argv[1:5]
    lines = Path(log_path).read_text(errors="replace").splitlines()
    if "GATE done" not in lines:
        raise SystemExit(f"FAIL: {log_path} does not end its checks (crash or time-out)")

    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    needed = ["illegal_macros", "placement_errors", "unconnected_supply_pins", "routed", "unrouted_nets",
              "setup_wns_ps", "hold_wns_ps"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise SystemExit(f"FAIL: figures missing from {log_path}: {', '.join(missing)}")

    unmatched = [line for line in section(lines, "constraints") if "not found" in line]
    bounded = {line.split()[2] for line in lines if line.startswith("GATE bounded ")}
    listed = [line.strip() for line in section(lines, "check_setup") if line.startswith("  ")]
    unread = {line.split()[2] for line in lines if line.startswith("GATE unread ")}
    setup_issues = [pin for pin in listed if pin not in bounded and pin not in unread]
    if unread:
        print(f"NOTE  {len(unread)} unread inputs start no path: {' '.join(sorted(unread))}")
    other = [line for line in section(lines, "check_setup") if line.strip() and not line.startswith("  ")
             and "unconstrained endpoint" not in line]
    setup_issues += other
    figures["unmatched_constraints"] = len(unmatched)
    figures["unconstrained"] = len(setup_issues)

    drc = 0
    if figures["routed"]:
        report = Path(drc_path)
        if not report.exists():
            raise SystemExit(f"FAIL: router DRC report {drc_path} is missing")
        drc = sum(1 for line in report.read_text().splitlines() if line.strip().lower().startswith("violation type"))
    figures["router_drc"] = drc

    misses = {
        "unmatched_constraints": figures["unmatched_constraints"] > 0,
        "unconstrained": figures["unconstrained"] > 0,
        "illegal_macros": figures["illegal_macros"] > 0,
        "placement": figures["placement_errors"] > 0,
        "unconnected_supply": figures["unconnected_supply_pins"] > 0,
        "unrouted": figures["routed"] > 0 and figures["unrouted_nets"] > 0,
        "router_drc": drc > 0,
        "setup": figures["setup_wns_ps"] < 0,
        "hold": figures["hold_wns_ps"] < 0,
    }
    pending = read_pending(Path(pending_path))
    failed = 0
    for name in sorted(figures):
        print(f"FIGURE flow_{level}_{name} {figures[name]:g}")
    for line in unmatched + setup_issues:
        print(f"  {line}")
    for item, missed in misses.items():
        key = f"flow_gate_{level}_{item}"
        if not missed:
            print(f"PASS  {key}")
        elif key in pending:
            print(f"OPEN  {key} (listed in {pending_path})")
        else:
            print(f"FAIL  {key}")
            failed += 1
    print(f"{len(misses) - failed} passed, {failed} failed")
    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
