#!/usr/bin/env python3
"""Scan shift and capture of a gate netlist in Icarus"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_MUXES = {"u_core_clk_mux/u_mux": "core", "u_apb_clk_mux/u_mux": "apb"}
CORE_RESET_STAGE1 = re.compile(r"^u_core_rst_sync/stage1\b")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    cells = {}
    pins = {}
    loads = {}
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    body = Path(path).read_text()
    for text in body.split(";"):
        match = statement.match(text)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, inst = match.group(1), plain(match.group(2))
        cells[inst] = cell
        pins[inst] = {}
        for pin, net in connection.findall(match.group(3)):
            net = plain(net)
            if not net:
                continue
            pins[inst][pin] = net
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("Y", "GCLK"):
                drivers[net] = inst
    return cells, pins, loads, drivers


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[1])
    return lengths


class Netlist:
    def __init__(self, path):
        self.cells, self.pins, self.loads, self.drivers = read_netlist(path)
        self.trees = {}

    # Scan stages fed by a net, through buffers and inverters
    def next_stages(self, net, inverted, chain):
        if net == f"scan_out[{chain}]":
            return [("out", None, inverted)]
        found = []
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, inverted))
            elif cell.startswith("DLL") and pin == "D" and inst.startswith("scan_lockup_"):
                found.append(("latch", inst, inverted))
            elif pin == "A" and BUFFERS.match(cell):
                found += self.next_stages(self.pins[inst]["Y"], inverted, chain)
            elif pin == "A" and INVERTERS.match(cell):
                found += self.next_stages(self.pins[inst]["Y"], not inverted, chain)
        return found

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, and inverters on the way."""
        flops = []
        inverters = False
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            stages = self.next_stages(net, False, chain)
            if len(stages) != 1:
                where = flops[-1] if flops else net
                return flops, inverters, f"{len(stages)} scan stages after {where}"
            kind, inst, inverted = stages[0]
            inverters ^= inverted
            if kind == "out":
                return flops, inverters, None
            if inst in seen:
                return flops, inverters, f"loop at {inst}"
            seen.add(inst)
            if kind == "flop":
                flops.append(inst)
                net = self.pins[inst]["QN"]
            else:
                net = self.pins[inst]["Q"]

    # Clock tree of a flop, from its clock pin back to one of the muxes
    def tree(self, net):
        if net in self.trees:
            return self.trees[net]
        inst = self.drivers.get(net)
        tree = "unknown"
        if inst in CLOCK_MUXES:
            tree = CLOCK_MUXES[inst]
        elif inst is not None:
            cell = self.cells[inst]
            if cell.startswith("ICG"):
                tree = self.tree(self.pins[inst]["CLK"])
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                tree = self.tree(self.pins[inst]["A"])
        self.trees[net] = tree
        return tree


