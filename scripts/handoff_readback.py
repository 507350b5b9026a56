# Read-back of the hand-off views for what the sign-off command does not compare
# Usage: python3 scripts/handoff_readback.py HANDOFF BANK_FINAL_DEF [TOP_FINAL_DEF]
# Without the top's DEF only the partition's views are read.

import os
import re
import subprocess
import sys
import traceback

import klayout.db as kdb

LEVELS = ("gsu_bank", "gsu")
CORNERS = ("ss", "tt", "ff")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"gsu_bank": ["clk"], "gsu": ["clk", "hclk"]}

# macros of the specification: the queue's five in the top, eight in each of the four partitions
MACROS = {"gsu": {"fakeregfile_64x64": 5, "gsu_bank": 4}, "gsu_bank": {"fakeregfile_128x64": 8}}
SRAMS_IN_ALL = 37

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check(name, function, *arguments):
    try:
        function(name, *arguments)
    except Exception as error:
        report(name, False, f"could not run ({error.__class__.__name__}: {error})")
        traceback.print_exc(limit=2, file=sys.stdout)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist ports
def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    end = text.index("endmodule", start.end())
    ports = {}
    buses = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text[start.end():end], re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is not None:
                buses[name] = (int(msb), int(lsb))
            for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction.upper()
    if not ports:
        raise ValueError(f"no port declarations in module {module} of {path}")
    return ports, buses


# LEF pins of one macro
def lef_pins(path, macro):
    pins = {}
    current = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": None, "use": "SIGNAL", "shapes": 0}
        elif current and words[:2] == ["END", current]:
            current = None
        elif current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1]
        elif current and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif current and words[0] in ("RECT", "POLYGON"):
            pins[current]["shapes"] += 1
    if not inside:
        raise ValueError(f"no MACRO {macro} in {path}")
    return pins


def widths(names):
    found = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            found.setdefault(match.group(1), []).append(int(match.group(2)))
    return {bus: (max(indices), min(indices), len(indices)) for bus, indices in found.items()}


def compare_ports(name, view, ports, buses, pins):
    problems = []
    signal = {pin: data for pin, data in pins.items() if pin not in SUPPLIES}
    for bit, direction in sorted(ports.items()):
        if bit not in signal:
            problems.append(f"{bit} missing")
        elif signal[bit]["direction"] != direction:
            problems.append(f"{bit} is {signal[bit]['direction']} against {direction}")
    for pin in sorted(set(signal) - set(ports)):
        problems.append(f"{pin} is no port of the netlist")
    view_widths = widths(signal)
    for bus, (msb, lsb) in sorted(buses.items()):
        width = abs(msb - lsb) + 1
        got = view_widths.get(bus)
        if got != (max(msb, lsb), min(msb, lsb), width):
            problems.append(f"{bus} is {got and f'[{got[0]}:{got[1]}], {got[2]} bits'} against [{msb}:{lsb}]")
    if problems:
        report(name, False, f"{len(problems)} differences in {view}: " + "; ".join(problems[:8]))
    else:
        report(name, True, f"{len(ports)} port bits in {len(buses)} buses and {len(ports) - sum(abs(m - l) + 1 for m, l in buses.values())} scalars, names, directions and widths alike")


def check_lef(name, level, handoff):
    ports, buses = netlist_ports(f"{handoff}/{level}/{level}.v", level)
    pins = lef_pins(f"{handoff}/{level}/{level}.lef", level)
    empty = [pin for pin, data in pins.items() if data["shapes"] == 0]
    if empty:
        report(f"{name}/shapes", False, f"pins without a shape: {' '.join(sorted(empty)[:8])}")
    supplies = {pin: pins.get(pin, {}).get("use") for pin in SUPPLIES}
    if supplies != SUPPLIES:
        report(f"{name}/supplies", False, f"supply pins {supplies} against {SUPPLIES}")
    compare_ports(name, f"{level}.lef", ports, buses, pins)


