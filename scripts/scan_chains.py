#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(
    description="Trace the scan chains of a placed or routed netlist and write their lengths and inversions.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True, help="module of the level")
parser.add_argument("--cells", nargs="+", required=True, help="cell models, for the output pins of each cell")
parser.add_argument("--block", action="append", default=[],
                    help="MODULE=CHAINS.json: a hardened block whose chains were traced before")
parser.add_argument("--json", required=True, help="chain table to write")
parser.add_argument("--package", required=True, help="SystemVerilog package to write for the testbench")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"scan chains: {arguments.netlist}: {message}")


# CELL OUTPUT PINS
# Every threshold voltage has the pins of the RVT model.
cell_outputs = {}
for path in arguments.cells:
    with open(path) as models:
        text = models.read()
    for match in re.finditer(r"^module\s+(\w+?)(?:_ASAP7_75t_\w+)?\s*\((.*?)^endmodule", text, re.M | re.S):
        outputs = set()
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                       match.group(2), re.M):
            outputs.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
        cell_outputs[match.group(1)] = outputs

blocks = {}
for entry in arguments.block:
    module, _, path = entry.partition("=")
    with open(path) as table:
        blocks[module] = json.load(table)


def cell_kind(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# NETLIST
with open(arguments.netlist) as source:
    text = source.read()
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
module_match = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
if not module_match:
    fail(f"no module {arguments.top}")
body = module_match.group(1)

token_pattern = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{},]")

# Declared ranges, for whole-bus references.
ranges = {}
directions = {}
for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?);", body, re.M | re.S):
    kind, msb, lsb, names = match.groups()
    for name in names.split(","):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        if not name:
            continue
        if msb is not None:
            ranges[name] = (int(msb), int(lsb))
        if kind != "wire":
            directions[name] = kind


def expand(name):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def bits_of(expression):
    """Net bits of a connection, most significant first; constants give None."""
    bits = []
    tokens = token_pattern.findall(expression)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in "{},":
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            continue
        name = token[1:] if token.startswith("\\") else token
        if index < len(tokens) and tokens[index].startswith("["):
            select = tokens[index].strip("[] ")
            index += 1
            if ":" in select:
                msb, lsb = (int(value) for value in select.split(":"))
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{int(select)}]")
        else:
            bits.extend(expand(name))
    return bits


def pin_bits(cell, pin, count):
    if cell in blocks and pin in blocks[cell]["ranges"]:
        msb, lsb = blocks[cell]["ranges"][pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
    else:
        names = [pin] if count == 1 else [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]
    if len(names) != count:
        fail(f"pin {pin} of {cell} has {len(names)} bits and is given {count}")
    return names


instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

cells = {}
connections = {}
driver = {}
for name, direction in directions.items():
    if direction == "input":
        for bit in expand(name):
            driver[bit] = ("port", bit)

for match in instance_pattern.finditer(body):
    cell, name, pins = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    if name.startswith("\\"):
        name = name[1:]
    cells[name] = cell
    kind = cell_kind(cell)
    pin_map = {}
    for pin, expression in connection_pattern.findall(pins):
        nets = bits_of(expression)
        if not nets:
            continue
        for pin_bit, net in zip(pin_bits(cell, pin, len(nets)), nets):
            pin_map[pin_bit] = net
            is_output = (pin in cell_outputs.get(kind, ())) or \
                        (cell in blocks and pin in blocks[cell]["outputs"])
            if is_output and net is not None:
                if net in driver:
                    fail(f"net {net} has two drivers: {driver[net]} and {name}.{pin_bit}")
                driver[net] = (name, pin_bit)
    connections[name] = pin_map

# A continuous assignment acts as a buffer.
for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M | re.S):
    targets = bits_of(match.group(1))
    sources = bits_of(match.group(2))
    if len(targets) != len(sources):
        fail(f"assignment of {len(sources)} bits to {len(targets)}: {match.group(0).strip()}")
    for target, source in zip(targets, sources):
        if target in driver:
            fail(f"net {target} has two drivers: {driver[target]} and an assignment")
        driver[target] = ("assign", source)

if not cells:
    fail("no cell instances read")


