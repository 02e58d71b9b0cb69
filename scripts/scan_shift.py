#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift bench and verdict for one level
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import random
import re
import sys

import netlist_ports

# The pattern runs this many bits past the longest chain, and a delay
# counts only where at least LEAST_COMPARED bits come back.
SHIFT_PERIOD_NS = 10
COMPARED_BITS   = 512
LEAST_COMPARED  = 256


# ---- chain lists ------------------------------------------------------------

def read_chain_list(path, source):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}: unreadable line '{line}'")
        chains[int(fields[0])] = {"length": int(fields[2]), "clock": fields[1], "source": source}
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# A hardened block's chain c at instance position p leaves on bit
# p * count + c, with the instances in dictionary order of their names.
def block_chains(netlist_text, level, block, block_list):
    own = read_chain_list(block_list, block)
    count = len(own)
    if sorted(own) != list(range(count)):
        raise ValueError(f"{block_list}: chains are not numbered 0 to {count - 1}")
    chains = {}
    names = sorted(netlist_ports.instances(netlist_text, level, block), key=natural_key)
    for position, name in enumerate(names):
        for chain, entry in own.items():
            chains[position * count + chain] = dict(entry, source=f"{name} chain {chain}")
    return chains


# ---- bench ------------------------------------------------------------------

def write_bench(options):
    text = pathlib.Path(options.netlist).read_text()
    ports = netlist_ports.ports(text, options.level)
    by_name = {port.name: port for port in ports}
    for name in ["scan_en", "scan_in", "scan_out", *options.clocks]:
        if name not in by_name:
            sys.exit(f"scan_shift: {options.level} has no port {name}")
    width = by_name["scan_in"].width
    if by_name["scan_out"].width != width:
        sys.exit("scan_shift: scan_in and scan_out differ in width")

    chains = read_chain_list(options.chains, options.level)
    if options.block:
        for number, entry in block_chains(text, options.level, options.block, options.block_chains).items():
            if number in chains:
                sys.exit(f"scan_shift: chain {number} is listed twice")
            chains[number] = entry
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan_shift: chains listed {sorted(chains)}, but the ports have {width} bits")

    cycles = max(entry["length"] for entry in chains.values()) + COMPARED_BITS
    draw = random.Random(options.seed)
    pattern = ["".join(draw.choice("01") for _ in range(width)) for _ in range(cycles)]

    out = pathlib.Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "pattern.mem").write_text("\n".join(pattern) + "\n")
    (out / "chains.json").write_text(json.dumps({"width": width, "cycles": cycles, "chains": chains}, indent=1))

    connections = []
    for port in ports:
        if port.name in options.clocks:
            signal = "clock"
        elif port.name == "scan_en":
            signal = "1'b1"
        elif port.name in ("scan_in", "scan_out"):
            signal = port.name
        elif port.direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{port.name}({signal})")
    port_list = ",\n".join(connections)

    half = SHIFT_PERIOD_NS // 2
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;

  localparam int WIDTH  = {width};
  localparam int CYCLES = {cycles};

  logic             clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [CYCLES];
  int               samples;

  {options.level} dut (
{port_list}
  );

  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    samples = $fopen("{out / 'samples.txt'}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #{half} clock = 1'b1;
      #{half} clock = 1'b0;
      $fdisplay(samples, "%b", scan_out);
    end
    $fclose(samples);
    $finish;
  end

endmodule
"""
    (out / "bench.sv").write_text(bench)
    print(f"scan_shift: {width} chains, {cycles} shift cycles, bench in {out}")


# ---- verdict ----------------------------------------------------------------

INVERT = str.maketrans("01", "10")


# Sample k is taken after rising edge k, so a bit driven before edge k leaves
# a chain of length L in sample k + L - 1.
def measure(driven, seen):
    total = len(seen)
    found = []
    for length in range(1, total - LEAST_COMPARED + 2):
        window = seen[length - 1:]
        source = driven[:total - length + 1]
        if window == source:
            found.append((length, 0))
        elif window == source.translate(INVERT):
            found.append((length, 1))
    return found


def judge(options):
    out = pathlib.Path(options.out)
    setup = json.loads((out / "chains.json").read_text())
    width = setup["width"]
    cycles = setup["cycles"]
    pattern = (out / "pattern.mem").read_text().split()
    samples_file = out / "samples.txt"
    samples = samples_file.read_text().split() if samples_file.exists() else []
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        sys.exit(f"scan_shift: {samples_file} holds {len(samples)} of {cycles} samples; the simulation did not finish")

    rows = []
    failures = 0
    for number in range(width):
        entry = setup["chains"][str(number)]
        column = width - 1 - number
        driven = "".join(word[column] for word in pattern)
        seen = "".join(word[column] for word in samples).lower()
        listed = entry["length"]
        found = measure(driven, seen)
        if len(found) == 1:
            length, inverted = found[0]
            ok = length == listed and inverted == listed % 2
            measured = str(length)
            parity = "inverting" if inverted else "true"
            compared = cycles - length + 1
            note = "" if ok else "length or parity differs from the list"
        else:
            ok = False
            measured = "-" if not found else "several"
            parity = "-"
            tail = seen[listed - 1:]
            unknown = sum(bit not in "01" for bit in tail)
            compared = len(tail)
            note = f"no single delay returns the pattern; at the listed length {unknown} of {len(tail)} samples are X or Z"
        failures += not ok
        rows.append((number, entry["clock"], entry["source"], listed, listed % 2, measured, parity, compared,
                     "PASS" if ok else "FAIL", note))

    lines = [
        f"level        {options.level}",
        f"netlist      {options.source}",
        f"shift cycles {cycles}",
        f"chains       {width}",
        "",
        f"{'chain':>5}  {'clock':<5}  {'source':<18}  {'listed':>6}  {'expected':<9}  {'measured':>8}  "
        f"{'parity':<9}  {'compared':>8}  result",
    ]
    for number, clock, source, listed, odd, measured, parity, compared, result, note in rows:
        expected = "inverting" if odd else "true"
        lines.append(f"{number:>5}  {clock:<5}  {source:<18}  {listed:>6}  {expected:<9}  {measured:>8}  "
                     f"{parity:<9}  {compared:>8}  {result}" + (f"  ({note})" if note else ""))
    lines += ["", f"result       {'FAIL' if failures else 'PASS'} ({width - failures} of {width} chains intact)"]
    report = "\n".join(lines) + "\n"
    pathlib.Path(options.result).write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


# ---- command line -----------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("--level", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--block", default="")
    bench.add_argument("--block-chains", default="")
    bench.add_argument("--clocks", nargs="+", required=True)
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--source", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--result", required=True)

    options = parser.parse_args()
    try:
        if options.command == "bench":
            if options.block and not options.block_chains:
                sys.exit("scan_shift: --block needs --block-chains")
            write_bench(options)
        else:
            judge(options)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_shift: {error}")


if __name__ == "__main__":
    main()
