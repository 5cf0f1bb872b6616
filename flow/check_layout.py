#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


# rows of the pending list, as (level pattern, check)
def pending_checks(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        key = line.split(maxsplit=1)[0] if line.strip() and not line.startswith("#") else ""
        parts = key.split(":")
        if len(parts) >= 2:
            rows.append((parts[0], parts[1]))
    return rows


def listed(rows, level, check):
    return any(fnmatch.fnmatchcase(level, name) and check == listed_check for name, listed_check in rows)


def count_markers(path):
    if not path.exists():
        return 0
    return len(re.findall(r"^violation type:", path.read_text(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="fail a routed level on the faults that its reports show")
    parser.add_argument("level")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--route-settings", required=True, help="the level's route.tcl, for rail_end_cap")
    args = parser.parse_args()

    build = Path(args.build)
    reports = build / "reports"
    rows = pending_checks(args.pending)
    faults = []

    # counts from the final stage, each of which must be zero
    counts = {}
    for line in (reports / "9_final_checks.txt").read_text().splitlines():
        name, value = line.split()
        counts[name] = int(value)
    for name in ("unconstrained_endpoints", "unrouted_nets", "unconnected_supplies", "illegal_macros"):
        if name not in counts:
            faults.append(f"{name}: not reported")
        elif counts[name]:
            faults.append(f"{name}: {counts[name]}")

    # constraints that match nothing, as the timer warns while it reads them
    log = (build / "logs" / "9_final.log").read_text()
    unmatched = sorted(set(re.findall(r"^\[WARNING STA-\d+\] (.* not found\.|.* does nothing.*)$", log, re.MULTILINE)))
    for line in unmatched:
        faults.append(f"constraint matches nothing: {line}")

    # gcells over the adjusted capacity are told, not failed: the adjustment
    # keeps tracks back for pin access, and the detailed route judges the rest
    crowded = count_markers(reports / "8_route_congestion.rpt")

    # the final stage routes again where the level draws rail end-caps, and
    # its route is the one delivered
    found = re.search(r"^set rail_end_cap (\S+)$", Path(args.route_settings).read_text(), re.MULTILINE)
    if not found:
        faults.append(f"rail_end_cap: not set in {args.route_settings}")
    end_caps = bool(found) and float(found.group(1)) > 0
    routes = ["8_route_drc.rpt", "8_repair_drc.rpt"] + (["9_final_route_drc.rpt"] if end_caps else [])
    for name in routes:
        if not (reports / name).exists():
            faults.append(f"{name}: not written")
    markers = sum(count_markers(reports / name) for name in routes[1:])
    if markers and not listed(rows, args.level, "routing"):
        faults.append(f"router DRC violations: {markers}")

    negative = []
    for line in (reports / "9_final.txt").read_text().splitlines():
        found = re.match(r"^(\S+) (max|min): worst (\S+) ps, total (\S+) ps$", line)
        if found and float(found.group(3)) < 0:
            negative.append(f"{found.group(1)} {'setup' if found.group(2) == 'max' else 'hold'} {found.group(3)} ps")
    if negative and not listed(rows, args.level, "slack"):
        faults.append(f"negative slack: {', '.join(negative)}")

    print(f"{args.level}: crowded gcells {crowded}, router DRC {markers}, " +
          ", ".join(f"{name} {value}" for name, value in counts.items()) +
          (f", negative slack {'; '.join(negative)}" if negative else ", slack met"))
    for fault in faults:
        print(f"{args.level}: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