def run(command, work, timeout):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL  {command[0]}: {error}")
    if result.returncode != 0:
        sys.exit(f"FAIL  {command[0]} returned {result.returncode}\n{result.stdout}{result.stderr}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.rpt of the flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(Path(__file__).with_name("scan_shift_tb.v")))
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lengths = read_chain_report(args.chains)
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        sys.exit(f"FAIL  {args.chains} does not list chains 0 to {CHAIN_COUNT - 1}")
    netlist = Netlist(args.netlist)
    traces = {chain: netlist.trace(chain) for chain in range(CHAIN_COUNT)}

    # Load pattern, one random bit a chain and cycle
    longest = max(lengths.values())
    shift_cycles = 2 * longest
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(CHAIN_COUNT)] for _ in range(shift_cycles)]
    with open(work / "pattern.mem", "w") as memory:
        for bits in pattern:
            memory.write("".join(str(bits[chain]) for chain in reversed(range(CHAIN_COUNT))) + "\n")

    # After the load, flop k of a chain (k = 1 at scan_in) holds QN = in[N - k] ^ (k odd)
    def loaded(chain, k):
        return pattern[shift_cycles - k][chain] ^ (k & 1)

    # The capture pulse takes core_rst_n into the core reset synchronizer's
    # first stage (QN = ~D). We drive the level that makes its QN change, so
    # a pulse that never arrives shows as a miss.
    capture_reset = 1
    for chain, (flops, _, _) in traces.items():
        for k, flop in enumerate(flops, 1):
            if CORE_RESET_STAGE1.match(flop):
                capture_reset = loaded(chain, k)

    # Simulation
    simulation = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation.resolve()),
         str(Path(args.bench).resolve()), str(Path(args.netlist).resolve())]
        + [str(Path(model).resolve()) for model in args.models], work, 1200)
    output = run(["vvp", "-n", str(simulation.resolve()), f"+shift={shift_cycles}",
                  f"+unload={longest}", f"+capture_reset={capture_reset}"], work, 3600)
    (work / "scan_shift.log").write_text(output)
    shifted, unloaded = {}, {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("SHIFT", "UNLOAD"):
            bits = fields[2][::-1]
            (shifted if fields[0] == "SHIFT" else unloaded)[int(fields[1])] = bits
    if "DONE" not in output or len(shifted) != shift_cycles or len(unloaded) != longest:
        sys.exit("FAIL  the bench stopped early, see scan_shift.log")

    # Shift: out[c] = in[c - L] ^ (L odd), for every cycle from L on
    passed = 0
    print(f"{'':6}{'chain':>5} {'flops':>6} {'traced':>7} {'inverted':>9} {'wrong':>11}")
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        flops, inverters, trace_error = traces[chain]
        wrong = 0
        first_wrong = None
        for cycle in range(length, shift_cycles):
            expected = str(pattern[cycle - length][chain] ^ (length & 1))
            if shifted[cycle][chain] != expected:
                wrong += 1
                if first_wrong is None:
                    first_wrong = cycle
        traced_inversion = bool(len(flops) & 1) ^ inverters
        traced_ok = trace_error is None and len(flops) == length and traced_inversion == bool(length & 1)
        verdict = "PASS" if wrong == 0 and traced_ok else "FAIL"
        passed += verdict == "PASS"
        compared = shift_cycles - length
        note = ""
        if first_wrong is not None:
            note += f"  first miss at cycle {first_wrong}"
        if trace_error:
            note += f"  trace: {trace_error}"
        print(f"{verdict:6}{chain:>5} {length:>6} {len(flops):>7} {'yes' if length & 1 else 'no':>9} "
              f"{wrong:>5}/{compared:<5}{note}")
    print(f"FIGURE scan_chains_passed {passed}")

    # Capture: flop k came out of the unload at cycle L - k, inverted L - k times
    apb_flops = apb_changed = core_flops = core_changed = core_unknown = 0
    stage1_seen = stage1_ok = False
    for chain in range(CHAIN_COUNT):
        flops, _, trace_error = traces[chain]
        length = lengths[chain]
        if trace_error or len(flops) != length:
            continue
        for k, flop in enumerate(flops, 1):
            bit = unloaded[length - k][chain]
            captured = None if bit not in "01" else int(bit) ^ ((length - k) & 1)
            tree = netlist.tree(netlist.pins[flop]["CLK"])
            if tree == "apb":
                apb_flops += 1
                apb_changed += captured != loaded(chain, k)
            else:
                core_flops += 1
                core_changed += captured != loaded(chain, k)
                core_unknown += captured is None
            if CORE_RESET_STAGE1.match(flop):
                stage1_seen = True
                stage1_ok = tree == "core" and captured == 1 - capture_reset
    unknown_trees = sum(netlist.tree(netlist.pins[flop]["CLK"]) == "unknown"
                        for flops, _, _ in traces.values() for flop in flops)

    capture_ok = stage1_ok and apb_changed == 0 and core_changed > 0 and unknown_trees == 0
    if stage1_seen:
        stage1_text = f"{'took' if stage1_ok else 'missed'} core_rst_n = {capture_reset}"
    else:
        stage1_text = "is in no chain"
    print(f"{'PASS' if capture_ok else 'FAIL'}  capture: core reset synchronizer stage1 {stage1_text}, "
          f"{core_changed} of {core_flops} core flops changed ({core_unknown} to X), "
          f"{apb_changed} of {apb_flops} APB flops changed, {unknown_trees} flops on no known tree")
    print(f"FIGURE scan_capture_core_changed {core_changed}")

    if passed != CHAIN_COUNT or not capture_ok:
        sys.exit(1)


if __name__ == "__main__":
    main()
