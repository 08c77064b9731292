#!/usr/bin/env python3
"""Write the routed top's netlist with an ECO's logic joined to its registers.

usage: eco_netlist.py BASE.v LOGIC.v PORTS.txt PREFIX OUT.v

BASE.v is the routed netlist, LOGIC.v the synthesized ECO logic (one flat
module), PORTS.txt ties each of its ports to a register pin of BASE.v, and
every cell and inner net of the logic is named PREFIX followed by its own
name. Prints the number of cells and register pins that were joined.
"""
import re
import sys

PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def bits(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{index}]" for index in range(high, low - 1, -1)]


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";") or line.strip().startswith("endmodule"):
            yield "".join(text)
            text = []
    if text:
        yield "".join(text)


def register_name(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return name.strip().split("$")[0]


def escaped(name):
    return f"\\{name} "


def main():
    base_path, logic_path, ports_path, prefix, out_path = sys.argv[1:6]

    # directions of the logic's ports
    logic_lines = open(logic_path).read().splitlines(keepends=True)
    direction = {}
    for text in statements(logic_lines):
        words = text.replace(";", " ").split()
        if words and words[0] in ("input", "output"):
            width = words[1] if words[1].startswith("[") else ""
            for name in words[2 if width else 1:]:
                direction[name.strip(",")] = words[0]

    # port bits to register pins
    inputs = {}
    outputs = {}
    for line in open(ports_path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        port, pin, register = line.split()
        port_bits, register_bits = bits(port), bits(register)
        if len(port_bits) != len(register_bits):
            sys.exit(f"width differs: {line}")
        for port_bit, register_bit in zip(port_bits, register_bits):
            if port.split("[")[0] not in direction:
                sys.exit(f"the logic has no port {port}")
            target = outputs if direction[port.split("[")[0]] == "output" else inputs
            target[port_bit] = (register_bit, pin)

    widths = {}
    for text in statements(logic_lines):
        words = text.replace(";", " ").split()
        if words and words[0] in ("input", "output"):
            width = words[1] if words[1].startswith("[") else ""
            for name in words[2 if width else 1:]:
                widths[name.strip(",")] = bits(name.strip(",") + width)
    for name, port_bits in widths.items():
        unmapped = [bit for bit in port_bits if bit not in inputs and bit not in outputs]
        if unmapped:
            sys.exit(f"ports of the logic without a register pin: {', '.join(unmapped[:8])}")

    # the logic's cells
    cells = []
    inner = set()
    for text in statements(logic_lines):
        words = text.split()
        if len(words) < 3 or words[0] in ("module", "input", "output", "wire", "endmodule", "/*", "assign"):
            if words and words[0] == "assign":
                sys.exit("the logic has an assign, which this script does not join")
            continue
        master, instance = words[0], words[1]
        pins = PIN.findall(text)
        cells.append((master, instance.lstrip("\\").strip(), pins))
        for _, net in pins:
            net = net.strip()
            if net not in inputs and net not in outputs:
                inner.add(net)

    # register pins of the routed netlist
    wanted = {}
    for port_bit, (register, pin) in list(inputs.items()) + list(outputs.items()):
        wanted.setdefault(register, set()).add(pin)
    base_lines = open(base_path).read().splitlines(keepends=True)
    found = {}
    for text in statements(base_lines):
        words = text.split()
        if len(words) < 3:
            continue
        register = register_name(words[1])
        if register in wanted:
            if register in found:
                sys.exit(f"two cells for register {register}")
            found[register] = dict((pin, net) for pin, net in PIN.findall(text))
    missing = sorted(set(wanted) - set(found))
    if missing:
        sys.exit(f"registers not in {base_path}: {', '.join(missing[:8])}")

    net_of = {}
    for port_bit, (register, pin) in inputs.items():
        if pin not in found[register]:
            sys.exit(f"{register} has no pin {pin}")
        net_of[port_bit] = found[register][pin]
    rewired = {}
    for port_bit, (register, pin) in outputs.items():
        net = escaped(prefix + port_bit)
        net_of[port_bit] = net
        rewired[register] = (pin, net)
    for net in inner:
        net_of[net] = escaped(prefix + net)

    # write the joined netlist
    unused = [port for port in list(inputs) + list(outputs) if port not in
              {net.strip() for _, _, pins in cells for _, net in pins}]
    if unused:
        sys.exit(f"ports of the logic that no cell uses: {', '.join(unused[:8])}")
    out = open(out_path, "w")
    declared = False
    for text in statements(base_lines):
        words = text.split()
        if not declared and words and words[0] == "wire":
            for net in sorted(set(net_of[port] for port in outputs) | {net_of[net] for net in inner}):
                out.write(f"  wire {net};\n")
            declared = True
        if words and words[0] == "endmodule":
            for master, instance, pins in cells:
                connections = ", ".join(f".{pin}({net_of[net.strip()]})" for pin, net in pins)
                out.write(f"  {master} {escaped(prefix + instance)} ({connections});\n")
            out.write(text)
            continue
        if len(words) >= 3 and register_name(words[1]) in rewired:
            pin, net = rewired[register_name(words[1])]
            text, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)" % pin, lambda _: f".{pin}({net})", text)
            if count != 1:
                sys.exit(f"pin {pin} of {words[1]} not rewired")
        out.write(text)
    if not declared:
        sys.exit("no wire declaration in the routed netlist")
    print(f"joined {len(cells)} cells, {len(outputs)} register pins taken over, {len(inputs)} nets read")


if __name__ == "__main__":
    main()
