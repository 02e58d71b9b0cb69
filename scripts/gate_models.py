#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_models.py
# Kit cell models for every threshold flavour
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys

# The kit ships models for RVT only. LVT and SLVT copies are made at run
# time by renaming the modules, outside the repository.
FLAVOURS = ("R", "L", "SL")

# Flop outputs get 10 ps so that, at zero delay, no flop behind a deeper
# branch of the clock tree sees its neighbour's new value at the same edge.
# Clock gates get none, which would skew the gated branches.
FLOP_MODULE = re.compile(r"^module\s+S?DFF?\w*_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \(", re.M)
CLOCK_TO_Q = "#(0.01) "

# The kit's own flop rewrite repeats modules of the sequential file.
SKIPPED = {"dff.v", "README.md"}


def kit_model_dir():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return pathlib.Path(platform) / "verilog" / "stdcell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    options = parser.parse_args()

    folder = kit_model_dir()
    sources = sorted(path for path in folder.glob("*.v") if path.name not in SKIPPED)
    if not any(path.name.startswith("asap7sc7p5t_SEQ_") for path in sources):
        sys.exit(f"gate_models: no sequential cell models in {folder}")
    text = "\n".join(path.read_text() for path in sources)
    if "_ASAP7_75t_R" not in text:
        sys.exit(f"gate_models: the models in {folder} are not RVT cells")

    delayed = 0

    def delay_outputs(match):
        nonlocal delayed
        body, count = FLOP_OUTPUT.subn(rf"\1buf {CLOCK_TO_Q}(", match.group(0))
        delayed += count
        return body

    text = FLOP_MODULE.sub(delay_outputs, text)
    if delayed == 0:
        sys.exit(f"gate_models: no flop output found to delay in {folder}")

    # The UDPs are guarded by ifdef, so the renamed copies may repeat them.
    copies = [text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in FLAVOURS]
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(copies))
    print(f"gate_models: {len(sources)} files, {delayed} flop outputs delayed, flavours {' '.join(FLAVOURS)}, "
          f"written to {options.output}")


if __name__ == "__main__":
    main()
