#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="write the job that compares an ECO round's netlist with the frozen netlist, register by register")
    parser.add_argument("level")
    parser.add_argument("round", help="the round's folder under the build folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    build = Path(args.build)
    frozen_job = (build / args.level / "eqcheck.yaml").read_text()
    libraries = re.search(r"^liberty_files:.*$", frozen_job, re.MULTILINE).group(0)
    clocks = re.search(r"^clock:.*$", frozen_job, re.MULTILINE).group(0)

    # both netlists keep every register's name and the scan chains, so the
    # registers are paired one to one and scan is compared too; the macros
    # and blocks are the boxes of the frozen level's final equivalence
    boxes = f"{args.level}/final_eq/ref.v.boxes"
    if not (build / boxes).exists():
        print(f"eco equivalence: {boxes} is missing; run the frozen level's final equivalence first", file=sys.stderr)
        return 1
    lines = [
        "input_paths:",
        f"  - ['{args.level}/final.v', '{boxes}']",
        f"  - ['{args.round}/final.v', '{boxes}']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        libraries,
        "registers: paired",
        clocks,
        f"report_json: '{args.round}/eco_eq/report.json'",
        "budget_wall_s: 3600",
        f"threads: {args.threads}",
    ]
    out = build / args.round / "eco_eq"
    out.mkdir(parents=True, exist_ok=True)
    (out / "eqcheck.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
