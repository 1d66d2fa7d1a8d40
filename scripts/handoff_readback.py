#!/usr/bin/env python3
"""Read each hand-off view back with the tool that integration uses, one PASS or FAIL line a view."""

import argparse
import filecmp
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile

TIMEOUT_S = 900
READBACK_TCL = pathlib.Path(__file__).with_name("handoff_readback.tcl")
PROBLEM = re.compile(r"^\s*\[?(error|warning)\b|\bnot found\b", re.IGNORECASE)
SUMMARY = "readback: "
# A hand-off SDC reads on its own, without the sign-off SDC procedures.
SIGNOFF_SDC = re.compile(r"^\s*source\b|/opt/signoff|mean_(clock_)?arrival")
PHYSICAL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", re.MULTILINE)


class Failure(Exception):
    pass


def need(*paths):
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path} is missing")


def run(command, log, variables=None):
    """Run one tool into its log and return the log's lines; any problem line fails."""
    environment = dict(os.environ, **(variables or {}))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"no result after {TIMEOUT_S} s, see {log}")
    except OSError as error:
        raise Failure(f"{command[0]} does not run: {error}")
    lines = log.read_text(errors="replace").splitlines()
    problems = [line.strip() for line in lines if PROBLEM.search(line)]
    if problems:
        more = f" (and {len(problems) - 1} more in {log})" if len(problems) > 1 else ""
        raise Failure(problems[0] + more)
    if status:
        last = lines[-1].strip() if lines else "no output"
        raise Failure(f"exit status {status}, {last}")
    return lines


def summary(lines, log):
    found = [line[len(SUMMARY):] for line in lines if line.startswith(SUMMARY)]
    if not found:
        raise Failure(f"no readback line in {log}")
    return found[-1]


def tcl_view(args, tool, view, path, log, **variables):
    need(path)
    variables = {f"READBACK_{name.upper()}": str(value) for name, value in variables.items()}
    variables.update(READBACK_VIEW=view, READBACK_FILE=str(path), DESIGN=args.design)
    return summary(run(shlex.split(tool) + [str(READBACK_TCL)], log, variables), log)


def netlist_view(args, view, path, log):
    """Read an SDC or the SPEF in OpenSTA against the hand-off netlist with the cell Liberty files."""
    netlist = args.dir / f"{args.design}.v"
    need(netlist, *args.liberty)
    # Physical-only cells have no Liberty entry and get empty modules.
    physical = args.dir / "log" / "physical.v"
    masters = sorted(set(PHYSICAL.findall(netlist.read_text())))
    physical.write_text("".join(f"module {name} ();\nendmodule\n" for name in masters))
    return tcl_view(args, args.sta, view, path, log, liberty=" ".join(map(str, args.liberty)),
                    netlist=netlist, physical=physical)


def sdc_view(args, path, log):
    need(path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if SIGNOFF_SDC.search(line):
            raise Failure(f"{path} line {number} needs the sign-off SDC procedures: {line.strip()}")
    return netlist_view(args, "sdc", path, log)


def gds_view(args, path, log):
    need(path)
    command = shlex.split(args.klayout_python) + [__file__, "gds", str(path), "--top", args.design]
    return summary(run(command, log), log)


def kit_view(args, folder, log):
    """Run the handed-off kit.py on the ASAP7 sources and compare its outputs with the handed-off ones."""
    lef, lyt, lyp = args.kit
    names = [args.tech_lef, lyt.name, lyp.name]
    need(folder / "kit.py", lef, lyt, lyp, *(folder / name for name in names))
    with tempfile.TemporaryDirectory() as scratch:
        run([sys.executable, str(folder / "kit.py"), "--lef", str(lef), "--lyt", str(lyt), "--lyp", str(lyp),
             "--out", scratch], log)
        for name in names:
            derived = pathlib.Path(scratch) / name
            if not derived.is_file() or not filecmp.cmp(derived, folder / name, shallow=False):
                raise Failure(f"kit.py derives another {name} than the one in {folder}")
    return f"kit.py derives {', '.join(names)} as handed off"


def views(args):
    folder = args.dir
    log = folder / "log"
    tech_lef = folder / "kit" / args.tech_lef
    yield "lef", lambda: tcl_view(args, args.openroad, "lef", folder / f"{args.design}.lef",
                                  log / "readback_lef.txt", tech_lef=tech_lef, pin_layer_ns=args.pin_layers[0],
                                  pin_layer_we=args.pin_layers[1])
    for corner in args.corners:
        yield f"lib_{corner}", lambda corner=corner: tcl_view(
            args, args.openroad, "lib", folder / f"{args.design}_{corner}.lib", log / f"readback_lib_{corner}.txt")
    for name in args.sdc:
        mode = pathlib.Path(name).stem.removeprefix(f"{args.design}_")
        yield f"sdc_{mode}", lambda name=name, mode=mode: sdc_view(
            args, folder / name, log / f"readback_sdc_{mode}.txt")
    yield "spef", lambda: netlist_view(args, "spef", folder / f"{args.design}.spef", log / "readback_spef.txt")
    yield "gds", lambda: gds_view(args, folder / f"{args.design}.gds", log / "readback_gds.txt")
    yield "kit", lambda: kit_view(args, folder / "kit", log / "readback_kit.txt")


def read_views(args):
    (args.dir / "log").mkdir(parents=True, exist_ok=True)
    results = []
    for name, check in views(args):
        try:
            results.append(f"PASS {name}: {check()}")
        except Failure as failure:
            results.append(f"FAIL {name}: {failure}")
        print(results[-1], flush=True)
    (args.dir / "log" / "readback.txt").write_text("".join(line + "\n" for line in results))
    return 1 if any(line.startswith("FAIL") for line in results) else 0


def read_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(args.gds))
    names = [cell.name for cell in layout.top_cells()]
    if names != [args.top]:
        sys.exit(f"error: top cells {' '.join(names) or 'none'} in place of {args.top} alone")
    top = layout.top_cell()
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    if not shapes:
        sys.exit(f"error: top cell {args.top} holds no shapes")
    print(f"{SUMMARY}top cell {args.top} with {shapes} shapes and {top.child_cells()} child cells")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    every = commands.add_parser("views", help="read back every view of a hand-off folder")
    every.add_argument("--dir", required=True, type=pathlib.Path)
    every.add_argument("--design", required=True)
    every.add_argument("--corners", nargs="+", required=True)
    every.add_argument("--sdc", nargs="+", required=True, help="names of the mode SDCs in the folder")
    every.add_argument("--tech-lef", required=True, help="name of the technology LEF in the kit folder")
    every.add_argument("--pin-layers", nargs=2, required=True, metavar=("NORTH_SOUTH", "WEST_EAST"),
                       help="layers of the signal pins on each pair of edges")
    every.add_argument("--liberty", nargs="+", required=True, type=pathlib.Path, help="cell and macro Liberty")
    every.add_argument("--kit", nargs=3, required=True, type=pathlib.Path, metavar=("LEF", "LYT", "LYP"),
                       help="ASAP7 sources of the stack derivation")
    every.add_argument("--openroad", required=True, help="OpenROAD command line, without the script")
    every.add_argument("--sta", required=True, help="OpenSTA command line, without the script")
    every.add_argument("--klayout-python", required=True, help="Python with the klayout module")
    gds = commands.add_parser("gds", help="read one GDS in KLayout")
    gds.add_argument("gds", type=pathlib.Path)
    gds.add_argument("--top", required=True)
    args = parser.parse_args()
    return read_views(args) if args.command == "views" else read_gds(args)


if __name__ == "__main__":
    sys.exit(main())
