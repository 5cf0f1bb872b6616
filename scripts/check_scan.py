#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# chains by level: the slice's own, and at the top the slices' chains on ports 8s+c before the top's own
SLICE_CHAINS = 8
TOP_SLICES = 4
TOP_OWN = range(32, 36)
MARGIN_CYCLES = 100

FLOW_LINE = re.compile(r"^chain (\d+) on (\w+): (\d+) flops$")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+\S+")
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) inverted ([01])$")
BROKEN = re.compile(r"^SCAN chain (\d+) broken: (.*)$")
SUMMARY = re.compile(r"^SCAN (\d+) chains, (\d+) broken, (\d+) cycles$")


class Failure(Exception):
    pass


def read_flow_log(path):
    chains = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = FLOW_LINE.match(line.strip())
        if match:
            chains[int(match[1])] = int(match[3])
    if not chains:
        raise Failure(f"{path}: no 'chain N on CLOCK: M flops' line")
    return chains


def count_scan_flops(path):
    count = 0
    for line in Path(path).read_text(errors="replace").splitlines():
        if SCAN_FLOP.match(line):
            if not INSTANCE.match(line):
                raise Failure(f"{path}: unread scan flop line: {line.strip()}")
            count += 1
    return count


def expected_chains(level, flow_log, netlist, block_log, block_netlist):
    own = read_flow_log(flow_log)
    flops = count_scan_flops(netlist)
    print(f"scan: read {len(own)} chains from {flow_log} and {flops} scan flops from {netlist}")
    if sum(own.values()) != flops:
        raise Failure(f"the flow stitched {sum(own.values())} flops and {netlist} has {flops} scan flops")
    if level == "hpr_slice":
        if sorted(own) != list(range(SLICE_CHAINS)):
            raise Failure(f"{flow_log} gives chains {sorted(own)}, not 0 to {SLICE_CHAINS - 1}")
        return own
    if sorted(own) != list(TOP_OWN):
        raise Failure(f"{flow_log} gives chains {sorted(own)}, not {TOP_OWN.start} to {TOP_OWN.stop - 1}")
    if block_log is None or block_netlist is None:
        raise Failure("the top needs the slice's flow log and netlist")
    inner = read_flow_log(block_log)
    inner_flops = count_scan_flops(block_netlist)
    print(f"scan: read {len(inner)} slice chains from {block_log} and {inner_flops} scan flops from {block_netlist}")
    if sorted(inner) != list(range(SLICE_CHAINS)) or sum(inner.values()) != inner_flops:
        raise Failure(f"{block_log} does not give the {inner_flops} scan flops of {block_netlist} on chains 0 to {SLICE_CHAINS - 1}")
    chains = {}
    for index in range(TOP_SLICES):
        for chain, length in inner.items():
            chains[SLICE_CHAINS * index + chain] = length
    chains.update(own)
    return chains


def expect(args):
    chains = expected_chains(args.level, args.flow_log, args.netlist, args.block_flow_log, args.block_netlist)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{chain} {length} {length % 2}" for chain, length in sorted(chains.items())]
    (out / "expected.txt").write_text("\n".join(lines) + "\n")
    cycles = max(chains.values()) + MARGIN_CYCLES
    (out / "plusargs.f").write_text(f"+cycles={cycles}\n")
    print(f"scan: {len(chains)} chains of {min(chains.values())} to {max(chains.values())} flops, "
          f"{cycles} shift cycles; each flop gives QN to the next, so an odd chain inverts")
    return 0


def judge(args):
    expected = {}
    for number, line in enumerate(Path(args.expected).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            raise Failure(f"{args.expected}:{number}: unread line: {line}")
        expected[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not expected:
        raise Failure(f"{args.expected}: no chain")

    seen, broken, summary, verdicts, status = {}, {}, None, [], None
    for number, line in enumerate(Path(args.log).read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if text.startswith("SCAN "):
            match, lost, total = RESULT.match(text), BROKEN.match(text), SUMMARY.match(text)
            if match:
                seen[int(match[1])] = (int(match[2]), int(match[3]))
            elif lost:
                broken[int(lost[1])] = lost[2]
            elif total:
                summary = text
            else:
                raise Failure(f"{args.log}:{number}: unread line: {text}")
        elif text.startswith("BENCH"):
            verdicts.append(text)
        elif text.startswith("exit "):
            status = text
    print(f"scan: read {len(seen) + len(broken)} chains from {args.log}, {len(expected)} expected from {args.expected}")
    if summary is None:
        raise Failure(f"{args.log}: the bench gave no summary, so it did not finish")

    problems = []
    for chain, (length, inverted) in sorted(expected.items()):
        if chain in broken:
            problems.append(f"chain {chain}: {broken[chain]}")
        elif chain not in seen:
            problems.append(f"chain {chain}: no result")
        elif seen[chain] != (length, inverted):
            problems.append(f"chain {chain}: {seen[chain][0]} flops {'inverted' if seen[chain][1] else 'plain'}, "
                            f"the flow gives {length} {'inverted' if inverted else 'plain'}")
    extra = sorted((set(seen) | set(broken)) - set(expected))
    if extra:
        problems.append(f"chains {extra} that the flow does not stitch")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"the bench ends with {verdicts[-1] if verdicts else 'no verdict'}")
    if status != "exit 0":
        problems.append(f"the simulator ends with {status or 'no exit status'}")
    lengths = [length for length, _ in expected.values()]
    if problems:
        for problem in problems[:12]:
            print(f"FAIL {problem}")
        print(f"SCAN FAIL: {len(problems)} problems in {len(expected)} chains")
        return 1
    inverted = sum(flag for _, flag in expected.values())
    print(f"SCAN PASS: {len(expected)} chains of {min(lengths)} to {max(lengths)} flops shift, {inverted} of them inverted")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gives each scan chain's length from the flow and judges the shift simulation.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("expect", help="the chains that the flow stitched, and the shift length")
    first.add_argument("level", choices=["hpr_slice", "hpr_top"])
    first.add_argument("--netlist", required=True, help="the level's final netlist")
    first.add_argument("--flow-log", required=True, help="the log of the flow stage that stitched the chains")
    first.add_argument("--block-netlist", help="the slice's final netlist, at the top")
    first.add_argument("--block-flow-log", help="the slice's stitching log, at the top")
    first.add_argument("--out", required=True, help="folder for expected.txt and plusargs.f")
    second = steps.add_parser("judge", help="compare the simulation with the flow")
    second.add_argument("--expected", required=True)
    second.add_argument("--log", required=True, help="the simulation log, ending with 'exit N'")
    args = parser.parse_args(argv)
    try:
        return expect(args) if args.step == "expect" else judge(args)
    except (Failure, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
