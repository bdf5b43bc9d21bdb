import json
import re
import sys
from collections import Counter, defaultdict

design_json, top = sys.argv[1], sys.argv[2]
module = json.load(open(design_json))["modules"][top]
cells = module["cells"]
problems = []

# ASYNCHRONOUS CONTROLS BY CELL TYPE
controls = {
    "$adff": [("ARST", "ARST_POLARITY")],
    "$adffe": [("ARST", "ARST_POLARITY")],
    "$adlatch": [("ARST", "ARST_POLARITY")],
    "$aldff": [("ALOAD", "ALOAD_POLARITY")],
    "$aldffe": [("ALOAD", "ALOAD_POLARITY")],
    "$dffsr": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")],
    "$dffsre": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")],
    "$dlatchsr": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")],
    "$sr": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")],
    "$memrd_v2": [("ARST", None)],
}
plain_storage = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff", "$memwr_v2", "$meminit", "$meminit_v2"}
storage_name = re.compile(r"dff|latch|^\$sr$|^\$mem|^\$_(DFF|DFFE|ALDFF|SDFF|DLATCH|SR)")

# The SRAM macros and the clock gate cells have no asynchronous clear. Any other kit cell is not judged here.
known_blackbox = re.compile(r"^(sky130_sram_\w+|sky130_fd_sc_hd__s?dlclkp_\d+)$")


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    return int(value, 2) if isinstance(value, str) else int(value)


def label(name):
    return name.replace("$driver$", "").lstrip("\\")


# NET DRIVERS
names = defaultdict(list)
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        names[bit].append(name)

inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

drivers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                drivers[bit] = (name, port, index)


# The first driver behind buffers and inverters, and whether an odd number of inverters lies between. The
# named net nearest to that driver is kept to name it in the report, since the driver's own net has no name.
nearest_names = defaultdict(set)


def source(bit):
    inverted = False
    nearest = []
    end = None
    for _ in range(10000):
        if isinstance(bit, str):
            end = ("const", bit)
            break
        nearest = [n for n in names.get(bit, []) if "$" not in n] or nearest
        if bit in inputs:
            end = ("port", inputs[bit])
            break
        if bit not in drivers:
            end = ("undriven", bit)
            break
        name, port, index = drivers[bit]
        cell = cells[name]
        kind = cell["type"]
        feed = cell["connections"].get("A", [])
        if kind in ("$buf", "$pos", "$not") and port == "Y":
            if index >= len(feed):
                signed = parameter(cell, "A_SIGNED")
                bit = feed[-1] if signed and feed else "0"
            else:
                bit = feed[index]
            inverted ^= kind == "$not"
        elif kind == "$logic_not" and len(feed) == 1 and index == 0:
            bit = feed[0]
            inverted = not inverted
        else:
            end = ("cell", name, port, index)
            break
    if end is None:
        end = ("loop", bit)
    nearest_names[end].update(nearest)
    return end, inverted


def net_bits(name):
    if name not in module["netnames"]:
        problems.append(f"net {name} not found")
        return None
    return module["netnames"][name]["bits"]


def describe(end, inverted=False):
    prefix = "inverted " if inverted else ""
    if end[0] == "port":
        return f"{prefix}pin {end[1]}"
    if end[0] == "const":
        return f"{prefix}constant {end[1]}"
    if end[0] == "cell":
        public = sorted(nearest_names[end], key=lambda n: (n.count("."), len(n), n))
        net = public[0] if public else label(end[1])
        return f"{prefix}{net} ({cells[end[1]]['type']} {label(end[1])})"
    return f"{prefix}{end[0]} {end[1]}"


# clock pin behind buffers and clock gates
def clock_of(cell):
    bits = cell["connections"].get("CLK")
    if not bits:
        return "none"
    end, _ = source(bits[0])
    while end[0] == "cell" and known_blackbox.match(cells[end[1]]["type"]) and end[2] == "GCLK":
        end, _ = source(cells[end[1]]["connections"]["CLK"][0])
    return end[1] if end[0] == "port" else describe(end)


