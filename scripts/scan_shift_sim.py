#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist of epk_top."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FINAL_NETLIST = ROOT / "build/flow/results/ihp-sg13g2/epk" / os.environ.get("EPK_VARIANT", "base") / "6_final.v"
CHAINS = 8
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BUILD_SECONDS = 1800
SIMULATION_SECONDS = 600

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(1)


def name(token):
    return token[1:] if token.startswith("\\") else token


def output_pins(model_files):
    # Output pins of every cell and macro model, from its port declarations
    outputs = {}
    for path in model_files:
        module = None
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(pin.strip() for pin in found.group(1).split(",") if pin.strip())
    return outputs


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
    statement = []
    instances = {}
    aliases = {}
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            if len(words) != 4 or words[2] != "=":
                fail(f"{path}: cannot read 'assign {' '.join(words[1:])}'")
            aliases[name(words[1])] = name(words[3])
            continue
        if len(words) < 3 or words[2] != "(":
            fail(f"{path}: cannot read statement '{' '.join(words[:6])}'")
        master, instance = words[0], name(words[1])
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            value = []
            position += 2
            while True:
                token = words[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif depth > 0:
                    value.append(token)
                position += 1
            pins[pin] = [name(token) for token in value if token not in "{},"]
            position += 1
            if words[position] == ",":
                position += 1
        instances[instance] = (master, pins)
    for tail in statement:
        if tail != "endmodule":
            fail(f"{path}: unterminated statement at '{' '.join(statement[:6])}'")
    return instances, aliases


def single(pins, pin):
    nets = pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


def trace(instances, aliases, drivers, start, stop, what, chain):
    # Walk back from a net to a port through buffers and inverters, and with
    # chain set through scan flops and lockup latches too
    cells = []
    inverted = False
    net = start
    seen = set()
    while net != stop:
        if net in seen:
            return None, f"{what} loops at net {net}"
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, f"{what}: net {net} has no driver"
        instance, pin = drivers[net]
        master, pins = instances[instance]
        if chain and re.match(r"sg13g2_sdfrbpq?_\d$", master) and pin in ("Q", "Q_N"):
            cells.append(instance)
            inverted ^= pin == "Q_N"
            net = single(pins, "SCD")
        elif chain and master == "sg13g2_dllrq_1" and pin == "Q":
            cells.append(instance)
            net = single(pins, "D")
        elif re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", master):
            net = single(pins, "A")
        elif master == "sg13g2_and2_1" and instance.startswith("scan_out_gate_"):
            net = single(pins, "A")
        elif re.match(r"sg13g2_inv_\d+$", master):
            inverted = not inverted
            net = single(pins, "A")
        else:
            return None, f"{what}: net {net} is driven by {instance} ({master} {pin})"
        if net is None:
            return None, f"{what}: {instance} ({master}) has an open input"
    return (list(reversed(cells)), inverted), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST))
    parser.add_argument("--out", default=str(ROOT / "build/scan_sim/final"))
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    out = Path(arguments.out)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cell_dir = pdk / "sg13g2_stdcell/verilog"
    sram_dir = pdk / "sg13g2_sram/verilog"
    models = [cell_dir / "sg13g2_stdcell.v", cell_dir / "sg13g2_udp.v",
              sram_dir / f"{SRAM}.v", sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in [netlist] + models:
        if not path.is_file():
            fail(f"missing {path}")
    if not shutil.which("verilator"):
        fail("verilator not found")

    # Chains from the netlist
    instances, aliases = read_netlist(netlist)
    outputs = output_pins(models)
    drivers = {}
    for instance, (master, pins) in instances.items():
        if master not in outputs:
            fail(f"no model for {master} ({instance})")
        for pin in outputs[master]:
            for net in pins.get(pin, []):
                drivers[net] = (instance, pin)

    chains = []
    problems = []
    for c in range(CHAINS):
        found, problem = trace(instances, aliases, drivers, f"scan_out[{c}]", f"scan_in[{c}]", f"chain {c}", True)
        if problem:
            problems.append(problem)
            chains.append(None)
            continue
        cells, inverted = found
        flops = [cell for cell in cells if instances[cell][0] != "sg13g2_dllrq_1"]
        latches = len(cells) - len(flops)
        chains.append((flops, latches, inverted))

    scan_flops = {instance for instance, (master, _) in instances.items() if re.match(r"sg13g2_sdfrbpq?_\d$", master)}
    chained = [flop for chain in chains if chain for flop in chain[0]]
    for flop in sorted(set(chained)):
        _, problem = trace(instances, aliases, drivers, single(instances[flop][1], "SCE"), "scan_en", f"SCE of {flop}", False)
        if problem:
            problems.append(problem)
    if len(chained) != len(set(chained)):
        problems.append("a flop stands on two chains")
    unchained = scan_flops - set(chained)
    if all(chains) and unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, for example {sorted(unchained)[0]}")

    # Testbench build
    # Verilator refuses an instance named like a net, which OpenROAD writes
    # for tie cells. Such instances are renamed in a copy of the netlist.
    out.mkdir(parents=True, exist_ok=True)
    nets = {net for _, pins in instances.values() for connected in pins.values() for net in connected}
    clashes = nets.intersection(instances)
    header = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|\w+)(\s*\()")
    lines = netlist.read_text(errors="replace").splitlines(keepends=True)
    for number, line in enumerate(lines):
        found = header.match(line)
        if found and name(found.group(2)) in clashes:
            lines[number] = f"{found.group(1)}{found.group(2)}_cell {found.group(3)}{line[found.end():]}"
    simulated = out / "netlist.v"
    simulated.write_text("".join(lines))

    # Verilator skips specify blocks, which leaves the delayed_* nets of the
    # models' timing checks undriven. The models are copied into the run
    # folder with those names mapped back to the pins they delay.
    cells = out / "sg13g2_stdcell_functional.v"
    cells.write_text(re.sub(r"\bdelayed_", "", models[0].read_text()))
    # The C++ is compiled without optimisation, which takes a fifth of the
    # time at 9,000 flops, while the shift itself runs in seconds either way.
    build = out / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "+define+FUNCTIONAL", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(build), "-o", "scan_shift_tb",
               str(ROOT / "scripts/scan_shift_tb.sv"), str(simulated), str(cells)] + [str(path) for path in models[1:]]
    with open(out / "build.log", "w") as log:
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"verilator build ran past {BUILD_SECONDS} s")
    if built.returncode != 0:
        fail(f"verilator build failed, see {out / 'build.log'}")

    # Shift
    plusargs = []
    for c, chain in enumerate(chains):
        if chain:
            plusargs += [f"+length{c}={len(chain[0])}", f"+invert{c}={int(chain[2])}"]
    try:
        run = subprocess.run([str(build / "scan_shift_tb")] + plusargs, capture_output=True, text=True,
                             timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    (out / "sim.log").write_text(run.stdout + run.stderr)
    results = dict(re.findall(r"^chain (\d) (.*)$", run.stdout, re.M))

    print(f"netlist {netlist}")
    print(f"{'chain':>5}  {'flops':>6}  {'lockups':>7}  result")
    passed = 0
    for c, chain in enumerate(chains):
        if chain is None:
            print(f"{c:>5}  {'-':>6}  {'-':>7}  broken")
            continue
        result = results.get(str(c), "no result")
        passed += result.startswith("pass")
        print(f"{c:>5}  {len(chain[0]):>6}  {chain[1]:>7}  {result}")
    print(f"scan flops {len(scan_flops)}, on chains {len(set(chained))}")
    for problem in problems:
        print(problem)
    if run.returncode != 0 or "SCAN DONE" not in run.stdout:
        fail(f"simulation did not finish, see {out / 'sim.log'}")
    if problems or passed != CHAINS:
        fail(f"{CHAINS - passed} of {CHAINS} chains failed, {len(problems)} problems in the netlist")
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