# Liberty pins of the one cell, with the bus types resolved
def liberty_pins(path, cell):
    text = open(path).read()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    start = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        raise ValueError(f"no cell {cell} in {path}")
    pins = {}
    tree_paths = {}
    checks = {}
    depth = 1
    position = start.end()
    group = None
    bit = None
    for token in re.finditer(r'(\{|\}|(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)|direction\s*:\s*(\w+)|bus_type\s*:\s*"?(\w+)"?|timing_type\s*:\s*(\w+))', text[position:]):
        whole, opener_name, direction, bus_type, timing_type = token.group(0), token.group(2), token.group(3), token.group(4), token.group(5)
        if whole == "{":
            depth += 1
        elif whole == "}":
            depth -= 1
            if depth == 0:
                break
            if group and depth == 1:
                group = None
            if bit and depth == 2:
                bit = None
        elif opener_name and depth == 1:
            group = {"name": opener_name, "bus": whole.startswith("bus"), "direction": None, "type": None}
            pins[opener_name] = group
        elif opener_name and depth == 2 and group and group["bus"]:
            bit = opener_name
        elif direction and group and depth == 2 and group["direction"] is None:
            group["direction"] = direction.upper()
        elif bus_type and group and depth == 2:
            group["type"] = bus_type
        elif timing_type and group and timing_type.endswith("clock_tree_path"):
            tree_paths.setdefault(group["name"], set()).add(timing_type)
        elif timing_type and group and timing_type.startswith(("setup_", "hold_")):
            checks.setdefault(bit or group["name"], set()).add(timing_type.split("_")[0])
    expanded = {}
    for pin_name, data in pins.items():
        if data["bus"]:
            msb, lsb = types[data["type"]]
            for bit in bits(pin_name, msb, lsb):
                expanded[bit] = {"direction": data["direction"]}
        else:
            expanded[pin_name] = {"direction": data["direction"]}
    return expanded, tree_paths, checks


# The functional model is LEVEL_CORNER.lib and the scan shift model LEVEL_shift_CORNER.lib. Only
# the shift model times scan_en, which the functional constraints hold at 0 (the unit's make scan_in
# false as well), so each scan input of the shift model must have a setup and a hold check.
def check_liberty(name, level, handoff):
    ports, buses = netlist_ports(f"{handoff}/{level}/{level}.v", level)
    scan_inputs = [port for port in ports if port == "scan_en" or port.startswith("scan_in[")]
    for mode in ("func", "shift"):
        for corner in CORNERS:
            model = corner if mode == "func" else f"shift_{corner}"
            path = f"{handoff}/{level}/{level}_{model}.lib"
            pins, tree_paths, checks = liberty_pins(path, level)
            compare_ports(f"{name}/{model}", os.path.basename(path), ports, buses, pins)
            missing = [clock for clock in CLOCKS[level]
                       if tree_paths.get(clock) != {"min_clock_tree_path", "max_clock_tree_path"}]
            report(f"{name}/{model}/insertion", not missing,
                   f"no min and max clock tree path on {' '.join(missing)}" if missing
                   else f"min and max clock tree path on {' '.join(CLOCKS[level])}")
            if mode == "shift":
                unchecked = [port for port in scan_inputs if checks.get(port) != {"setup", "hold"}]
                report(f"{name}/{model}/scan_checks", bool(scan_inputs) and not unchecked,
                       f"no setup and hold check on {len(unchecked)} of {len(scan_inputs)} scan inputs: "
                       f"{' '.join(unchecked[:4])}" if unchecked or not scan_inputs
                       else f"setup and hold checks on all {len(scan_inputs)} scan inputs")


# The SDC must stand alone: no file of the flow or of the sign-off command, and every name found.
STAND_ALONE = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|::env|/opt/signoff", re.M)
LIBRARY_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz",
                  "SEQ": "220123.lib"}
MACRO_LIBERTY = {"gsu_bank": ["{nldm}/fakeregfile_128x64.lib"],
                 "gsu": ["{nldm}/fakeregfile_64x64.lib", "{handoff}/gsu_bank/gsu_bank_ss.lib"]}


