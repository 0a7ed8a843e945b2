import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

# Agreement of a model with the block timed as the model was written, 2.5% of the sample clock period in each
# kit's time unit. write_timing_model sets the SDC's derates aside (OpenSTA, MakeTimingModel::saveSdc), so the
# block is timed without them for this comparison; the derates' share is a separate figure.
TOLERANCE = {"asap7": 25.0, "sg13g2": 0.15}
UNIT = {"asap7": "ps", "sg13g2": "ns"}


def read(path):
    with open(path) as stream:
        return stream.read()


def header(text):
    found = re.search(r"^module\s+braintree_hsc\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        return None, []
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        ports.append((direction, name, None if msb == "" else (int(msb), int(lsb))))
    return found.group(1), ports


def statements(text):
    body = text[text.find(");") + 2:]
    cells = 0
    supplies = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        cells += 1
        if re.search(r"\.VDD\s*\(", statement) and re.search(r"\.VSS\s*\(", statement):
            supplies += 1
    return cells, supplies


def netlists(plain_path, power_path, work):
    plain = read(plain_path)
    power = read(power_path)
    _, ports = header(plain)
    _, power_ports = header(power)
    if not ports:
        print(f"FAIL netlist: no module braintree_hsc with ports in {plain_path}")
        return 1
    bits = []
    for direction, name, span in ports:
        if span is None:
            bits.append((direction, name))
        else:
            high, low = span
            for index in range(min(high, low), max(high, low) + 1):
                bits.append((direction, f"{name}[{index}]"))
    cells, _ = statements(plain)
    power_cells, powered = statements(power)
    supplies = sorted(name for direction, name, _ in power_ports if direction == "inout")
    print(f"figure netlist: {len(ports)} ports, {len(bits)} port bits, {cells} instances")
    print(f"figure netlist with supplies: {len(power_ports)} ports (supplies {' '.join(supplies) or 'none'}), "
          f"{power_cells} instances, {powered} with both VDD and VSS connected")
    status = 0
    if supplies == ["VDD", "VSS"] and len(power_ports) == len(ports) + 2:
        print("pass netlist with supplies: the signal ports and VDD and VSS")
    else:
        print("FAIL netlist with supplies: the ports are not the signal ports plus VDD and VSS")
        status = 1
    if cells == power_cells == powered:
        print(f"pass netlists: the same {cells} instances, each with its supply pins in the second")
    else:
        print(f"FAIL netlists: {cells} and {power_cells} instances, {powered} with both supply pins")
        status = 1

    with open(f"{work}/ports.txt", "w") as stream:
        for direction, name in bits:
            stream.write(f"{name} {direction}\n")
    declarations = "\n".join(f"  {direction} {'' if span is None else f'[{span[0]}:{span[1]}] '}{name};"
                             for direction, name, span in ports)
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    names = ", ".join(name for _, name, _ in ports)
    with open(f"{work}/wrapper.v", "w") as stream:
        stream.write(f"module braintree_hsc_top ({names});\n{declarations}\n\n"
                     f"  braintree_hsc u_block (\n{connections}\n  );\nendmodule\n")
    return status


def figures(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            kind, port, clock, value = line.split()
            found[(kind, port)] = (clock, float(value))
    return found


def compare(kit, corner, model_path, block_path, variant=""):
    model = figures(model_path)
    block = figures(block_path)
    tolerance = TOLERANCE[kit]
    unit = UNIT[kit]
    status = 0
    if variant == "driven":
        return compare_driven(corner, model, block, unit)
    if variant == "derated":
        return compare_derated(corner, model, block, unit)
    if variant:
        print(f"FAIL {corner}: unknown comparison {variant}")
        return 1
    for kind, label in (("setup", "input setup"), ("output", "clock to output")):
        keys = sorted(key for key in block if key[0] == kind)
        missing = [key[1] for key in keys if key not in model]
        if not keys:
            print(f"FAIL {corner} {label}: the block has no timed port")
            status = 1
            continue
        if missing:
            print(f"FAIL {corner} {label}: the model has no arc for {len(missing)} ports, first {missing[0]}")
            status = 1
        pairs = [(key[1], model[key], block[key]) for key in keys if key in model]
        wrong_clock = [port for port, (model_clock, _), (block_clock, _) in pairs if model_clock != block_clock]
        if wrong_clock:
            print(f"FAIL {corner} {label}: {len(wrong_clock)} arcs on another clock than the block's, first {wrong_clock[0]}")
            status = 1
        if not pairs:
            continue
        port, worst_model, worst_block = max(pairs, key=lambda pair: abs(pair[1][1] - pair[2][1]))
        difference = worst_model[1] - worst_block[1]
        text = (f"{corner} {label}: {len(pairs)} ports, largest difference {difference:+.4g} {unit} at {port} "
                f"(model {worst_model[1]:.4g}, block {worst_block[1]:.4g}), tolerance {tolerance:g} {unit}")
        if abs(difference) <= tolerance:
            print(f"pass {text}")
        else:
            print(f"FAIL {text}")
            status = 1
        extreme = max(pairs, key=lambda pair: pair[2][1])
        print(f"figure {corner} {label}: longest at {extreme[0]}, model {extreme[1][1]:.4g} {unit}, block {extreme[2][1]:.4g} {unit}")

    # The model has one delay per arc, its longest path, so a hold check at the top sees no shorter one.
    shortest = [(key[1], block[key][1], model[("output", key[1])][1]) for key in block
                if key[0] == "output_min" and ("output", key[1]) in model]
    if shortest:
        port, low, high = min(shortest, key=lambda entry: entry[1] - entry[2])
        print(f"figure {corner} clock to output, shortest path: {low:.4g} {unit} at {port}, "
              f"{high - low:.4g} {unit} under the model's {high:.4g} {unit}")
    return status


# With the port driver the model has no slew to follow, so the difference is a figure, not a check.
def compare_driven(corner, model, block, unit):
    for kind, label in (("setup", "input setup"), ("output", "clock to output")):
        pairs = [(key[1], model[key][1], block[key][1]) for key in block if key[0] == kind and key in model]
        if not pairs:
            print(f"FAIL {corner} {label} with the port driver: no port timed in both")
            return 1
        port, modelled, timed = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
        print(f"figure {corner} {label} with the port driver: largest difference {modelled - timed:+.4g} {unit} "
              f"at {port} (model {modelled:.4g}, block {timed:.4g})")
    return 0


# With the SDC's derates the block reads later than the model, which has none. The difference is the share of
# on-chip variation that the chip must add where it times the model, a figure for the integration notes.
def compare_derated(corner, model, block, unit):
    for kind, label in (("setup", "input setup"), ("output", "clock to output")):
        pairs = [(key[1], model[key][1], block[key][1]) for key in block if key[0] == kind and key in model]
        if not pairs:
            print(f"FAIL {corner} {label} with the derates: no port timed in both")
            return 1
        port, modelled, timed = max(pairs, key=lambda pair: pair[2] - pair[1])
        print(f"figure {corner} {label} with the derates: the block reads up to {timed - modelled:+.4g} {unit} "
              f"over the model, at {port} (model {modelled:.4g}, block {timed:.4g})")
    return 0


# Moves every setup value of one input pin of a Liberty model by AMOUNT, a planted defect.
def shift_setup(path, name, amount):
    text = read(path)
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"pin {name} not found in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    count = 0

    def shifted(timing):
        nonlocal count
        if not re.search(r"timing_type\s*:\s*setup_", timing.group(0)):
            return timing.group(0)

        def moved(value):
            nonlocal count
            count += 1
            return f'values("{float(value.group(1)) + float(amount):.5f}")'
        return re.sub(r'values\("([-+0-9.eE]+)"\)', moved, timing.group(0))
    body = re.sub(r"timing\(\)\s*\{.*?\n      \}", shifted, body, flags=re.S)
    if not count:
        sys.exit(f"pin {name} has no setup value in {path}")
    with open(path, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"{count} setup values of {name} moved by {amount}")
    return 0


def drop_pin(path, name):
    text = read(path)
    if path.endswith(".lef"):
        pattern = re.compile(r"^\s*PIN " + re.escape(name) + r"\s*$.*?^\s*END " + re.escape(name) + r"\s*$\n?", re.S | re.M)
        text, count = pattern.subn("", text, count=1)
    else:
        start = text.find(f'pin("{name}")')
        count = 0
        if start >= 0:
            depth = 0
            end = text.index("{", start)
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            text = text[:start] + text[end:]
            count = 1
    if not count:
        sys.exit(f"pin {name} not found in {path}")
    with open(path, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    action = {"netlists": netlists, "compare": compare, "drop-pin": drop_pin, "shift-setup": shift_setup}[command]
    sys.exit(action(*arguments))
