# ============================================================================
# scan_shift.py : tile netlist shifted through every chain in Verilator
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import LibertyError, write_models  # noqa: E402


def netlist_cells(path, top):
    """Instance count and connected count of each cell type in the top module."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {top}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, _, pins in instance.findall(match.group()):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        count, connected, scan = cells.get(cell, (0, 0, 0))
        cells[cell] = (count + 1, connected + bool(pins.strip()), scan + (".SI(" in pins))
    if not cells:
        raise ValueError(f"no instances in {top}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pie_tile")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    os.makedirs(args.work, exist_ok=True)
    results = []

    def report(ok, name, figure):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<10} {figure}", flush=True)

    def finish():
        passed = sum(results)
        print(f"{passed} passed, {len(results) - passed} failed")
        return 0 if results and all(results) else 1

    # ------------------------------------------------------------------------
    # Netlist and cell models
    # ------------------------------------------------------------------------
    start = time.time()
    try:
        if not args.platform:
            raise ValueError("PLATFORM_DIR is not set")
        cells = netlist_cells(args.netlist, args.top)
        physical = {cell for cell, (count, connected, _) in cells.items() if not connected}
        models = os.path.join(args.work, "cells.sv")
        bodies = write_models(args.platform, cells, models, physical)
    except (OSError, ValueError, LibertyError) as error:
        report(False, "models", f"could not run: {error}")
        return finish()
    flop_cells = {cell for cell, body in bodies.items() if re.search(r"\bff\s*\(", body)}
    flops = sum(cells[cell][0] for cell in flop_cells)
    scan_flops = sum(cells[cell][2] for cell in flop_cells)
    report(flops > 0, "models", f"{len(bodies)} cell types from Liberty, {len(physical)} physical, "
           f"{flops} flops ({scan_flops} with SI connected) in {time.time() - start:.1f} s")
    if not flops:
        return finish()

    # ------------------------------------------------------------------------
    # Build and run
    # ------------------------------------------------------------------------
    # A chain more than twice the even share is unmeasured and fails, as it
    # would fail the balance anyway. The pattern outruns the longest chain.
    share = math.ceil(flops / args.chains)
    limit = 2 * share
    pattern = share + 64
    start = time.time()
    build = [args.verilator, "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.work, "obj"),
             f"-GCHAINS={args.chains}", f"-GLIMIT={limit}", f"-GPATTERN={pattern}",
             models, args.netlist, bench]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    binary = os.path.join(args.work, "obj", "Vscan_shift_tb")
    if not built or not os.path.exists(binary):
        report(False, "build", f"could not run: the build failed, see {args.work}/build.log")
        return finish()
    build_time = time.time() - start

    start = time.time()
    run = subprocess.run([binary], capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    report(run.returncode == 0, "run", f"built in {build_time:.0f} s, ran in {time.time() - start:.1f} s")

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------
    lengths = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+|none) mismatches (\d+|none)", line.strip())
        if not match:
            continue
        chain, length, wrong = match.groups()
        chain = int(chain)
        if length == "none":
            report(False, f"chain {chain}", f"no pattern within {limit + pattern} shifts")
            lengths[chain] = 0
            continue
        lengths[chain] = int(length)
        ok = int(length) > 0 and int(wrong) == 0
        report(ok, f"chain {chain}", f"{length} flops, {pattern}-bit pattern out with {wrong} wrong bits")
    missing = sorted(set(range(args.chains)) - set(lengths))
    if missing:
        report(False, "chains", f"no result for chains {missing}")

    total = sum(lengths.values())
    report(total == flops, "flops", f"{total} flops on the chains of {flops} in the netlist")
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        limit_spread = max(4, math.ceil(0.01 * longest))
        report(shortest > 0 and longest - shortest <= limit_spread, "balance",
               f"lengths {shortest} to {longest}, spread {longest - shortest} of at most {limit_spread}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
