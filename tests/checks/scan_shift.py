# ============================================================================
# scan_shift.py : tile and top netlists shifted through every chain
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import LibertyError, write_models  # noqa: E402

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Ports 8t+c of the top carry chain c of tile t, 64 to 70 the top's own clk
# chains and 71 its cfg_clk chain. The reset synchronizers have no scan twin
# and stay off the chains.
TILES = 8
TILE_CHAINS = 8
LEVELS = {
    "tile": {"module": "pie_tile", "chains": TILE_CHAINS, "balanced": range(0, 8), "off_chain": ()},
    "top": {"module": "oolong_pie", "chains": 72, "balanced": range(64, 71),
            "off_chain": ("u_reset_sync.stage_[12]*", "u_cfg_reset_sync.stage_[12]*")},
}
BALANCE_SHARE = 0.01
BALANCE_FLOPS = 4


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_modules(path):
    """Instances of each module of a netlist, as (cell, name, pins) tuples."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in re.finditer(r"^module (\w+)\b.*?^endmodule", text, re.S | re.M):
        found = []
        for cell, name, pins in instance.findall(match.group()):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            found.append((cell, name.lstrip("\\"), pins))
        modules[match.group(1)] = found
    if not modules:
        raise ValueError(f"no module in {path}")
    return modules


def cell_counts(instances):
    """Instance, connected and SI-connected counts of each cell type."""
    cells = {}
    for cell, _, pins in instances:
        count, connected, scan = cells.get(cell, (0, 0, 0))
        cells[cell] = (count + 1, connected + bool(pins.strip()), scan + (".SI(" in pins))
    return cells


def is_flop(body):
    return re.search(r"\bff\s*\(", body) is not None


def has_scan_input(body):
    return re.search(r"\bpin\s*\(\s*\"?SI\"?\s*\)", body) is not None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
class Check:
    def __init__(self, args):
        self.args = args
        self.results = []
        self.bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")

    def report(self, ok, name, figure):
        self.results.append(bool(ok))
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {figure}", flush=True)

    def finish(self):
        passed = sum(self.results)
        print(f"{passed} passed, {len(self.results) - passed} failed")
        return 0 if self.results and all(self.results) else 1

    def level(self, level, netlists, work, tile_lengths=None):
        """Build and shift one level. Returns {chain: (length, inverted)} or None."""
        config = LEVELS[level]
        chains = config["chains"]
        os.makedirs(work, exist_ok=True)

        # Netlists and cell models
        start = time.time()
        try:
            if not self.args.platform:
                raise ValueError("PLATFORM_DIR is not set")
            modules = {}
            for path in netlists:
                modules.update(read_modules(path))
            if config["module"] not in modules:
                raise ValueError(f"no module {config['module']} in {', '.join(netlists)}")
            if level == "top" and "pie_tile" not in modules:
                raise ValueError("no pie_tile module for the tile instances")
            used = {}
            for name, instances in modules.items():
                for cell, (count, connected, scan) in cell_counts(instances).items():
                    if cell in modules:
                        continue
                    total = used.get(cell, (0, 0, 0))
                    used[cell] = (total[0] + count, total[1] + connected, total[2] + scan)
            physical = {cell for cell, (_, connected, _) in used.items() if not connected}
            models = os.path.join(work, "cells.sv")
            bodies = write_models(self.args.platform, used, models, physical)
        except (OSError, ValueError, LibertyError) as error:
            self.report(False, f"{level}.models", f"could not run: {error}")
            return None

        # Flops of the level, the tile's counted at each instance
        flop_cells = {cell for cell, body in bodies.items() if is_flop(body)}
        scan_cells = {cell for cell in flop_cells if has_scan_input(bodies[cell])}

        def flops_of(module):
            flops, scan, off = 0, 0, []
            for cell, name, pins in modules[module]:
                if cell not in flop_cells:
                    continue
                flops += 1
                scan += ".SI(" in pins
                if cell not in scan_cells:
                    off.append(name)
            return flops, scan, off

        flops, scan_flops, unscanned = flops_of(config["module"])
        tiles = 0
        if level == "top":
            tiles = sum(cell == "pie_tile" for cell, _, _ in modules["oolong_pie"])
            tile_flops, tile_scan, tile_unscanned = flops_of("pie_tile")
            flops += tiles * tile_flops
            scan_flops += tiles * tile_scan
            unscanned += [f"pie_tile/{name}" for name in tile_unscanned] * tiles
        allowed = [name for name in unscanned
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in config["off_chain"])]
        chained = flops - len(allowed)
        figure = f"{len(bodies)} cell types from Liberty, {len(physical)} physical, {flops} flops"
        if level == "top":
            figure += f" ({flops - tiles * tile_flops} in the top and {tile_flops} in each of {tiles} tiles)"
        self.report(chained > 0 and (level != "top" or tiles == TILES), f"{level}.models",
                    f"{figure}, {scan_flops} with SI connected, in {time.time() - start:.1f} s")
        if chained <= 0:
            return None

        # Build and run. A chain more than twice the even share is unmeasured
        # and fails, as it would fail the balance anyway. The C++ is compiled
        # without optimization, which takes a quarter of the time and
        # doubles the few seconds of the run.
        share = math.ceil(chained / chains)
        limit = 2 * share
        pattern = share + 64
        start = time.time()
        build = [self.args.verilator, "--binary", "--timing", "-j", str(self.args.jobs), "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                 "-Mdir", os.path.join(work, "obj"), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 f"-GCHAINS={chains}", f"-GLIMIT={limit}", f"-GPATTERN={pattern}"]
        if level == "top":
            build.append("+define+SHIFT_TOP")
        build += [models, *netlists, self.bench]
        with open(os.path.join(work, "build.log"), "w") as log:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0
        binary = os.path.join(work, "obj", "Vscan_shift_tb")
        if not built or not os.path.exists(binary):
            self.report(False, f"{level}.run", f"could not run: the build failed, see {work}/build.log")
            return None
        build_time = time.time() - start

        start = time.time()
        run = subprocess.run([binary], capture_output=True, text=True)
        with open(os.path.join(work, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        shifts = re.search(r"^shifts (\d+)$", run.stdout, re.M)
        self.report(run.returncode == 0 and shifts, f"{level}.run",
                    f"built in {build_time:.0f} s, {shifts.group(1) if shifts else 'no count of'} shifts "
                    f"in {time.time() - start:.1f} s")

        # Chains
        measured = {}
        for line in run.stdout.splitlines():
            match = re.fullmatch(r"chain (\d+) length (\d+|none) mismatches (\d+|none) inverted ([01])", line.strip())
            if not match:
                continue
            chain, length, wrong, inverted = match.groups()
            chain = int(chain)
            polarity = "inverting" if inverted == "1" else "non-inverting"
            if length == "none":
                self.report(False, f"{level}.chain.{chain}", f"no pattern within {limit + pattern} shifts")
                measured[chain] = (0, inverted == "1")
                continue
            measured[chain] = (int(length), inverted == "1")
            self.report(int(length) > 0 and int(wrong) == 0, f"{level}.chain.{chain}",
                        f"{length} flops, {polarity}, {pattern}-bit pattern out with {wrong} wrong bits")
        with open(os.path.join(work, "lengths.txt"), "w") as out:
            for chain, (length, inverted) in sorted(measured.items()):
                out.write(f"chain {chain} length {length} inverted {int(inverted)}\n")
        missing = sorted(set(range(chains)) - set(measured))
        if missing:
            self.report(False, f"{level}.chains", f"no result for chains {missing}")

        # Totals
        total = sum(length for length, _ in measured.values())
        figure = f"{total} flops on the chains of {chained} expected"
        if allowed:
            figure += f", {len(allowed)} reset synchronizer flops off the chains"
        stray = sorted(set(unscanned) - set(allowed))
        if stray:
            figure += f", {len(stray)} flops without SI such as {stray[0]}"
        self.report(total == chained and not stray, f"{level}.flops", figure)

        balanced = [measured[chain][0] for chain in config["balanced"] if chain in measured]
        if balanced:
            longest, shortest = max(balanced), min(balanced)
            spread = max(BALANCE_FLOPS, math.ceil(BALANCE_SHARE * longest))
            first, last = config["balanced"][0], config["balanced"][-1]
            self.report(shortest > 0 and len(balanced) == len(config["balanced"]) and longest - shortest <= spread,
                        f"{level}.balance",
                        f"chains {first} to {last} of {shortest} to {longest} flops, "
                        f"spread {longest - shortest} of at most {spread}")
        else:
            self.report(False, f"{level}.balance", "no chain measured")

        # The top's chain 8t+c holds chain c of tile t and no top flop
        if level == "top":
            if not tile_lengths:
                self.report(False, "top.tiles", "could not run: no tile chain lengths")
            else:
                wrong = []
                for tile in range(TILES):
                    for chain in range(TILE_CHAINS):
                        port = TILE_CHAINS * tile + chain
                        got = measured.get(port, (0, False))[0]
                        want = tile_lengths.get(chain, (0, False))[0]
                        if not want or got != want:
                            wrong.append(f"{port} of {got} for {want}")
                self.report(not wrong, "top.tiles",
                            f"{TILES * TILE_CHAINS - len(wrong)} of {TILES * TILE_CHAINS} chains through the tiles "
                            f"as long as the tile's own" + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))
        return measured

    def lengths(self, path):
        """Tile chain lengths of an earlier run, for the top alone."""
        measured = {}
        try:
            with open(path) as handle:
                for line in handle:
                    match = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01])", line.strip())
                    if not match:
                        raise ValueError(f"unparsed line {line.strip()!r} in {path}")
                    measured[int(match.group(1))] = (int(match.group(2)), match.group(3) == "1")
        except (OSError, ValueError) as error:
            self.report(False, "tile.lengths", f"could not run: {error}")
            return None
        ok = sorted(measured) == list(range(TILE_CHAINS)) and all(length for length, _ in measured.values())
        self.report(ok, "tile.lengths", f"{len(measured)} chains of {min(length for length, _ in measured.values())} "
                    f"to {max(length for length, _ in measured.values())} flops read from {path}"
                    if measured else f"no chain in {path}")
        return measured if ok else None


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through the scan chains of the tile and the top")
    parser.add_argument("--tile", required=True, help="cut netlist of the tile")
    parser.add_argument("--top", help="cut netlist of the top, whose tiles are the tile netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile-lengths", help="chain lengths of an earlier tile run, which is not repeated")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    check = Check(args)
    if args.tile_lengths:
        tile_lengths = check.lengths(args.tile_lengths)
    else:
        tile_lengths = check.level("tile", [args.tile], os.path.join(args.work, "tile"))
    if args.top:
        check.level("top", [args.tile, args.top], os.path.join(args.work, "top"), tile_lengths)
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
