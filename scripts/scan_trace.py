import json
import sys

import odb

TRANSPARENT = ("BUF", "HB")
INVERTING = ("INV",)


def master_name(inst):
    return inst.getMaster().getName()


def output_iterm(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def scan_loads(net, parity=0, depth=0):
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName(), parity))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        name = master_name(inst)
        if inst.getMaster().isBlock():
            if pin.startswith("scan_in["):
                found.append(("block", iterm, parity))
        elif pin == "SI" and name.startswith("SDFH"):
            found.append(("flop", inst, parity))
        elif name.startswith(TRANSPARENT + INVERTING) and depth < 32:
            output = output_iterm(inst)
            if output is not None and output.getNet() is not None:
                step = 1 if name.startswith(INVERTING) else 0
                found += scan_loads(output.getNet(), parity ^ step, depth + 1)
    return found


def clock_source(iterm):
    for _ in range(128):
        net = iterm.getNet()
        if net is None:
            return None, "unconnected"
        if net.getBTerms():
            return None, net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None, net.getName()
        inst = driver.getInst()
        name = master_name(inst)
        if name.startswith(TRANSPARENT + INVERTING):
            iterm = inst.findITerm("A")
        elif name.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            return inst, inst.getName()
    return None, "loop"


def clock_domain(inst, cache):
    root, name = clock_source(inst.findITerm("CLK"))
    if root is None:
        return name
    if name in cache:
        return cache[name]
    domain = name
    if master_name(root).startswith("AO22"):
        # rtr_clkmux takes the functional clock on A1 and scan_clk on B1
        source, source_name = clock_source(root.findITerm("A1"))
        domain = source_name
    cache[name] = domain
    return domain


# synthesis lists synchronizer and transmit clock control instances by module
# path, and the crossing FIFOs' out-of-reset flags by register name
def read_exclusions(path):
    kinds = {"sync": [], "control": [], "flag": []}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if len(parts) != 2 or parts[0] not in kinds:
                sys.exit(f"SCAN TRACE FAIL: unread line in {path}: {line.strip()}")
            kinds[parts[0]].append(parts[1] + ("" if parts[0] == "flag" else "."))
    return kinds["sync"], kinds["control"], kinds["flag"]


def is_flag(name, flags):
    return any(name == flag or name.startswith((flag + "$", flag + "[")) for flag in flags)


def main():
    level, database, exclude_path, out_path = sys.argv[1:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    sync_prefixes, control_prefixes, flags = read_exclusions(exclude_path)
    problems = []
    domains = {}

    # flops kept out of scan
    scan_flops = set()
    plain_flops = {"sync": 0, "control": 0, "flag": 0, "other": 0}
    for inst in block.getInsts():
        name = master_name(inst)
        if name.startswith("SDFH"):
            scan_flops.add(inst.getName())
        elif name.startswith(("DFF", "DHL", "DLL")):
            if any(inst.getName().startswith(prefix) for prefix in sync_prefixes):
                plain_flops["sync"] += 1
            elif any(inst.getName().startswith(prefix) for prefix in control_prefixes):
                plain_flops["control"] += 1
            elif is_flag(inst.getName(), flags):
                plain_flops["flag"] += 1
            else:
                plain_flops["other"] += 1
                problems.append(f"flop {inst.getName()} ({name}) is neither a scan flop nor excluded")

    # each chain from its scan input
    chains = []
    seen = set()
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet()
        segments = []
        current = {"kind": "flops", "count": 0, "first": None, "last": None}
        inversions = 0
        chain_domains = {}
        while True:
            if net is None:
                problems.append(f"chain {index}: open net after {current['count']} flops")
                break
            loads = scan_loads(net)
            steps = [item for item in loads if item[0] != "port"]
            ends = [item for item in loads if item[0] == "port" and item[1] == f"scan_out[{index}]"]
            if len(steps) > 1:
                problems.append(f"chain {index}: branches into {len(steps)} scan inputs")
                break
            if not steps:
                if not ends:
                    problems.append(f"chain {index}: stops without reaching scan_out[{index}]")
                else:
                    inversions += ends[0][2]
                break
            kind, target, parity = steps[0]
            inversions += parity
            if kind == "block":
                inst = target.getInst()
                pin = target.getMTerm().getName()
                bit = int(pin[len("scan_in["):-1])
                if current["count"]:
                    segments.append(current)
                segments.append({"kind": "block", "instance": inst.getName(), "chain": bit})
                current = {"kind": "flops", "count": 0, "first": None, "last": None}
                output = inst.findITerm(f"scan_out[{bit}]")
                net = output.getNet() if output is not None else None
                continue
            name = target.getName()
            if name in seen:
                problems.append(f"chain {index}: passes {name} twice")
                break
            seen.add(name)
            if any(name.startswith(prefix) for prefix in sync_prefixes):
                problems.append(f"chain {index}: holds synchronizer stage {name}")
            domain = clock_domain(target, domains)
            if any(name.startswith(prefix) for prefix in control_prefixes) and not domain.startswith("core_clk"):
                problems.append(f"chain {index}: holds transmit clock control flop {name} on {domain}")
            chain_domains[domain] = chain_domains.get(domain, 0) + 1
            current["count"] += 1
            current["first"] = current["first"] or name
            current["last"] = name
            inversions += 1  # SDFH has only QN
            net = target.findITerm("QN").getNet()
        if current["count"]:
            segments.append(current)
        if len(chain_domains) > 1:
            problems.append(f"chain {index}: mixes clock domains {sorted(chain_domains)}")
        chains.append({"index": index, "segments": segments, "inversions": inversions, "domains": chain_domains})
        index += 1

    # every scan flop on exactly one chain
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    result = {"level": level, "database": database, "chains": chains, "scan_flops": len(scan_flops),
              "plain_flops": plain_flops, "problems": problems}
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1)
    for chain in chains:
        flops = sum(segment.get("count", 0) for segment in chain["segments"])
        blocks = [f"{segment['instance']}[{segment['chain']}]" for segment in chain["segments"] if segment["kind"] == "block"]
        print(f"chain {chain['index']}: {flops} flops, {chain['inversions']} inversions, "
              f"domains {chain['domains']} {' through ' + ' '.join(blocks) if blocks else ''}")
    print(f"scan flops {len(scan_flops)}, kept out: {plain_flops}")
    for problem in problems:
        print(f"problem: {problem}")


main()
