import argparse
import hashlib
import os
import re
import sys
import tomllib

COLUMNS = ["file", "level", "view", "corner_or_mode", "commit", "run", "sha256", "note"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["fast", "compat", "shift"]
SHARED_SPEF = "one extraction rule set in the kit, so every corner has the same parasitics"


class ViewError(Exception):
    pass


def views(port, top, handoff):
    rows = [
        ("rtr_port", "gds", "-", f"{port}/6_final.gds", f"{port}/gds", ""),
        ("rtr_port", "lef", "-", f"{port}/views/rtr_port.lef", f"{port}/abstract", ""),
    ]
    for corner in CORNERS:
        rows.append(("rtr_port", "liberty", corner, f"{port}/views/rtr_port_{corner}.lib", f"{port}/abstract", ""))
    rows.append(("rtr_port", "verilog", "-", f"{handoff}/rtr_port/rtr_port.v", f"{handoff}/rtr_port/views",
                 "physical-only cells left out"))
    for corner in CORNERS:
        rows.append(("rtr_port", "spef", corner, f"{port}/views/rtr_port_{corner}.spef", f"{port}/finish",
                     f"{SHARED_SPEF}, written once a corner with only *DATE differing"))
    for mode in MODES:
        rows.append(("rtr_port", "sdc", mode, f"{handoff}/rtr_port/rtr_port_{mode}.sdc", f"{handoff}/rtr_port/views",
                     "port delays referenced to registers chosen at SS"))
    rows.append(("drammen_rtr", "gds", "-", f"{top}/6_final.gds", f"{top}/gds", "merged with the partition's layout"))
    rows.append(("drammen_rtr", "verilog", "-", f"{handoff}/drammen_rtr/drammen_rtr.v", f"{handoff}/drammen_rtr/views",
                 "physical-only cells left out, rtr_port as a module"))
    for corner in CORNERS:
        rows.append(("drammen_rtr", "spef", corner, f"{top}/6_final.spef", f"{top}/finish",
                     f"{SHARED_SPEF}, one file for all three"))
    for mode in MODES:
        rows.append(("drammen_rtr", "sdc", mode, f"{handoff}/drammen_rtr/drammen_rtr_{mode}.sdc",
                     f"{handoff}/drammen_rtr/views", "port delays referenced to registers chosen at SS"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# digest of the parasitics alone, since write_spef stamps each file
def parasitics_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().strip()


def provenance(stage, declared):
    key = read_text(stage + ".key")
    commit_file = stage + ".commit"
    folder = os.path.dirname(stage)
    if os.path.isfile(commit_file):
        commit = read_text(commit_file)
        if folder in declared and declared[folder] != commit:
            raise ViewError(f"{stage} ran at {commit}, not at the declared {declared[folder]}")
    elif folder in declared:
        commit = declared[folder]
    else:
        raise ViewError(f"{stage} has no .commit record; name the build's commit with --commit {folder}=COMMIT")
    if not re.fullmatch(r"[0-9a-f]{7,40}(\+modified)?", commit):
        raise ViewError(f"{stage}: '{commit}' is not a commit")
    return commit, f"{stage} {key[:12]}"


# what the integration notes promise of the abstract
def describe_lef(path):
    with open(path) as handle:
        text = handle.read()
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if not pins:
        raise ViewError(f"{path} has no pins")
    supplies = {}
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
    for name in ("VDD", "VSS"):
        if supplies.get(name) != ["M6"]:
            raise ViewError(f"{path}: supply pin {name} is on {supplies.get(name, 'no layer')}, not on M6 alone")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = set(re.findall(r"LAYER (M\d) ;", obstruction.group(1))) if obstruction else set()
    wanted = {f"M{index}" for index in range(1, 7)}
    if layers != wanted:
        raise ViewError(f"{path}: obstructions on {sorted(layers)}, not on M1 to M6")
    return f"{len(pins) - len(supplies)} signal pins, obstructions on M1 to M6, VDD and VSS on M6"


def describe_liberty(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'pin\("?tx_clk"?\)\s*\{', text)
    if not start:
        raise ViewError(f"{path} has no pin tx_clk")
    depth = 1
    end = start.end()
    while depth:
        if end == len(text):
            raise ViewError(f"{path}: pin tx_clk is not closed")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[start.end():end]
    arcs = re.findall(r'related_pin : "?(\w+)"?;\s*(?:timing_sense : (\w+);\s*)?timing_type : (\w+);', body)
    edges = [related for related, sense, kind in arcs if kind != "combinational"]
    if edges or not arcs:
        raise ViewError(f"{path}: tx_clk has clock-edge arcs from {edges or 'nothing'}, not the forwarded clock's buffer arcs")
    unate = sorted(related for related, sense, kind in arcs if sense == "positive_unate")
    if not {"lnk_fast_clk", "lnk_slow_clk"} <= set(unate):
        raise ViewError(f"{path}: tx_clk has no positive-unate arc from both link clocks")
    return "tx_clk combinational and positive unate from " + ", ".join(unate)


def build(arguments):
    declared = dict(entry.split("=", 1) for entry in arguments.commit)
    manifest = []
    parasitics = {}
    for level, view, condition, path, stage, note in views(arguments.port, arguments.top, arguments.views):
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing ({level} {view} {condition})")
        commit, run = provenance(stage, declared)
        if view == "lef":
            note = describe_lef(path)
        elif view == "liberty":
            note = describe_liberty(path)
        elif view == "spef":
            first = parasitics.setdefault(level, (path, parasitics_digest(path)))
            if first[0] != path and parasitics_digest(path) != first[1]:
                raise ViewError(f"{path} holds other parasitics than {first[0]}")
        manifest.append([path, level, view, condition, commit, run, sha256(path), note])
    return manifest


def signoff_reads(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})

    def resolve(value):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)

    files = []
    for macro in config.get("macro", []):
        if macro.get("name") != "rtr_port":
            continue
        for key in ("lef", "gds"):
            if key in macro:
                files.append(resolve(macro[key]))
        files.extend(resolve(value) for value in macro.get("lib", {}).values())
    if not files:
        raise ViewError(f"{path} reads no rtr_port views")
    return files


# every partition file that the top's flow or sign-off reads must be handed off
def check_reads(manifest, arguments):
    handed = {os.path.realpath(row[0]) for row in manifest if row[1] == "rtr_port"}
    reads = [(group[0], group[1:]) for group in arguments.reads]
    if arguments.signoff:
        reads.append((arguments.signoff, signoff_reads(arguments.signoff)))
    if not reads:
        raise ViewError("no reader of the partition's views was given")
    for source, files in reads:
        if not files:
            raise ViewError(f"{source} names no file")
        for path in files:
            if os.path.realpath(path) not in handed:
                raise ViewError(f"{source} reads {path}, which the manifest does not hand off")
    return sum(len(files) for source, files in reads)


def write(arguments):
    manifest = build(arguments)
    count = check_reads(manifest, arguments)
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    temporary = arguments.out + ".part"
    with open(temporary, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in manifest:
            handle.write("\t".join(row) + "\n")
    os.replace(temporary, arguments.out)
    print(f"VIEWS PASS {arguments.out}: {len(manifest)} views, {count} files that the top reads are among them")


def verify(arguments):
    with open(arguments.manifest) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ViewError(f"{arguments.manifest} has no manifest header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ViewError(f"{arguments.manifest} line {number} has {len(fields)} fields")
        path, digest = fields[0], fields[6]
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing")
        if sha256(path) != digest:
            raise ViewError(f"{path} differs from its sha256 in {arguments.manifest}")
    if len(lines) < 2:
        raise ViewError(f"{arguments.manifest} lists no view")
    print(f"VIEWS PASS {arguments.manifest}: {len(lines) - 1} views match their sha256")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--port", required=True)
    writer.add_argument("--top", required=True)
    writer.add_argument("--views", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--commit", action="append", default=[], metavar="FOLDER=COMMIT")
    writer.add_argument("--reads", action="append", nargs="+", default=[], metavar=("SOURCE", "FILE"))
    writer.add_argument("--signoff")
    checker = commands.add_parser("verify")
    checker.add_argument("manifest")
    arguments = parser.parse_args()
    try:
        write(arguments) if arguments.command == "write" else verify(arguments)
    except (ViewError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"VIEWS FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
