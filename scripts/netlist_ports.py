# ----------------------------------------------------------------------------
# netlist_ports.py
# Ports and instances of a flat gate-level netlist
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


@dataclass
class Port:
    name: str
    direction: str
    width: int

    def bits(self):
        return f"[{self.width - 1}:0] " if self.width > 1 else ""


def module_text(text, module):
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in the netlist")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"module {module} has no end")
    return text[start.start():end]


def ports(text, module):
    found = []
    for direction, high, low, name in PORT.findall(module_text(text, module)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        found.append(Port(name, direction, width))
    if not found:
        raise ValueError(f"module {module} has no ports")
    return found


def instances(text, module, master):
    body = module_text(text, module)
    names = re.findall(rf"^\s*{master}\s+(\\\S+|\w+)\s*\(", body, re.M)
    return [name.lstrip("\\") for name in names]