def check_sdc(name, level, handoff):
    files = sorted(f"{handoff}/{level}/{level}_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS)
    leaning = [os.path.basename(path) for path in files if STAND_ALONE.search(open(path).read())]
    if leaning:
        report(f"{name}/stand_alone", False, f"{' '.join(leaning)} source or call the flow's or the sign-off command's files")
    nldm = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lib/NLDM"
    script = [f"read_liberty {nldm}/asap7sc7p5t_{group}_{flavour}_SS_nldm_{release}"
              for flavour in ("RVT", "LVT", "SLVT") for group, release in LIBRARY_GROUPS.items()]
    script += [f"read_liberty {path.format(nldm=nldm, handoff=handoff)}" for path in MACRO_LIBERTY[level]]
    script += [f"read_verilog {handoff}/{level}/{level}.v", f"link_design {level}"]
    script += [f"read_sdc {path}" for path in files]
    script += ['puts "sdc files read"']
    session = f"{handoff}/logs/{level}_sdc_read.tcl"
    with open(session, "w") as channel:
        channel.write("\n".join(script) + "\n")
    run = subprocess.run(["sta", "-no_splash", "-exit", session], capture_output=True, text=True, timeout=900)
    output = run.stdout + run.stderr
    with open(f"{handoff}/logs/{level}_sdc_read.log", "w") as channel:
        channel.write(output)
    # The kit's own Liberty gives some output pins timing groups (STA-1212), which says nothing of the SDC.
    complaints = [line for line in output.splitlines()
                  if re.match(r"(Warning|Error)", line) and not line.startswith("Warning 1212")]
    passed = run.returncode == 0 and "sdc files read" in output and not complaints
    report(name, passed, f"{len(files)} files read on the netlist without a warning" if passed else
           f"exit {run.returncode}, {len(complaints)} warnings or errors: " + "; ".join(complaints[:4]))


# macro placements of the final DEF, in microns
def def_macros(path, masters):
    placed = []
    units = None
    inside = False
    entry = ""
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END COMPONENTS"):
            break
        entry += " " + line.strip()
        if not entry.rstrip().endswith(";"):
            continue
        words = entry.split()
        entry = ""
        if len(words) > 2 and words[0] == "-" and words[2] in masters:
            at = words.index("(")
            placed.append((words[1].replace("\\", ""), words[2], float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4]))
    if units is None or not inside:
        raise ValueError(f"no UNITS or COMPONENTS in {path}")
    return placed


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE of {macro} in {path}")


# The GDS origin of a macro placed at DEF location (x, y) with orientation, from its size.
ORIENTATIONS = {"N": (0, False, 0, 0), "S": (180, False, 1, 1), "FN": (180, True, 1, 0), "FS": (0, True, 0, 1)}


def expected_trans(x, y, orientation, width, height):
    if orientation not in ORIENTATIONS:
        raise ValueError(f"orientation {orientation} is not handled")
    angle, mirror, add_width, add_height = ORIENTATIONS[orientation]
    return (round(angle), mirror, round(x + add_width * width, 4), round(y + add_height * height, 4))


def gds_instances(cell, masters):
    found = {}
    for instance in cell.each_inst():
        master = instance.cell.name
        if master not in masters:
            continue
        array = instance.cell_inst
        for a in range(max(array.na, 1)):
            for b in range(max(array.nb, 1)):
                trans = instance.dcplx_trans
                shift = kdb.DVector(array.da.x * a + array.db.x * b, array.da.y * a + array.db.y * b) if array.is_regular_array() else kdb.DVector()
                key = (round(trans.angle) % 360, trans.is_mirror(),
                       round(trans.disp.x + shift.x, 4), round(trans.disp.y + shift.y, 4))
                found.setdefault(master, []).append(key)
    return found


def check_gds_level(name, level, cell, definition, sizes):
    masters = set(MACROS[level])
    placed = def_macros(definition, masters)
    found = gds_instances(cell, masters)
    problems = []
    for master, count in MACROS[level].items():
        in_def = [entry for entry in placed if entry[1] == master]
        in_gds = list(found.get(master, []))
        if len(in_def) != count:
            problems.append(f"{len(in_def)} {master} in the DEF against {count}")
        for instance, _, x, y, orientation in in_def:
            key = expected_trans(x, y, orientation, *sizes[master])
            matches = in_gds.count(key)
            if matches != 1:
                problems.append(f"{instance} ({master} at {x:.3f} {y:.3f} {orientation}) placed {matches} times")
            while key in in_gds:
                in_gds.remove(key)
        for key in in_gds:
            problems.append(f"{master} at {key[2]} {key[3]} is no instance of the DEF")
    counts = ", ".join(f"{len(found.get(master, []))} {master}" for master in MACROS[level])
    report(name, not problems, "; ".join(problems[:8]) if problems else f"{counts}, each once at its DEF place and orientation")
    return found


