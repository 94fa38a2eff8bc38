#!/usr/bin/env python3
"""Flow slack beside sign-off slack, endpoint by endpoint.

Takes the worst setup and hold endpoints of each mode and corner from a
sign-off run's timing facts, times the same endpoints in the flow's own view
of the global-routed database (its three corners and scaled wire estimates),
and with sign-off's extracted parasitics on the routed database in one
multi-corner session, and prints the three side by side.
"""
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def fail(message):
    sys.exit(f"correlation: FAIL: {message}")


def worst_endpoints(signoff, mode, count):
    found = []
    for corner, folder in CORNERS.items():
        facts = signoff / "timing" / mode / folder / "sta.tsv"
        if not facts.is_file():
            fail(f"missing {facts}")
        rows = {"max": [], "min": []}
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"unparsed line in {facts}: {line}")
            side, check = fields[1], fields[2]
            if check in CHECKS.get(side, ()):
                rows[side].append((float(fields[4]), fields[5]))
        for side, entries in rows.items():
            if not entries:
                fail(f"no {side} slack in {facts}")
            for slack, endpoint in sorted(entries)[:count]:
                found.append((corner, side, endpoint, slack))
    return found


def run_session(source, database, mode, endpoints, spef_dir, threads, work):
    listing = work / f"{mode}_endpoints.tsv"
    listing.write_text("".join(f"{c}\t{s}\t{e}\n" for c, s, e, _ in endpoints))
    out = work / f"{mode}_{source}.tsv"
    env = dict(os.environ)
    env.update(
        CORR_DB=str(database),
        CORR_SOURCE=source,
        CORR_SDC=str(ROOT / "constraints" / f"{mode}.sdc"),
        CORR_SPEF_DIR=str(spef_dir),
        CORR_ENDPOINTS=str(listing),
        CORR_OUT=str(out),
        LAYER_PARASITICS_FILE=str(ROOT / "flow" / "layer_rc.tcl"),
        PLATFORM_DIR=env.get("PLATFORM_DIR", str(Path(env.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2")),
    )
    env.pop("SIGNOFF_MODE", None)
    env["SCAN_EN_FREE"] = "0"
    log = work / f"{mode}_{source}.log"
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(ROOT / "scripts" / "correlation.tcl")],
            cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "correlation: wrote" not in text or "\nError" in text:
        fail(f"{source} session for {mode} failed, see {log}")
    slacks = {}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 4:
            fail(f"unparsed line in {out}: {line}")
        key = tuple(fields[:3])
        slacks[key] = float(fields[3]) if fields[3] not in ("missing", "unconstrained") else fields[3]
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder (with timing/ and parasitics/)")
    parser.add_argument("--grt", type=Path, required=True, help="the flow's global-routed database (5_1_grt.odb)")
    parser.add_argument("--final", type=Path, required=True, help="the routed database that sign-off judged")
    parser.add_argument("--count", type=int, default=5, help="endpoints per mode, corner and check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, help="table as tab-separated values")
    args = parser.parse_args()
    for path in (args.grt, args.final, args.signoff / "parasitics"):
        if not path.exists():
            fail(f"missing {path}")

    rows = []
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        for mode in ("func", "scan_shift"):
            endpoints = worst_endpoints(args.signoff, mode, args.count)
            flow = run_session("grt", args.grt, mode, endpoints, args.signoff / "parasitics", args.threads, work)
            spef = run_session("spef", args.final, mode, endpoints, args.signoff / "parasitics", args.threads, work)
            for corner, side, endpoint, signoff in endpoints:
                key = (corner, side, endpoint)
                if key not in flow or key not in spef:
                    fail(f"no result for {key}")
                rows.append((mode, corner, "setup" if side == "max" else "hold", endpoint, signoff, flow[key], spef[key]))

    def number(value):
        return f"{value:.3f}" if isinstance(value, float) else value

    def gap(value, reference):
        return f"{value - reference:+.3f}" if isinstance(value, float) else "-"

    header = ("mode", "corner", "check", "endpoint", "signoff", "flow_grt", "gap", "spef_session", "gap")
    lines = ["\t".join(header)]
    for mode, corner, check, endpoint, signoff, flow, spef in rows:
        lines.append("\t".join((mode, corner, check, endpoint, number(signoff), number(flow), gap(flow, signoff),
                                number(spef), gap(spef, signoff))))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
