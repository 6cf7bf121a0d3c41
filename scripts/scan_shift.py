#!/usr/bin/env python3
# Scan shift bench and judge

import argparse
import json
import random
import re
import sys
from pathlib import Path

SHIFT_HALF_PERIOD_NS = 5
TAIL_CYCLES = 200
LEAST_MATCH = 64
CLOCK_PORT = re.compile(r"^(clk_core|cfg_clk|rx_clk[0-7]?)$")


def read_chains(path):
    """Read the ports, the scan flop count and the traced chains of one level."""
    level = {"ports": [], "chains": {}, "scan_flops": None, "design": None}
    for line in Path(path).read_text().splitlines():
        words = line.split(" ", 1)
        if words[0] == "design":
            level["design"] = words[1]
        elif words[0] == "port":
            name, direction = words[1].rsplit(" ", 1)
            level["ports"].append((name, direction))
        elif words[0] == "scan_flops":
            level["scan_flops"] = int(words[1])
        elif words[0] == "chain":
            fields = tcl_list(words[1])
            number, status, detail, flops, inversions, segments = fields
            level["chains"][int(number)] = {
                "status": status,
                "detail": detail,
                "flops": int(flops),
                "inversions": int(inversions),
                "segments": tcl_list(segments),
            }
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    if level["design"] is None or level["scan_flops"] is None:
        raise ValueError(f"{path} names no design or scan flop count")
    return level


def tcl_list(text):
    """Split a Tcl list of plain words and braced words."""
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return items


def buses(ports):
    """Group bit ports into buses of the given direction."""
    grouped = {}
    for name, direction in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(base, {"direction": direction, "width": 0, "bus": bit is not None})
        if bit is not None:
            entry["width"] = max(entry["width"], bit + 1)
        else:
            entry["width"] = 1
    return grouped


def expected_chains(level, partition):
    """Give each chain's full length and inversions, through any partition on its way."""
    expected = {}
    for number, chain in sorted(level["chains"].items()):
        entry = {"flops": chain["flops"], "inversions": chain["inversions"], "problems": [], "path": []}
        if chain["status"] != "input":
            entry["problems"].append(f"trace broken: {chain['detail']}")
        elif chain["detail"] != f"scan_in[{number}]":
            entry["problems"].append(f"starts at {chain['detail']}, not scan_in[{number}]")
        for segment in chain["segments"]:
            instance, inner = segment.split(":")
            entry["path"].append(segment)
            if partition is None or int(inner) not in partition["chains"]:
                entry["problems"].append(f"no traced chain {inner} of the partition for {instance}")
                continue
            inner_chain = partition["chains"][int(inner)]
            if inner_chain["status"] != "input":
                entry["problems"].append(f"partition chain {inner} broken: {inner_chain['detail']}")
            entry["flops"] += inner_chain["flops"]
            entry["inversions"] += inner_chain["inversions"]
        expected[number] = entry
    return expected


