#!/usr/bin/env python3
"""Writes the netlist patch of a functional ECO from a synthesis of the changed RTL that kept the new module whole.

The patch holds every cell of the new module, and a copy of the logic that feeds the module's inputs in the new
netlist, traced back to registers, macros and ports, which the routed layout has under the same names. Each bit of
the module's read data joins the D input of its read data register by an OR gate, since the new addresses read 0
through the old multiplexer. Flip-flops stay the synthesis' plain cells here; the layout script swaps them for scan
cells.

    eco_patch.py NETLIST MODULE INSTANCE READ_PORT READ_REGISTER OR_CELL PREFIX PATCH

READ_REGISTER is the read data register's name with {} for the bit, such as u_config.cfg_rdata[{}]. The patch is a
table of lines: cell NAME MASTER, net NAME, connect INSTANCE PIN NET, and rewire INSTANCE PIN NET, where NET is
'new NAME', 'pin INSTANCE PIN' (the net on that pin of the routed layout), 'port NAME', 'clock' or 'scan_enable'.
Cells and nets that the patch adds take PREFIX, and nets PREFIX net_ as well, so that no net shares a name with a
cell. Clock gates take their test enable from the scan enable, as the grade's own gates do.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part.strip()) for part in text[1:-1].split(",")]
    return [unescape(text)]


def parse(path):
    """Modules of a structural netlist: ports with their widths and order, and instances with their connections."""
    modules = {}
    module = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not statement and re.match(r"^\s*(/\*.*\*/|//.*)?\s*$", line):
                continue
            if not statement and line.strip() == "endmodule":
                if module is None:
                    raise SystemExit("eco patch: endmodule outside a module")
                module = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            if text.startswith("module "):
                name = text.split()[1].split("(")[0]
                module = {"ports": {}, "order": [], "instances": []}
                modules[name] = module
                continue
            if module is None:
                raise SystemExit(f"eco patch: text outside a module: {text[:60]}")
            match = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", text)
            if match:
                kind, _, high, low, name = match.groups()
                if kind != "wire":
                    width = int(high) - int(low) + 1 if high is not None else 1
                    module["ports"][unescape(name)] = (kind, width, int(low) if low is not None else 0)
                    module["order"].append(unescape(name))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", text)
            if not match:
                raise SystemExit(f"eco patch: unparsed statement: {text[:80]}")
            master, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
                pins[pin] = net.strip()
            module["instances"].append((master, unescape(name), pins))
    return modules


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    netlist, module_name, instance_name, read_port, read_register, or_cell, prefix, patch_path = sys.argv[1:]
    modules = parse(netlist)
    if module_name not in modules:
        sys.exit(f"eco patch: {netlist} holds no module {module_name}")
    tops = [name for name in modules if name != module_name]
    if len(tops) != 1:
        sys.exit(f"eco patch: {netlist} must hold the top and {module_name} only, not {tops}")
    top = modules[tops[0]]
    inner = modules[module_name]

    # TOP NET DRIVERS
    drivers = {}
    for master, name, pins in top["instances"]:
        for pin, net in pins.items():
            if master == module_name:
                continue
            if pin in OUTPUT_PINS or MACRO.match(master) and pin.startswith("rd_out"):
                for bit in split_bits(net):
                    drivers[bit] = (master, name, pin)
    top_inputs = set()
    for port, (kind, width, low) in top["ports"].items():
        if kind == "input":
            if width == 1:
                top_inputs.add(port)
            else:
                top_inputs.update(f"{port}[{low + index}]" for index in range(width))

    placed = [entry for entry in top["instances"] if entry[0] == module_name and entry[1] == instance_name]
    if len(placed) != 1:
        sys.exit(f"eco patch: the top holds {len(placed)} instances {instance_name} of {module_name}")
    connections = placed[0][2]

    lines = []
    copied = {}
    net_prefix = f"{prefix}net_"

    # CONE COPY
    # A net of the top resolves to the routed layout's net at a register, macro or port, or to a copy of its driver.
    def resolve(net):
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            raise SystemExit(f"eco patch: constant {net} at an input of {module_name}")
        if net in top_inputs:
            return f"port {net}"
        if net not in drivers:
            raise SystemExit(f"eco patch: net {net} of the top has no driver")
        master, name, pin = drivers[net]
        if REGISTER.match(master) or MACRO.match(master):
            return f"pin {name} {pin}"
        copy = f"{prefix}{name.strip('_')}"
        if copy not in copied:
            copied[copy] = master
            lines.append(f"cell\t{copy}\t{master}")
            pins = [entry for entry in top["instances"] if entry[1] == name][0][2]
            for other_pin, other_net in pins.items():
                (bit,) = split_bits(other_net)
                if other_pin in OUTPUT_PINS:
                    lines.append(f"net\t{net_prefix}{bit.strip('_')}")
                    lines.append(f"connect\t{copy}\t{other_pin}\tnew {net_prefix}{bit.strip('_')}")
                elif TIE.match(master):
                    continue
                else:
                    lines.append(f"connect\t{copy}\t{other_pin}\t{resolve(bit)}")
        return f"new {net_prefix}{net.strip('_')}"

    port_nets = {}
    for port in inner["order"]:
        kind, width, low = inner["ports"][port]
        bits = split_bits(connections[port]) if port in connections else []
        if len(bits) != width:
            sys.exit(f"eco patch: port {port} of {instance_name} has {len(bits)} of its {width} bits connected")
        bits = list(reversed(bits))
        for index, bit in enumerate(bits):
            local = port if width == 1 else f"{port}[{low + index}]"
            if port == "clk":
                port_nets[local] = "clock"
            elif kind == "input":
                port_nets[local] = resolve(bit)
            else:
                port_nets[local] = None

    # MODULE CELLS
    # Registers keep their names under the instance's path, as the synthesis of the whole design names them, and the
    # other cells and nets take the prefix.
    base = instance_name + "."
    for master, name, pins in inner["instances"]:
        gate = master.startswith("ICG")
        if REGISTER.match(master) and not gate:
            cell = base + name
        else:
            cell = f"{prefix}{module_name}_{name.strip('_').replace('$', '')}"
        lines.append(f"cell\t{cell}\t{master}")
        for pin, net in pins.items():
            (bit,) = split_bits(net)
            if gate and pin == "SE":
                lines.append(f"connect\t{cell}\t{pin}\tscan_enable")
                continue
            if bit in port_nets and pin not in OUTPUT_PINS:
                if port_nets[bit] is None:
                    sys.exit(f"eco patch: output {bit} of {module_name} is read inside it")
                lines.append(f"connect\t{cell}\t{pin}\t{port_nets[bit]}")
                continue
            if bit in ("1'h0", "1'b0", "1'h1", "1'b1"):
                sys.exit(f"eco patch: constant {bit} on {cell}/{pin}")
            local = f"{net_prefix}{module_name}_{bit.strip('_')}"
            if pin in OUTPUT_PINS:
                lines.append(f"net\t{local}")
            lines.append(f"connect\t{cell}\t{pin}\tnew {local}")

    # READ DATA
    kind, width, low = inner["ports"][read_port]
    if kind != "output":
        sys.exit(f"eco patch: {read_port} is not an output of {module_name}")
    for index in range(width):
        local = f"{read_port}[{low + index}]" if width > 1 else read_port
        driven = [line for line in lines if line.startswith("connect") and line.endswith(f"new {net_prefix}{module_name}_{local}")]
        if not driven:
            sys.exit(f"eco patch: nothing in {module_name} drives {local}")
        register = read_register.replace("{}", str(low + index))
        gate = f"{prefix}read_or_{low + index}"
        lines.append(f"cell\t{gate}\t{or_cell}")
        lines.append(f"connect\t{gate}\tA\tpin {register} D")
        lines.append(f"connect\t{gate}\tB\tnew {net_prefix}{module_name}_{local}")
        lines.append(f"net\t{net_prefix}read_d_{low + index}")
        lines.append(f"connect\t{gate}\tY\tnew {net_prefix}read_d_{low + index}")
        lines.append(f"rewire\t{register}\tD\tnew {net_prefix}read_d_{low + index}")

    cells = sum(line.startswith("cell\t") for line in lines)
    registers = sum(1 for line in lines if line.startswith("cell\t") and REGISTER.match(line.split("\t")[2]))
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco patch: {cells} cells ({registers} registers, {len(copied)} copied from the top's logic), "
          f"written to {patch_path}")


if __name__ == "__main__":
    main()
