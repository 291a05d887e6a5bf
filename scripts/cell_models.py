#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Run-time LVT and SLVT copies of the kit's RVT cell models")
parser.add_argument("output", help="folder for the copies, outside the repository")
parser.add_argument("--clock-to-q-ps", type=int, default=10)
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
# dff.v replaces the flops for a simulator without UDP tables and would clash with the real ones.
sources = sorted(path for path in model_dir.glob("*.v") if path.name != "dff.v")
if not any(path.name.startswith("asap7sc7p5t_SEQ") for path in sources):
    sys.exit(f"cell models: no sequential cell models in {model_dir}")

# FLOP AND LATCH OUTPUTS
# The copies give every flop and latch output a small delay, because with zero delay a register whose clock
# passes more tree buffers can take the value that its neighbour launched on the same edge.
delay = f"#({arguments.clock_to_q_ps / 1000:.3f})"
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)

text = ""
for path in sources:
    body = path.read_text()
    if path.name.startswith("asap7sc7p5t_SEQ"):
        body, count = output_buffer.subn(rf"\1buf {delay} (\2, \3);", body)
        if count == 0:
            sys.exit(f"cell models: no flop outputs found in {path.name}")
    text += body + "\n"

output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
for flavor in ("L", "SL"):
    renamed, count = re.subn(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
    if count == 0:
        sys.exit("cell models: no RVT cell names to rename")
    (output / f"asap7_{flavor}.v").write_text(renamed)
print(f"cell models: {len(sources)} files copied as LVT and SLVT into {output}")
