import glob
import gzip
import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]

# Yosys skips statetable cells, which are the ASAP7 clock gates, so they are
# written here with the latch open while CLK is low
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files(corner="TT"):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("L", "R", "SL"):
        for group in GROUPS:
            found = sorted(glob.glob(str(platform / f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_2*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {vt}VT {corner} Liberty under {platform}")
            files.append(found[0])
    return files


def cell_models(out_dir):
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    models = out / "cells.v"
    if models.exists():
        return models
    script = []
    names = set()
    for path in liberty_files():
        plain = out / pathlib.Path(path).name.removesuffix(".gz")
        if path.endswith(".gz"):
            plain.write_bytes(gzip.decompress(pathlib.Path(path).read_bytes()))
        else:
            plain.write_bytes(pathlib.Path(path).read_bytes())
        names.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", plain.read_text()))
        script.append(f"read_liberty -ignore_miss_func {plain}")
    script.append(f"write_verilog -noattr {out / 'liberty_cells.v'}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True, capture_output=True)
    if not names:
        raise RuntimeError("no clock gate found in the Liberty files")
    text = (out / "liberty_cells.v").read_text()
    gates = "".join(CLOCK_GATE.format(name=name) for name in sorted(names))
    models.write_text(text + gates)
    return models


def port_declarations(netlist, module):
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.MULTILINE)
    if start is None:
        raise ValueError(f"{netlist} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text[start.end():end], re.MULTILINE):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    if not ports:
        raise ValueError(f"no ports parsed in module {module} of {netlist}")
    return ports


def write_views(level, odb, out_dir, port_odb=None, spef=False):
    odb = pathlib.Path(odb)
    if not odb.exists():
        raise FileNotFoundError(f"no database {odb}")
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{level}_{odb.stem}.v"
    parasitics = out / f"{level}_{odb.stem}_estimated.spef" if spef else None
    level_dir = odb.parent
    views = dict(os.environ, LEVEL=level, LEVEL_DIR=str(level_dir), SYNTH_DIR=str(level_dir / "synth"),
                 SDC_DIR=f"constraints/{level}", ODB=str(odb), NETLIST=str(netlist),
                 SPEF=str(parasitics or ""), PORT_VIEWS=str(pathlib.Path(port_odb or odb).parent / "views"))
    views.setdefault("THREADS", "2")
    log = out / f"{level}_{odb.stem}_views.log"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", views["THREADS"], "scripts/netlist_views.tcl"],
                            cwd=ROOT, capture_output=True, text=True, env=views)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists() or (parasitics and not parasitics.exists()):
        raise RuntimeError(f"writing the views of {odb} failed, see {log}")
    return netlist, parasitics