# SYNCHRONISER CHAINS
# Each chain is a first stage that asserts asynchronously from its pins, then a stage that asserts on the clock.
# Both end in a test_mode multiplexer that passes the stage's input through.
test_mode = ("port", "test_mode")
first_stage_flops = {}
sync_outputs = {}
chains = [("u_rst_core", "u_rst_core_sync", ["rst_n"]),
          ("u_rst_ctrl", "u_rst_ctrl_sync", ["ctrl_rst_n"]),
          ("u_rst_both", "u_rst_both_sync", ["rst_n", "ctrl_rst_n"])]


def check_output_mux(stage):
    out_bits, in_bits, q_bits = (net_bits(f"{stage}.{n}") for n in ("rst_out_n", "rst_in_n", "sync_q"))
    if not (out_bits and in_bits and q_bits) or len(q_bits) != 2:
        problems.append(f"{stage}: rst_out_n, rst_in_n or a two-bit sync_q not found")
        return None
    end, inverted = source(out_bits[0])
    mux = cells.get(end[1]) if end[0] == "cell" else None
    if inverted or mux is None or mux["type"] != "$mux" or end[2] != "Y":
        problems.append(f"{stage}.rst_out_n is driven by {describe(end, inverted)}, not by the test_mode multiplexer")
        return None
    arms = [source(mux["connections"][pin][end[3]]) for pin in ("S", "A", "B")]
    if arms != [(test_mode, False), source(q_bits[1]), source(in_bits[0])]:
        problems.append(f"{stage}.rst_out_n is not test_mode ? rst_in_n : sync_q[1]")
    return end


def stage_flops(stage):
    ends = [source(bit) for bit in net_bits(f"{stage}.sync_q") or []]
    found = []
    for end, inverted in ends:
        if end[0] != "cell" or end[2] != "Q" or inverted:
            problems.append(f"{stage}.sync_q is not held by flops ({describe(end, inverted)})")
            return []
        found.append(end)
    return found


for first, second, pins in chains:
    first_out = check_output_mux(first)
    second_out = check_output_mux(second)
    if first_out is None or second_out is None:
        continue
    sync_outputs[second_out] = second

    # first stage: cleared asynchronously by its pins
    pin_source, _ = source(net_bits(f"{first}.rst_in_n")[0])
    if len(pins) == 1:
        pins_ok = pin_source == ("port", pins[0])
    else:
        gate = cells.get(pin_source[1]) if pin_source[0] == "cell" else None
        pins_ok = (gate is not None and gate["type"] in ("$or", "$logic_or")
                   and sorted(source(gate["connections"][p][0])[0][1] for p in ("A", "B")) == sorted(pins)
                   and not any(source(gate["connections"][p][0])[1] for p in ("A", "B")))
    if not pins_ok:
        problems.append(f"{first}.rst_in_n is {describe(pin_source)}, not {' | '.join(pins)}")
    for end in stage_flops(first):
        cell = cells[end[1]]
        if cell["type"] not in controls or cell["type"] == "$memrd_v2":
            problems.append(f"{first}.sync_q is held by a {cell['type']} with no asynchronous clear")
            continue
        first_stage_flops[end[1]] = (first, " | ".join(pins), pin_source)

    # second stage: no asynchronous control, fed by the first stage
    flops = stage_flops(second)
    for end in flops:
        if cells[end[1]]["type"] not in ("$dff", "$dffe"):
            problems.append(f"{second}.sync_q is held by a {cells[end[1]]['type']}, which asserts asynchronously")
    if len(flops) == 2:
        d_bits = [cells[end[1]]["connections"]["D"][end[3]] for end in flops]
        if source(d_bits[0]) != (first_out, False) or source(d_bits[1]) != (flops[0], False):
            problems.append(f"{second}.sync_q is not a shift register fed by {first}.rst_out_n")

