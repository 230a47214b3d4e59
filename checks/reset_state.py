#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

OUTPUTS = ["nt_tready", "mo_tvalid", "hp_credit_valid", "mo_tlast", "hreadyout", "hresp", "bist_done", "bist_fail"]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for a run on the RTL")
    source.add_argument("--netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="an RTL file taken from elsewhere")
    parser.add_argument("--tracker-entries", type=int, default=0)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    if args.design:
        design = json.loads(pathlib.Path(args.design).read_text())
        replaced = dict(entry.split("=", 1) for entry in args.replace)
        files = [replaced.pop(name, name) for name in design["files"]]
        if replaced:
            raise SystemExit(f"FAIL not in the design: {', '.join(replaced)}")
        if args.tracker_entries <= 0:
            raise SystemExit("FAIL the RTL needs --tracker-entries")
        entries = args.tracker_entries
    else:
        # The PDK ships behavioural models for its RVT cells only, and the other thresholds do the
        # same logic, so the copy names every cell by its RVT twin.
        netlist = pathlib.Path(args.netlist).read_text()
        (work / "netlist.v").write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist))
        files = [str(work / "netlist.v")]
        entries = 0
    (work / "reset_state_config.svh").write_text(f"localparam int TRACKER_ENTRIES = {entries};\n")

    tb = pathlib.Path(__file__).with_name("reset_state_tb.sv")
    lines = [f"+incdir+{work.resolve()}"] + [str(pathlib.Path(name).resolve()) for name in args.model + files]
    lines.append(str(tb.resolve()))
    (work / "files.f").write_text("\n".join(lines) + "\n")

    # SIMULATION
    faults = []
    command = shlex.split(args.simulate) + ["-f", str(work / "files.f"), "--top", "reset_state_tb"]
    log_path = work / "sim.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
        faults.append(f"simulation did not end within {args.timeout} s")
    if status not in (0, None):
        faults.append(f"simulation exited with {status}")

    known = set()
    verdict = None
    for line in log_path.read_text(errors="replace").splitlines():
        match = re.match(r"known (\w+) in (\d+) cycles", line)
        if match:
            known.add(match[1])
        elif line.startswith("reset state:"):
            verdict = line
        if match or "unknown" in line.lower() or "never" in line or "watchdog" in line:
            print(line)
    for name in OUTPUTS:
        if name not in known:
            faults.append(f"{name} is not known after reset")
    if verdict is None:
        faults.append("the testbench gave no verdict")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"reset state: {len(faults)} faults, see {log_path}")
        return 1
    print(f"reset state: all {len(OUTPUTS)} control outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
