import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.v"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def fail(check, message):
    print(f"{check}: FAIL {message}", flush=True)
    sys.exit(1)


def run(check, command, log, echo=False):
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if echo:
        for line in Path(log).read_text().splitlines():
            if line.startswith(f"{check}:"):
                print(line, flush=True)
    if result.returncode:
        fail(check, f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - start


# MODELS
def models(check):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail(check, "FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    paths = [kit / name for name in KIT_FILES] + [SRAM_MODEL]
    for path in paths:
        if not path.is_file():
            fail(check, f"model {path} is missing")
    return paths


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", strip_comments(path.read_text()), flags=re.M))
    return names


# A flop or latch that a model sets at time zero would hide a missing reset.
def initialised_state(paths):
    found = []
    for path in paths:
        text = strip_comments(path.read_text())
        for line_number, line in enumerate(text.splitlines(), 1):
            if re.search(r"\binitial\b", line):
                found.append(f"{path.name}:{line_number}")
    return found


# NETLIST
def netlist(check, source, build):
    source = Path(source)
    if not source.is_file():
        fail(check, f"no database or netlist at {source}")
    build.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".odb":
        placed = build / "placed.v"
        environment = dict(os.environ, CHECK_DB=str(source), CHECK_NETLIST=str(placed))
        start = time.time()
        with open(build / "netlist.log", "w") as out:
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "tests/scan/netlist.tcl"],
                stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
        if result.returncode or not placed.is_file():
            fail(check, f"openroad could not write a netlist from {source}, see {build / 'netlist.log'}")
        print(f"{check}: netlist written from {source} in {time.time() - start:.1f} s")
        source = placed
    return source


# The LVT and SLVT cells have the functions of their RVT twins, whose models the kit ships.
def map_to_rvt(check, source, target, model_paths):
    text = Path(source).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    Path(target).write_text(text)
    known = module_names(model_paths)
    top = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    cells = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, flags=re.M))
    cells -= {"module", "input", "output", "inout", "wire"} | top
    missing = sorted(cells - known)
    if missing:
        fail(check, f"no model for {', '.join(missing)}")
    return len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(\.", text, flags=re.M))


# Instances as {name: (cell, {pin: net})}
def parse(text):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((\s*\..*?)\);\s*$", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s(){},]+)?\s*\)")
    for cell, name, body in pattern.findall(text):
        instances[name] = (cell, {pin: net for pin, net in pin_pattern.findall(body)})
    return instances


def drivers(instances):
    driving = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                driving[net] = name
    return driving


def compile_bench(check, bench, netlist_path, model_paths, output, log):
    command = ["iverilog", "-g2012", "-s", bench.stem, "-o", str(output), str(bench), str(netlist_path)]
    command += [str(path) for path in model_paths]
    seconds = run(check, command, log)
    print(f"{check}: compiled with Icarus in {seconds:.1f} s")
