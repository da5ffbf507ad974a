"""usage: openroad -python -exit scripts/check_floorplan.py LEVEL PLACED.odb SYNTH_DIR"""

import re
import sys
from pathlib import Path

import odb

TARGETS = {
    "rtr_port": {
        "utilization": (58.0, 63.0),
        "signal_layers": "M2-M6",
        "top_layer": 6,
        "supply_pin_layer": "M6",
        "chains": 4,
        "pin_sides": [
            ("north", r"^(phyrx_|phytx_|rx_clk$|tx_clk$)"),
            ("south", r"^(p2t_|t2p_|cfg_|core_clk$|lnk_|scan_|core_rst_n$|rx_rst_n$|test_mode$|port_id)"),
        ],
    },
    "drammen_rtr": {
        "utilization": (52.0, 57.0),
        "signal_layers": "M2-M7",
        "top_layer": 7,
        "supply_pin_layer": None,
        "chains": 4,
        "pin_sides": [
            ("north", r"^(phyrx_|phytx_|rx_clk_|tx_clk_|lnk_fast_clk$|lnk_slow_clk$)"),
            ("notch", r"^(nic_|reg_|core_clk$)"),
            ("west", r"^(core_rst_n$|lnk_rst_n$|rx_rst_n_|test_mode$|scan_|)"),
        ],
    },
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def polygon_area(points):
    area = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def read_settings(level, odb_path):
    text = Path(f"flow/{level}/setup.tcl").read_text()
    geometry = Path(odb_path).parent / "geometry.tcl"
    if geometry.exists():
        text += geometry.read_text()
    settings = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.MULTILINE):
        settings[name] = value.strip()
    return settings


