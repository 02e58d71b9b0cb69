#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py
# Copy of a netlist with top outputs made internal
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import netlist_ports


# Each named output leaves the module header and becomes a wire, so that
# the cells driving it stay as they are.
def remove_ports(text, module, names):
    body = netlist_ports.module_text(text, module)
    header_end = body.find(");")
    if header_end < 0:
        raise ValueError(f"module {module} has no port list")
    header = body[:header_end]
    declarations = body[header_end:]

    if re.search(r"\b(input|output|inout)\b", header):
        raise ValueError(f"module {module} declares its ports in the header, which is not handled")

    opening = header.index("(") + 1
    listed = [item.strip() for item in header[opening:].split(",")]
    for name in names:
        if listed.count(name) != 1:
            raise ValueError(f"port {name} of {module} is listed {listed.count(name)} times in the header")
        listed.remove(name)
        declarations, found = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{name}\s*;)", r"\1wire\2",
                                      declarations, flags=re.M)
        if found != 1:
            raise ValueError(f"{module} has {found} output declarations of {name}")
    header = header[:opening] + ",\n    ".join(listed)

    start = text.find(body)
    return text[:start] + header + declarations + text[start + len(body):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    options = parser.parse_args()

    try:
        text = remove_ports(options.netlist.read_text(), options.module, options.port)
    except (OSError, ValueError) as error:
        sys.exit(f"remove_ports: {error}")

    remaining = {port.name for port in netlist_ports.ports(text, options.module)}
    kept = sorted(set(options.port) & remaining)
    if kept:
        sys.exit(f"remove_ports: {', '.join(kept)} still declared as ports of {options.module}")
    options.out.write_text(text)
    print(f"remove_ports: {', '.join(options.port)} removed from {options.module} in {options.out}")


if __name__ == "__main__":
    main()