# FLOPS WITH AN ASYNCHRONOUS CLEAR OR SET
counts = Counter()
clocks = defaultdict(Counter)
offenders = []
untraced = []
tied_off = 0
for name, cell in sorted(cells.items()):
    kind = cell["type"]
    if not kind.startswith("$"):
        if not known_blackbox.match(kind):
            untraced.append(f"{label(name)}: instance of {kind}, a cell that this check does not judge")
        continue
    if kind not in controls:
        if storage_name.search(kind) and kind not in plain_storage:
            untraced.append(f"{label(name)}: {kind}, a storage cell that this check does not judge")
        continue
    where = cell["attributes"].get("src", "")
    if kind == "$memrd_v2" and not parameter(cell, "CLK_ENABLE"):
        continue

    # a one-bit control governs the whole cell, a vector control one bit each
    governed = []
    for port, polarity_name in controls[kind]:
        polarity = parameter(cell, polarity_name) if polarity_name else 1
        bits = cell["connections"][port]
        width = parameter(cell, "WIDTH", 1) if len(bits) == 1 else 1
        governed += [(port, polarity, bit, width) for bit in bits]

    for port, polarity, bit, width in governed:
        end, inverted = source(bit)
        if end[0] == "const":
            if end[1] not in ("0", "1"):
                untraced.append(f"{label(name)} {port} ({where}): undefined constant")
            elif int(end[1]) ^ inverted == polarity:
                offenders.append((describe(end, inverted), width, f"{label(name)} {port} ({where}) is held active"))
            else:
                tied_off += width
            continue
        if end[0] in ("undriven", "loop"):
            untraced.append(f"{label(name)} {port} ({where}): {describe(end, inverted)}")
            continue
        if name in first_stage_flops:
            stage, pins, expected = first_stage_flops[name]
            if end == expected and not inverted and polarity == 0:
                key = f"{pins} (first stage {stage})"
                counts[key] += width
                clocks[key][clock_of(cell)] += width
            else:
                problems.append(f"{stage}.sync_q is cleared by {describe(end, inverted)}, not {pins} active low")
            continue
        if end in sync_outputs:
            key = f"{sync_outputs[end]}.rst_out_n"
            if polarity ^ inverted:
                offenders.append((key, width, f"{label(name)} {port} ({where}) is active while {key} is high"))
            else:
                counts[key] += width
                clocks[key][clock_of(cell)] += width
            continue
        offenders.append((describe(end, inverted), width, f"{label(name)} {port} ({where})"))

# REPORT
print(f"Reset tree of {top}")
print()
print("Flop bits with an asynchronous clear or set, by reset source:")
for key in sorted(counts):
    by_clock = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks[key].items()))
    print(f"  {key:48s} {counts[key]:6d}   ({by_clock})")
if tied_off:
    print(f"  {'control tied inactive':48s} {tied_off:6d}")
by_source = Counter()
for source_name, width, _ in offenders:
    by_source[source_name] += width
for key in sorted(by_source):
    print(f"  {key:48s} {by_source[key]:6d}   offending")

if problems:
    print()
    print("Synchroniser structure:")
    for line in dict.fromkeys(problems):
        print(f"  {line}")
if offenders:
    print()
    print("Offending flops by reset source:")
    for key in sorted(by_source):
        print(f"  {key}")
        for source_name, width, line in offenders:
            if source_name == key:
                print(f"    {line}, {width} bits")
if untraced:
    print()
    print("Not traced:")
    for line in untraced:
        print(f"  {line}")

print()
if problems or offenders or untraced:
    print(f"RESET TREE FAIL: {len(offenders)} offending flop cells, {len(untraced)} not traced, "
          f"{len(set(problems))} synchroniser faults")
    sys.exit(1)
print("RESET TREE PASS")
