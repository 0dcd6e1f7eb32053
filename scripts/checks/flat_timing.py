#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "RVT", "SLVT")
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
SESSION_TIMEOUT_S = 7200
RESULT = re.compile(r"FLAT (max|min) (wns|tns|endpoints) (\S+)")
ANNOTATION = re.compile(r"FLAT annotation (unannotated|partial|loadless) (\d+)")


def fail(message):
    print(f"FLAT TIMING FAIL: {message}")
    sys.exit(1)


def cell_libraries(corner):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = []
    for group in CELL_GROUPS:
        for flavor in FLAVORS:
            matches = sorted(platform.glob(f"asap7sc7p5t_{group}_{flavor}_{CORNER_TAGS[corner]}_nldm_*.lib*"))
            if not matches:
                fail(f"no {group} {flavor} Liberty for the {corner} corner in {platform}")
            found.append(str(matches[0]))
    return found


def netlist_spef(source, target):
    """Writes SPEF whose names match a netlist read with read_verilog.

    OpenROAD writes a flat layout's SPEF with '|' as its divider, so a name such as
    u_channel5/_0563_ is one net, while the netlist that read_verilog reads names it
    \\u_channel5/_0563_ (escaped). OpenSTA then looks the SPEF name up as a path through an
    instance u_channel5 and finds nothing. The copy uses '/' as its divider and escapes each
    '/' inside a name, so that both name the same net."""
    with open(source) as spef, open(target, "w") as out:
        divider = None
        in_header = True
        for line in spef:
            if in_header:
                if line.startswith("*DIVIDER"):
                    divider = line.split()[1]
                    out.write("*DIVIDER /\n")
                    continue
                if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or line.startswith("*PORTS"):
                    in_header = False
                    if divider is None:
                        fail(f"{source} has no *DIVIDER line in its header")
                else:
                    out.write(line)
                    continue
            if divider == "/":
                out.write(line)
            else:
                out.write(line.replace("\\/", "/").replace("/", "\\/").replace(divider, "/"))
        if divider is None:
            fail(f"{source} has no *DIVIDER line")


def session(args, build, mode, corner, sdc):
    name = f"{mode}_{corner}"
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       SIGNOFF_CORNER=corner,
                       FLAT_LIBERTY=" ".join(cell_libraries(corner) + args.macro_liberty),
                       FLAT_NETLISTS=f"{args.top_netlist} {args.block_netlist}",
                       FLAT_TOP=args.top,
                       FLAT_BLOCK=args.block,
                       FLAT_INSTANCES=" ".join(args.instances),
                       FLAT_TOP_SPEF=str(build / f"top_{CORNER_TAGS[corner]}.spef"),
                       FLAT_BLOCK_SPEF=str(build / f"block_{CORNER_TAGS[corner]}.spef"),
                       FLAT_SDC=" ".join(sdc),
                       FLAT_TYPICAL_ONLY=" ".join(f"*/{cell}" for cell in args.typical_only))
    log = build / f"{name}.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], stdout=output,
                                    stderr=subprocess.STDOUT, env=environment, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return name, None, f"ran past {SESSION_TIMEOUT_S} s"
    text = log.read_text()
    if status != 0 or "FLAT END" not in text:
        return name, None, f"sta stopped (exit {status}), see {log}"
    results = {(side, kind): float(value) for side, kind, value in RESULT.findall(text)}
    annotation = {kind: int(count) for kind, count in ANNOTATION.findall(text)}
    if len(results) != 6 or len(annotation) != 3:
        return name, None, f"the report is incomplete, see {log}"
    # Drivers whose net has no load (unread inputs, spare cells' outputs) have no wire.
    if annotation["unannotated"] or annotation["partial"]:
        return name, None, f"{annotation['unannotated']} drivers with loads lack parasitics and " \
                           f"{annotation['partial']} have them in part, see {log}"
    return name, results, None


def level_figures(path, label):
    try:
        return json.loads(pathlib.Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the {label}'s own figures from {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="swe_top")
    parser.add_argument("--block", default="swe_slice")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}, which becomes sign-off's corner name (SS, FF)")
    parser.add_argument("--block-spef", required=True, help="path with {corner}, which becomes sign-off's corner name (SS, FF)")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE[,FILE]")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--typical-only", nargs="*", default=[])
    parser.add_argument("--top-report", required=True, help="the top's own sign-off report.json")
    parser.add_argument("--block-report", required=True, help="the block's own sign-off report.json")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    modes = {}
    for entry in args.sdc:
        if "=" not in entry:
            fail(f"--sdc takes MODE=FILE, not {entry}")
        mode, files = entry.split("=", 1)
        modes[mode] = files.split(",")
    for corner in args.corners:
        if corner not in CORNER_TAGS:
            fail(f"unknown corner {corner}")
    inputs = [args.top_netlist, args.block_netlist, args.top_report, args.block_report] + args.macro_liberty
    inputs += [pattern.format(corner=CORNER_TAGS[corner]) for pattern in (args.top_spef, args.block_spef)
               for corner in args.corners]
    inputs += [file for files in modes.values() for file in files]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail(f"missing inputs: {', '.join(missing)}")
    top_figures = level_figures(args.top_report, "top")
    block_figures = level_figures(args.block_report, "block")

    build = args.build
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    # PARASITICS
    for corner in args.corners:
        tag = CORNER_TAGS[corner]
        netlist_spef(args.top_spef.format(corner=tag), build / f"top_{tag}.spef")
        netlist_spef(args.block_spef.format(corner=tag), build / f"block_{tag}.spef")

    # SESSIONS
    # One corner is loaded in each session: with two, generated latencies mix the corners.
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(session, args, build, mode, corner, sdc) for mode, sdc in modes.items() for corner in args.corners]
        for job in jobs:
            name, found, error = job.result()
            if error:
                errors.append(f"{name}: {error}")
            else:
                results[name] = found
    if errors:
        fail("; ".join(errors))

    # COMPARISON
    failures = []
    for mode in modes:
        for corner in args.corners:
            found = results[f"{mode}_{corner}"]
            for side, word in (("max", "setup"), ("min", "hold")):
                wns, tns = found[(side, "wns")], found[(side, "tns")]
                print(f"FIGURE flat_{word}_wns_{mode}_{corner}_ns {wns:.4f}")
                print(f"FIGURE flat_{word}_tns_{mode}_{corner}_ns {tns:.4f}")
                print(f"FIGURE flat_{word}_failing_endpoints_{mode}_{corner} {int(found[(side, 'endpoints')])}")
                own = f"{word}_slack_{mode}_{CORNER_TAGS[corner]}_ns"
                levels = []
                for label, figures in (("top", top_figures), ("block", block_figures)):
                    if own not in figures:
                        failures.append(f"the {label}'s report has no {own}")
                        continue
                    levels.append(float(figures[own]))
                    print(f"FIGURE {label}_{own} {float(figures[own]):.4f}")
                if levels:
                    print(f"FIGURE flat_{word}_{mode}_{corner}_against_levels_ns {wns - min(levels):.4f}")
                if wns < 0:
                    failures.append(f"{word} misses by {-wns:.4f} ns in {mode} at {corner} (TNS {tns:.4f} ns)")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} failures")
    print("FLAT TIMING PASS")


main()
