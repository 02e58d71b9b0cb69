#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_check.py
# Four-state reset bench and verdict for one level
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

import netlist_ports

# Phases in cycles of the slowest clock. Checking starts once every reset
# has passed its synchronizer and the logic has seen it for a few cycles.
SETTLE_CYCLES  = 8
RESET_CYCLES   = 16
RELEASE_CYCLES = 32

# Releases fall a quarter of a nanosecond off the clock edges, and samples
# half a nanosecond off, so that nothing races an edge at zero delay.
RELEASE_OFFSET_NS = 0.25
SAMPLE_OFFSET_NS  = 0.5


# ---- bench ------------------------------------------------------------------

def clock_periods(pairs):
    periods = {}
    for pair in pairs:
        name, _, period = pair.partition("=")
        if not period or int(period) % 2:
            raise ValueError(f"clock '{pair}' needs an even period in ns, as in clk=2")
        periods[name] = int(period)
    return periods


def write_bench(options):
    text = pathlib.Path(options.netlist).read_text()
    ports = netlist_ports.ports(text, options.level)
    directions = {port.name: port.direction for port in ports}
    periods = clock_periods(options.clocks)
    for name in [*periods, *options.resets]:
        if directions.get(name) != "input":
            raise ValueError(f"{options.level} has no input {name}")
    for name in options.controls:
        if directions.get(name) != "output":
            raise ValueError(f"{options.level} has no output {name}")

    slowest = max(periods.values())
    settle_ns = SETTLE_CYCLES * slowest
    release_ns = RESET_CYCLES * slowest + RELEASE_OFFSET_NS
    end_ns = (RESET_CYCLES + RELEASE_CYCLES) * slowest
    outputs = [port for port in ports if port.direction == "output"]

    out = pathlib.Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    setup = {
        "settle_ns": settle_ns,
        "release_ns": release_ns,
        "end_ns": end_ns,
        "clocks": periods,
        "resets": options.resets,
        "controls": options.controls,
        "outputs": [port.name for port in outputs],
    }
    (out / "setup.json").write_text(json.dumps(setup, indent=1))

    declarations = "\n".join([f"  logic {name} = 1'b0;" for name in [*periods, *options.resets]] +
                             [f"  wire  {port.bits()}{port.name};" for port in outputs])
    toggles = "\n".join(f"  always #{periods[name] // 2} {name} = ~{name};" for name in periods)
    releases = "\n".join(f"    {name} = 1'b1;" for name in options.resets)

    connections = []
    for port in ports:
        if port.direction == "output" or port.name in periods or port.name in options.resets:
            connections.append(f"    .{port.name}({port.name})")
        else:
            connections.append(f"    .{port.name}('0)")
    port_list = ",\n".join(connections)
    formats = " ".join("%b" for _ in outputs)
    values = ", ".join(port.name for port in outputs)

    bench = f"""`timescale 1ns/1ps
module reset_check_bench;

{declarations}
  int samples;

  {options.level} dut (
{port_list}
  );

{toggles}

  initial begin
    samples = $fopen("{out / 'samples.txt'}", "w");
    #({release_ns});
{releases}
  end

  initial begin
    #({SAMPLE_OFFSET_NS});
    while ($realtime < {end_ns}) begin
      $fdisplay(samples, "%0.2f {formats}", $realtime, {values});
      #1;
    end
    $fclose(samples);
    $finish;
  end

endmodule
"""
    (out / "bench.sv").write_text(bench)
    print(f"reset_check: resets {' '.join(options.resets)} held to {release_ns} ns, run to {end_ns} ns, "
          f"{len(options.controls)} control outputs, bench in {out}")


# ---- verdict ----------------------------------------------------------------

def known(bits):
    return all(bit in "01" for bit in bits)


def judge(options):
    out = pathlib.Path(options.out)
    setup = json.loads((out / "setup.json").read_text())
    names = setup["outputs"]
    samples_file = out / "samples.txt"
    rows = []
    if samples_file.exists():
        for line in samples_file.read_text().splitlines():
            fields = line.split()
            if len(fields) == len(names) + 1:
                rows.append((float(fields[0]), dict(zip(names, (field.lower() for field in fields[1:])))))
    if not rows or rows[-1][0] < setup["end_ns"] - 1:
        sys.exit(f"reset_check: {samples_file} ends before {setup['end_ns']} ns; the simulation did not finish")

    settle = setup["settle_ns"]
    release = setup["release_ns"]
    in_reset = [values for time, values in rows if time < release]
    checked = [(time, values) for time, values in rows if time >= settle]

    failures = 0
    lines = [
        f"level        {options.level}",
        f"netlist      {options.source}",
        f"clocks       {' '.join(f'{name} {period} ns' for name, period in setup['clocks'].items())}",
        f"resets       {' '.join(setup['resets'])} low from 0 to {release} ns, run to {setup['end_ns']} ns",
        f"checked      every ns from {settle} ns",
        "",
        f"{'control output':<16}  {'known from ns':>13}  {'in reset':>8}  {'at end':>6}  {'X or Z samples':>14}  result",
    ]
    for name in setup["controls"]:
        first = next((time for time, values in rows if known(values[name])), None)
        bad = sum(not known(values[name]) for _, values in checked)
        failures += bad > 0
        lines.append(f"{name:<16}  {first if first is not None else 'never':>13}  {in_reset[-1][name]:>8}  "
                     f"{rows[-1][1][name]:>6}  {bad:>14}  {'FAIL' if bad else 'PASS'}")

    lines += ["", "Other outputs are not judged. Their unknown bits at the end of reset and of the run:", ""]
    lines.append(f"{'output':<16}  {'width':>5}  {'in reset':>8}  {'at end':>6}")
    for name in names:
        if name in setup["controls"]:
            continue
        width = len(rows[-1][1][name])
        unknown_reset = sum(bit not in "01" for bit in in_reset[-1][name])
        unknown_end = sum(bit not in "01" for bit in rows[-1][1][name])
        lines.append(f"{name:<16}  {width:>5}  {unknown_reset:>8}  {unknown_end:>6}")

    count = len(setup["controls"])
    lines += ["", f"result       {'FAIL' if failures else 'PASS'} ({count - failures} of {count} control outputs known)"]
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
    bench.add_argument("--clocks", nargs="+", required=True)
    bench.add_argument("--resets", nargs="+", required=True)
    bench.add_argument("--controls", nargs="+", required=True)
    bench.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--source", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--result", required=True)

    options = parser.parse_args()
    try:
        if options.command == "bench":
            write_bench(options)
        else:
            judge(options)
    except (OSError, ValueError) as error:
        sys.exit(f"reset_check: {error}")


if __name__ == "__main__":
    main()