def shape_summary(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        children[instance.cell.name] = children.get(instance.cell.name, 0) + instance.size()
    return cell.dbbox(), shapes, children


def check_gds(name, handoff, bank_def, top_def):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = {master: lef_size(f"{flow_home}/platforms/asap7/lef/{master}.lef", master)
             for master in ("fakeregfile_64x64", "fakeregfile_128x64")}
    sizes["gsu_bank"] = lef_size(f"{handoff}/gsu_bank/gsu_bank.lef", "gsu_bank")

    bank_layout = kdb.Layout()
    bank_layout.read(f"{handoff}/gsu_bank/gsu_bank.gds")
    bank_tops = [cell.name for cell in bank_layout.top_cells()]
    if bank_tops != ["gsu_bank"]:
        report(f"{name}/top_cell", False, f"partition top cells {bank_tops} against gsu_bank")
        return
    check_gds_level(f"{name}/partition", "gsu_bank", bank_layout.cell("gsu_bank"), bank_def, sizes)
    if top_def is None:
        return

    top_layout = kdb.Layout()
    top_layout.read(f"{handoff}/gsu/gsu.gds")
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != ["gsu"]:
        report(f"{name}/top_cell", False, f"top cells {tops} against gsu")
        return
    found = check_gds_level(f"{name}/top", "gsu", top_layout.cell("gsu"), top_def, sizes)

    # The partition must stand in the top's GDS as its whole layout, not as an empty or abstract cell.
    inner = top_layout.cell("gsu_bank")
    if inner is None:
        report(f"{name}/partition_in_top", False, "no gsu_bank cell in the top's GDS")
        return
    inner_srams = gds_instances(inner, {"fakeregfile_128x64"}).get("fakeregfile_128x64", [])
    own = shape_summary(bank_layout, bank_layout.cell("gsu_bank"))
    merged = shape_summary(top_layout, inner)
    same = own == merged
    detail = (f"bounding box {merged[0]}, {sum(merged[1].values())} shapes on {len(merged[1])} layers and "
              f"{sum(merged[2].values())} instances, as in the partition's own GDS") if same else \
             (f"differs from the partition's own GDS: box {merged[0]} against {own[0]}, "
              f"{sum(merged[1].values())} shapes against {sum(own[1].values())}, "
              f"{sum(merged[2].values())} instances against {sum(own[2].values())}")
    report(f"{name}/partition_in_top", same, detail)

    # SRAMs of the whole unit, counted through the hierarchy
    queue = len(found.get("fakeregfile_64x64", []))
    banks = len(found.get("gsu_bank", []))
    total = queue + banks * len(inner_srams)
    report(f"{name}/srams", total == SRAMS_IN_ALL and banks == 4,
           f"{queue} in the top and {len(inner_srams)} in each of {banks} partitions, {total} in all against {SRAMS_IN_ALL}")


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: python3 scripts/handoff_readback.py HANDOFF BANK_FINAL_DEF [TOP_FINAL_DEF]")
        return 2
    handoff, bank_def = sys.argv[1:3]
    top_def = sys.argv[3] if len(sys.argv) == 4 else None

    levels = LEVELS if top_def else ("gsu_bank",)
    for level in levels:
        check(f"{level}/lef_ports", check_lef, level, handoff)
        check(f"{level}/liberty_ports", check_liberty, level, handoff)
        check(f"{level}/sdc", check_sdc, level, handoff)
    check(f"{levels[-1]}/gds", check_gds, handoff, bank_def, top_def)
    if top_def is None:
        print("the partition's views alone: the top was not given")

    print("not checked here: pin geometry, layers and sides against the layout (the SRAM macros' GDS cells are empty in "
          "the kit, so only their placement is read); the partition in the top's GDS is compared by box, shape and "
          "instance counts, not by XOR; Liberty timing values; SPEF, which is the sign-off run's own extraction; and "
          "the SDC's budgets, which are read but not timed")
    failed = results.count(False)
    print(f"handoff read-back: {results.count(True)} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