def write_bench(arguments):
    level = read_chains(arguments.chains)
    partition = read_chains(arguments.partition) if arguments.partition else None
    expected = expected_chains(level, partition)
    ports = buses(level["ports"])
    if "scan_in" not in ports or "scan_out" not in ports:
        raise ValueError(f"{level['design']} has no scan_in or scan_out bus")
    width = ports["scan_out"]["width"]
    cycles = max(entry["flops"] for entry in expected.values()) + TAIL_CYCLES

    # Draw a pattern for each chain
    patterns = []
    for number in range(width):
        generator = random.Random(1000 + number)
        patterns.append("".join(generator.choice("01") for _ in range(cycles)))
    out = Path(arguments.out).resolve()
    with open(out / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[number][cycle] for number in reversed(range(width))) + "\n")

    # Connect the clocks to one shift clock, the scan controls high and every other input unknown
    connections = []
    for name, port in sorted(ports.items()):
        if port["direction"] == "INPUT":
            if CLOCK_PORT.match(name):
                value = "shift_clock"
            elif name in ("scan_en", "test_mode"):
                value = "1'b1"
            elif name == "scan_in":
                value = "scan_in"
            else:
                value = "'x"
        elif name == "scan_out":
            value = "scan_out"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    clocks = sorted(name for name in ports if CLOCK_PORT.match(name))
    connected = ",\n".join(connections)

    bench = f"""// Scan shift bench of {level['design']}

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic             shift_clock = 1'b0;
  logic [{width - 1}:0]  scan_in = '0;
  wire  [{width - 1}:0]  scan_out;
  logic [{width - 1}:0]  pattern [CYCLES];
  int               seen;

  // Shift clock on every clock port
  always #{SHIFT_HALF_PERIOD_NS} shift_clock = ~shift_clock;

  {level['design']} dut (
{connected}
  );

  // Record scan_out, then apply the next bit, on each falling edge
  initial begin
    $readmemb("{out / 'pattern.txt'}", pattern);
    seen = $fopen("{out / 'seen.txt'}", "w");
    $display("scan_shift: shifting %0d cycles on {' '.join(clocks)}", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      $fdisplay(seen, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end
    $fclose(seen);
    $display("scan_shift: simulation done, %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (out / "bench.sv").write_text(bench)
    record = {
        "design": level["design"],
        "width": width,
        "cycles": cycles,
        "patterns": patterns,
        "expected": expected,
        "scan_flops": level["scan_flops"],
        "chained": sum(chain["flops"] for chain in level["chains"].values()),
        "partition": None if partition is None else {
            "design": partition["design"],
            "scan_flops": partition["scan_flops"],
            "chained": sum(chain["flops"] for chain in partition["chains"].values()),
            "chains": len(partition["chains"]),
        },
    }
    (out / "expected.json").write_text(json.dumps(record))
    print(f"scan_shift: bench of {level['design']} with {width} chains and {cycles} cycles in {out}")


class Verdicts:
    def __init__(self):
        self.checks = 0
        self.misses = 0

    def __call__(self, name, ok, detail):
        self.checks += 1
        if not ok:
            self.misses += 1
        print(f"scan_shift: {'ok  ' if ok else 'MISS'} {name}: {detail}")


def judge(arguments):
    out = Path(arguments.out)
    record = json.loads((out / "expected.json").read_text())
    width = record["width"]
    cycles = record["cycles"]
    verdict = Verdicts()

    # Read what scan_out showed, one line a cycle
    lines = (out / "seen.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != width or not re.fullmatch(r"[01xz]+", line) for line in lines):
        verdict("recording", False, f"{len(lines)} lines of {cycles} in {out / 'seen.txt'}, or a line of another width")
        return verdict

    # Count the chains and the flops on them
    expected = {int(number): entry for number, entry in record["expected"].items()}
    verdict("chain_count", len(expected) == arguments.chain_count == width,
            f"{len(expected)} traced chains and {width} scan outputs, {arguments.chain_count} specified")
    verdict("flops_chained", record["chained"] == record["scan_flops"],
            f"{record['chained']} flops on the chains of {record['design']}, {record['scan_flops']} scan flops in it")
    if record["partition"] is not None:
        inner = record["partition"]
        verdict("partition_flops_chained", inner["chained"] == inner["scan_flops"],
                f"{inner['chained']} flops on the {inner['chains']} chains of {inner['design']}, "
                f"{inner['scan_flops']} scan flops in it")

    # Find each chain's length and polarity from its pattern
    for number in range(width):
        name = f"chain_{number}"
        seen = "".join(line[width - 1 - number] for line in lines)
        pattern = record["patterns"][number]
        inverse = pattern.translate(str.maketrans("01", "10"))
        found = None
        for delay in range(cycles - LEAST_MATCH + 1):
            if seen[delay:] == pattern[:cycles - delay]:
                found = (delay, 0)
                break
            if seen[delay:] == inverse[:cycles - delay]:
                found = (delay, 1)
                break
        entry = expected.get(number)
        if entry is None:
            verdict(name, False, "no traced chain ends at this output")
            continue
        wanted = f"{entry['flops']} flops, {'inverted' if entry['inversions'] % 2 else 'true'}"
        if entry["path"]:
            wanted += f" through {' '.join(entry['path'])}"
        if found is None:
            known = next((cycle for cycle, bit in enumerate(seen) if bit in "01"), None)
            unknown = seen.count("x") + seen.count("z")
            shown = "no known bit" if known is None else f"the first known bit at cycle {known}"
            verdict(name, False, f"the pattern never arrived in {cycles} cycles ({unknown} unknown bits, {shown}), "
                                 f"traced {wanted}")
        else:
            delay, inverted = found
            ok = delay == entry["flops"] and inverted == entry["inversions"] % 2 and not entry["problems"]
            verdict(name, ok, f"arrived after {delay} cycles {'inverted' if inverted else 'true'}, traced {wanted}")
        for problem in entry["problems"]:
            verdict(f"{name}_trace", False, problem)
        if record["partition"] is not None and number < 32:
            route = f"u_link{number // 4}:{number % 4}"
            verdict(f"{name}_route", entry["path"] == [route],
                    f"passes {' '.join(entry['path']) or 'no partition'}, the interface gives {route}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Scan shift bench and judge")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--partition")
    bench.add_argument("--out", required=True)
    result = commands.add_parser("judge")
    result.add_argument("--out", required=True)
    result.add_argument("--chain-count", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "bench":
            write_bench(arguments)
            return 0
        verdict = judge(arguments)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"scan_shift: MISS input: {error}")
        print("scan_shift: 1 checks, 1 misses, FAIL")
        return 1
    print(f"scan_shift: {verdict.checks} checks, {verdict.misses} misses, {'FAIL' if verdict.misses else 'PASS'}")
    return 1 if verdict.misses else 0


if __name__ == "__main__":
    sys.exit(main())
