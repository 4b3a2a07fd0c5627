#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import gate_netlist

CHECK = "xprop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="placed database (.odb) or netlist (.v)")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    start = time.time()

    # MODELS
    models = gate_netlist.models(CHECK)
    initialised = gate_netlist.initialised_state(models)
    if initialised:
        gate_netlist.fail(CHECK, f"models set state at time zero ({', '.join(initialised[:4])}), so a missing reset would not show")
    print(f"{CHECK}: no initial values in {len(models)} model files")

    # NETLIST
    source = gate_netlist.netlist(CHECK, arguments.design, build)
    mapped = build / "placed_rvt.v"
    cells = gate_netlist.map_to_rvt(CHECK, source, mapped, models)

    # SIMULATION
    bench = Path(__file__).resolve().parent / "xprop_tb.v"
    executable = build / "xprop_tb.vvp"
    log = build / "simulate.log"
    gate_netlist.compile_bench(CHECK, bench, mapped, models, executable, build / "compile.log")
    log.unlink(missing_ok=True)
    seconds = gate_netlist.run(CHECK, ["vvp", "-n", str(executable)], log, echo=True)
    print(f"{CHECK}: simulated {cells} cells in {seconds:.1f} s")
    if "xprop: bench PASS" not in log.read_text():
        gate_netlist.fail(CHECK, f"the bench did not finish, see {log}")
    print(f"{CHECK}: PASS {time.time() - start:.0f} s in all")


if __name__ == "__main__":
    main()
