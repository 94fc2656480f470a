import argparse
import re
import sys

RECORD = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\b.*\)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def fail(text):
    print(f"cell_activity: {text}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_activity(path, scope):
    """Return the time unit, the duration and the scope's net records."""
    wanted = scope.split("/")
    stack = []
    nets = {}
    timescale = None
    duration = None
    found = False
    in_net = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
                found = found or stack == wanted
            elif text == "(NET" or text == "(PORT":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = RECORD.match(text)
                if not match:
                    fail(f"{path}:{number}: unparsed record: {text}")
                if stack == wanted:
                    name = unescape(match.group(1))
                    nets[name] = tuple(int(value) for value in match.group(2, 3, 4, 5))
            elif text.startswith("(TIMESCALE "):
                timescale = text[len("(TIMESCALE "):-1]
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif text == "(SAIFILE" or HEADER.match(text):
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if timescale is None or duration is None or duration <= 0:
        fail(f"{path}: no time scale or duration")
    if not found or not nets:
        fail(f"{path}: no nets in scope {scope}")
    return timescale, duration, nets


def tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_cells(path):
    """Return the module name and, for each standard cell, its pins and nets."""
    words = tokens(path)
    if words[:1] != ["module"]:
        fail(f"{path}: does not start with a module")
    module = unescape(words[1])
    cells = []
    index = words.index(";") + 1
    while index < len(words) and words[index] != "endmodule":
        start = index
        while words[index] != ";":
            index += 1
        statement = words[start:index]
        index += 1
        if statement[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        if len(statement) < 3 or statement[2] != "(":
            fail(f"{path}: unparsed statement: {' '.join(statement[:12])}")
        master = statement[0]
        if not CELL.search(master):
            continue
        instance = unescape(statement[1])
        pins = []
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                fail(f"{path}: unparsed connection of {instance}: {' '.join(statement[position:position + 6])}")
            pin = statement[position + 1]
            close = statement.index(")", position + 2)
            net = statement[position + 3:close]
            position = close + 1
            if not net:
                continue
            if "{" in net:
                fail(f"{path}: concatenation on cell pin {instance}/{pin}")
            pins.append((pin, net))
        cells.append((instance, master, pins))
    if index >= len(words):
        fail(f"{path}: no endmodule")
    return module, cells


def net_name(net):
    if len(net) == 1:
        return unescape(net[0])
    if len(net) == 4 and net[1] == "[" and net[3] == "]":
        return f"{unescape(net[0])}[{net[2]}]"
    return None


def resolve(name, nets, drivers, depth=0):
    """Record of a net, or of the net behind the buffers and inverters that drive it."""
    record = nets.get(name)
    if record is not None or depth > 64 or name not in drivers:
        return record
    master, source = drivers[name]
    record = resolve(source, nets, drivers, depth + 1)
    if record is None or BUFFER.match(master):
        return record
    return (record[1], record[0], record[2], record[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-pct", type=float, default=99.0)
    parser.add_argument("--window-ps", type=int, nargs=2, required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    options = parser.parse_args()

    timescale, duration, nets = read_activity(options.activity, options.scope)
    if timescale != "1 ps" or duration != options.window_ps[1] - options.window_ps[0]:
        fail(f"{options.activity}: {duration} in units of {timescale}, not the window of "
             f"{options.window_ps[1] - options.window_ps[0]} ps")
    if options.clock not in nets:
        fail(f"{options.activity}: no activity of clock {options.clock} in {options.scope}")
    cycles = nets[options.clock][3] / 2.0
    expected = duration / options.period_ps
    if abs(cycles - expected) > max(1.0, 0.01 * expected):
        fail(f"{options.activity}: {cycles:.0f} cycles of {options.clock} in the window, not {expected:.0f}")
    module, cells = read_cells(options.netlist)
    if not cells:
        fail(f"{options.netlist}: no standard cells")

    # The activity file holds the nets of each module instance but no cell pins,
    # which the power analysis annotates, so each pin takes its net's record.
    # The simulator keeps one name for a net and the nets that buffers and
    # inverters drive from it, so those take their source's record (with the
    # levels swapped through an inverter). Delays are off, so the toggle
    # counts are equal.
    drivers = {}
    for instance, master, pins in cells:
        if BUFFER.match(master) or INVERTER.match(master):
            connections = dict(pins)
            if "A" in connections and "Y" in connections:
                drivers[net_name(connections["Y"])] = (master, net_name(connections["A"]))

    pins_total = 0
    pins_found = 0
    constants = 0
    missing = []
    body = []
    for instance, master, pins in cells:
        records = []
        for pin, net in pins:
            pins_total += 1
            if re.match(r"^\d+'[bB][01]$", net[0]) and len(net) == 1:
                constants += 1
                value = net[0][-1]
                records.append(f"({pin} (T0 {duration if value == '0' else 0}) "
                               f"(T1 {duration if value == '1' else 0}) (TX 0) (TC 0))")
                continue
            name = net_name(net)
            if name is None:
                fail(f"{options.netlist}: unparsed net on {instance}/{pin}: {' '.join(net)}")
            record = resolve(name, nets, drivers)
            if record is None:
                missing.append(f"{instance}/{pin} ({name})")
                continue
            pins_found += 1
            records.append(f"({pin} (T0 {record[0]}) (T1 {record[1]}) (TX {record[2]}) (TC {record[3]}))")
        if records:
            body.append(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(records) + "\n)\n)")

    if pins_total == 0:
        fail(f"{options.netlist}: no connected cell pins")
    share = 100.0 * (pins_found + constants) / pins_total
    print(f"cell_activity: {module} in {options.scope}: {len(cells)} cells, {pins_total} connected pins, "
          f"{pins_found} from nets, {constants} on constants, {len(missing)} without a record ({share:.2f}%)")
    for text in missing[:10]:
        print(f"cell_activity: no record for {text}")
    if share < options.min_pct:
        fail(f"only {share:.2f}% of the cell pins have activity, under {options.min_pct}%")

    with open(options.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n(INSTANCE {escape(module)}\n(NET\n")
        for name, record in sorted(nets.items()):
            out.write(f"({escape(name)} (T0 {record[0]}) (T1 {record[1]}) (TX {record[2]}) (TC {record[3]}))\n")
        out.write(")\n")
        out.write("\n".join(body))
        out.write("\n)\n)\n")
    with open(options.out + ".pins", "w") as out:
        out.write(f"cell_pins {pins_found + constants}\n")


if __name__ == "__main__":
    main()
