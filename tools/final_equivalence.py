#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


# the synthesis job, as key and raw value
def read_job(path):
    job = {}
    key = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\w+):\s*(.*)$", line)
        if found:
            key = found.group(1)
            job[key] = found.group(2)
        elif key:
            job[key] += "\n" + line
    return job


# the top module without the port: its bits stay as a wire that nothing reads
def remove_port(text, top, port):
    header = re.search(rf"^module {re.escape(top)} \((.*?)\);", text, re.MULTILINE | re.DOTALL)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start()] + f"module {top} (" + ",\n    ".join(ports) + ");" + text[header.end():]
    return re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)};)", r"\1wire\2", text, count=1, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="write the job that compares a level's final netlist with its RTL, scan held off")
    parser.add_argument("level")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    build = Path(args.build)
    out = build / args.level / "final_eq"
    out.mkdir(parents=True, exist_ok=True)
    job = read_job(build / args.level / "eqcheck.yaml")
    libraries = re.findall(r"'([^']+)'", job["liberty_files"])

    # reference without the scan outputs, which the RTL ties low and the chains drive
    command = ["gatesyn", "ref", "--top", args.level, "--threads", args.threads, "--remove-port", "scan_out",
               "--findings", str(out / "ref.findings"), "-o", str(out / "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    for box in args.blackboxes.split():
        command += ["--blackbox", box]
    command += args.sources.split()
    if subprocess.run(command).returncode:
        print("final equivalence: the reference was not written", file=sys.stderr)
        return 1

    netlist = (build / args.level / "final.v").read_text()
    (out / "final.v").write_text(remove_port(netlist, args.level, "scan_out"))

    kinds = {line.split()[0] for line in (out / "ref.findings").read_text().splitlines() if line.strip()}
    job["input_paths"] = (f"\n  - ['{args.level}/final_eq/ref.v', '{args.level}/final_eq/ref.v.boxes']"
                          f"\n  - ['{args.level}/final_eq/final.v', '{args.level}/final_eq/ref.v.boxes']")
    job["golden_x"] = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    job["constants"] = "{scan_en: 0}"
    job["threads"] = args.threads
    (out / "eqcheck.yaml").write_text("".join(f"{key}:{'' if value.startswith(chr(10)) else ' '}{value}\n" for key, value in job.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