# CHAINS
# Each chain is walked back from its scan output, through buffers and
# inverters, flop by flop, to the scan input it starts from.
def is_scan_flop(cell):
    return re.match(r"SDFHx\d", cell_kind(cell)) is not None


def is_sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell_kind(cell)) is not None


outputs = [bit for bit in expand("scan_out")] if "scan_out" in directions else []
if not outputs:
    fail("no scan_out port")
outputs.sort(key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))

chains = []
used_flops = {}
used_segments = {}
for chain, output in enumerate(outputs):
    net = output
    length = 0
    inverted = 0
    flops = []
    visited = set()
    while True:
        if net is None:
            fail(f"chain {chain} reaches a constant")
        if net in visited:
            fail(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net not in driver:
            fail(f"chain {chain}: net {net} has no driver that the trace knows")
        instance, pin = driver[net]
        if instance == "port":
            start = pin
            break
        if instance == "assign":
            net = pin
            continue
        cell = cells[instance]
        kind = cell_kind(cell)
        if re.match(r"(BUF|HB\d|CKBUF)", kind) and pin == "Y":
            net = connections[instance].get("A")
        elif re.match(r"(INV|CKINV)", kind) and pin == "Y":
            inverted ^= 1
            net = connections[instance].get("A")
        elif is_scan_flop(cell) and pin == "QN":
            if instance in used_flops:
                fail(f"flop {instance} is on chains {used_flops[instance]} and {chain}")
            used_flops[instance] = chain
            flops.append(instance)
            length += 1
            inverted ^= 1
            net = connections[instance].get("SI")
        elif cell in blocks and pin.startswith("scan_out["):
            index = int(pin[len("scan_out["):-1])
            segment = blocks[cell]["chains"][index]
            key = (instance, index)
            if key in used_segments:
                fail(f"chain {index} of {instance} is on chains {used_segments[key]} and {chain}")
            used_segments[key] = chain
            flops.append(f"{instance}/chain {index}")
            length += segment["length"]
            inverted ^= segment["invert"]
            net = connections[instance].get(f"scan_in[{index}]")
        else:
            fail(f"chain {chain} meets {cell} {instance} (pin {pin}), which is neither a buffer, an inverter "
                 "nor a scan flop's QN")
    if start != f"scan_in[{chain}]":
        fail(f"scan_out[{chain}] traces back to {start}")
    flops.reverse()
    chains.append({"index": chain, "length": length, "invert": inverted,
                   "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                   "elements": len(flops)})

# Every flop and every block chain must lie on exactly one chain.
stray = sorted(name for name, cell in cells.items() if is_sequential(cell) and name not in used_flops)
if stray:
    fail(f"{len(stray)} flops lie on no chain, for example {stray[:5]}")
for instance, cell in cells.items():
    if cell in blocks:
        for index in range(len(blocks[cell]["chains"])):
            if (instance, index) not in used_segments:
                fail(f"chain {index} of {instance} lies on no chain")

table = {
    "netlist": arguments.netlist,
    "top": arguments.top,
    "flops": len(used_flops) + sum(blocks[cells[instance]]["chains"][index]["length"]
                                   for instance, index in used_segments),
    "chains": chains,
    "ranges": {name: list(value) for name, value in ranges.items() if name in directions},
    "outputs": sorted(name for name, direction in directions.items() if direction == "output"),
}
with open(arguments.json, "w") as out:
    json.dump(table, out, indent=1)

lengths = [chain["length"] for chain in chains]
with open(arguments.package, "w") as out:
    out.write(f"// Generated by scripts/scan_chains.py from {arguments.netlist}; do not edit.\n")
    out.write("package jec_scan_chains_pkg;\n")
    out.write(f"  localparam int CHAINS = {len(chains)};\n")
    out.write(f"  localparam int LONGEST = {max(lengths)};\n")
    out.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};\n")
    out.write("  localparam bit INVERT [CHAINS] = '{" +
              ", ".join(f"1'b{chain['invert']}" for chain in chains) + "};\n")
    out.write("endpackage\n")

for chain in chains:
    print(f"chain {chain['index']:2d}: {chain['length']:5d} flops, output "
          f"{'inverted' if chain['invert'] else 'true'}, {chain['first']} ... {chain['last']}")
print(f"{len(chains)} chains, {table['flops']} flops, longest {max(lengths)}")