def core_outline(block, settings):
    if "core_polygon" in settings:
        numbers = [float(value) for value in re.findall(r"[-\d.]+", settings["core_polygon"])]
        return list(zip(numbers[0::2], numbers[1::2]))
    core = block.getCoreArea()
    x0, y0, x1, y1 = (microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def inside(points, x, y):
    crossings = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def check_utilization(block, level, settings):
    low, high = TARGETS[level]["utilization"]
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = polygon_area(core_outline(block, settings))
    percent = 100.0 * area / core
    planned = float(settings.get("utilization", "0")) * 100
    if "routed_cell_area" in settings:
        # core sized from the last routed cell area, so placement sits below it
        taps = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                   for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
        routed = 100.0 * (float(settings["routed_cell_area"]) + taps) / core
        if low <= routed <= high and low <= planned <= high:
            passed(f"core sized for {routed:.2f}% of the routed cells, flow setting {planned}%, within {low} to {high}")
        else:
            fail(f"core sized for {routed:.2f}% of the routed cells, flow setting {planned}%, outside {low} to {high}")
        if percent <= routed:
            passed(f"placed utilization {percent:.2f}%, below the routed figure")
        else:
            fail(f"placed utilization {percent:.2f}% above the {routed:.2f}% that the core was sized for")
        return
    if low <= percent <= high:
        passed(f"utilization {percent:.2f}% within {low} to {high}")
    else:
        fail(f"utilization {percent:.2f}% outside {low} to {high}")
    if abs(planned - low) > 0.01:
        fail(f"flow sizes the core for {planned}%, the plan asks {low}%")


def check_keepouts(block, settings):
    outline = core_outline(block, settings)
    outside = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
            continue
        box = inst.getBBox()
        corners = [(box.xMin(), box.yMin()), (box.xMax(), box.yMin()), (box.xMax(), box.yMax()), (box.xMin(), box.yMax())]
        for x, y in corners:
            # a corner on the outline counts as inside
            nudge_x = 1 if x == box.xMin() else -1
            nudge_y = 1 if y == box.yMin() else -1
            if not inside(outline, microns(block, x + nudge_x), microns(block, y + nudge_y)):
                outside.append(inst.getName())
                break
    if outside:
        fail(f"{len(outside)} instances outside the core outline, such as {outside[0]}")
    else:
        passed("every instance inside the core outline")


def pin_edge(block, bterm, notch):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if notch and (box.yMin() == notch[3] or box.xMax() == notch[0]):
        return "notch"
    return "inside"


def check_pins(block, level, settings):
    notch = None
    if "notch" in settings:
        units = block.getDbUnitsPerMicron()
        notch = [round(float(value) * units) for value in re.findall(r"[-\d.]+", settings["notch"])]
    top = TARGETS[level]["top_layer"]
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = pin_edge(block, bterm, notch)
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top:
                    fail(f"pin {name} on {layer.getName()}, above M{top}")
        for side, pattern in TARGETS[level]["pin_sides"]:
            if re.match(pattern, name):
                if edge != side:
                    wrong.append(f"{name} on {edge}, expected {side}")
                break
        count += 1
    if wrong:
        fail(f"{len(wrong)} pins on the wrong side, such as {wrong[0]}")
    else:
        passed(f"{count} pins on their sides")


def check_layers(block, level, settings):
    wanted = TARGETS[level]["signal_layers"]
    if settings.get("signal_layers") != wanted:
        fail(f"flow routes signals on {settings.get('signal_layers')}, the plan gives {wanted}")
    else:
        passed(f"signal layers {wanted}")
    supply_layer = TARGETS[level]["supply_pin_layer"]
    if supply_layer:
        layers = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for pin in bterm.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        if layers != {supply_layer}:
            fail(f"supply pins on {sorted(layers)}, expected {supply_layer}")
        else:
            passed(f"supply pins on {supply_layer}")


def check_macros(block, settings):
    before = len(failures)
    core = core_outline(block, settings)
    west = min(x for x, _ in core)
    units = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        orient = inst.getOrient()
        box = inst.getBBox()
        if master.getName() == "fakeregfile_128x64":
            # pins are on the left edge of the unmirrored macro
            at_west = abs(box.xMin() - round(west * units)) <= 1
            expected = "MY" if at_west else "R0"
            flush = at_west or any(
                abs(box.xMax() - round(x * units)) <= 1 for x, _ in core if x > west)
            if orient != expected:
                fail(f"{name} is {orient}, pins facing the logic need {expected}")
            if not flush:
                fail(f"{name} is not flush with the core edge")
        elif orient != "R0":
            fail(f"{name} is {orient}, its phy pins need R0")
    if len(failures) == before:
        passed("macro orientation and edges")


def trace_chains(block, level, synth_dir):
    before = len(failures)
    exclusions = []
    for line in Path(synth_dir, "scan_exclude.txt").read_text().split("\n"):
        if line.startswith("sync "):
            exclusions.append(line.split()[1] + ".")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = []
    for index in range(TARGETS[level]["chains"]):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet()
        length = 0
        roots = set()
        while True:
            loads, ports = reached(net)
            loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if len(loads) != 1:
                if f"scan_out[{index}]" not in ports:
                    fail(f"chain {index} breaks after {length} flops")
                break
            inst = loads[0].getInst()
            name = inst.getName()
            if name in seen:
                fail(f"chain {index} passes {name} twice")
                break
            seen.add(name)
            if any(name.startswith(prefix) for prefix in exclusions):
                fail(f"chain {index} holds synchronizer stage {name}")
            roots.add(clock_root(inst))
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                fail(f"chain {index} ends at {name} without reaching scan_out[{index}]")
                break
        if len(roots) > 1:
            fail(f"chain {index} mixes clock roots {sorted(roots)}")
        lengths.append(length)
        print(f"     chain {index}: {length} flops from {sorted(roots)}")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(failures) == before:
        passed(f"{len(lengths)} chains hold all {len(scan_flops)} scan flops")


def reached(net):
    """Loads and ports of a net, through the buffers that repair put on it."""
    loads = []
    ports = [term.getName() for term in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                more_loads, more_ports = reached(output.getNet())
                loads += more_loads
                ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


def clock_root(inst):
    """Follow the clock pin back through buffers, inverters and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return "none"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        source = driver.getInst()
        master = source.getMaster().getName()
        if master.startswith(("BUF", "INV", "HB")):
            iterm = source.findITerm("A")
        elif master.startswith("ICG"):
            iterm = source.findITerm("CLK")
        else:
            return source.getName()
    return "loop"


def main():
    level, odb_path, synth_dir = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    settings = read_settings(level, odb_path)
    check_utilization(block, level, settings)
    check_keepouts(block, settings)
    check_pins(block, level, settings)
    check_layers(block, level, settings)
    check_macros(block, settings)
    trace_chains(block, level, synth_dir)
    if failures:
        print(f"check_floorplan: {len(failures)} failures in {level}")
        sys.exit(1)
    print(f"check_floorplan: {level} passed")


main()
