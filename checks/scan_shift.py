#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAINS = 16
WINDOW = 256


def read_trace(path):
    trace = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) (complete|broken) (\d+) ([01]) (\S+)", line.strip())
        if not match:
            raise SystemExit(f"FAIL unparsed line in {path}: {line!r}")
        chain = int(match[1])
        trace[chain] = {"state": match[2], "length": int(match[3]), "inverts": int(match[4]), "end": match[5]}
    return trace


def read_report(path):
    report = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+) flops,", line)
        if match:
            report[int(match[1])] = {"domain": match[2], "length": int(match[3])}
        elif not line.startswith("flops that capture"):
            raise SystemExit(f"FAIL unparsed line in {path}: {line!r}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True, help="chain trace of the database the netlist came from")
    parser.add_argument("--report", help="the flow's chain report, whose lengths then bind")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command for a netlist")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []

    # CHAIN LENGTHS AND POLARITY
    trace = read_trace(args.trace)
    report = read_report(args.report) if args.report else {}
    lengths = []
    inverts = []
    for chain in range(CHAINS):
        if chain not in trace:
            raise SystemExit(f"FAIL chain {chain} is missing from {args.trace}")
        traced = trace[chain]
        if traced["state"] != "complete":
            faults.append(f"chain {chain} is broken after {traced['length']} flops in the netlist")
        elif traced["end"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {traced['end']}")
        length = traced["length"]
        if args.report:
            if chain not in report:
                raise SystemExit(f"FAIL chain {chain} is missing from {args.report}")
            if report[chain]["length"] != traced["length"] and traced["state"] == "complete":
                faults.append(f"chain {chain} has {traced['length']} flops, the flow stitched {report[chain]['length']}")
            length = report[chain]["length"]
        lengths.append(length)
        # A broken chain has no polarity of its own, so it is taken from the flop count alone.
        inverts.append(traced["inverts"] if traced["state"] == "complete" else length % 2)

    (work / "scan_chains.svh").write_text(
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n"
        f"localparam int WINDOW = {WINDOW};\n")

    # NETLIST COPY
    # The PDK ships behavioural models for its RVT cells only. The LVT and SLVT cells do the same
    # logic, so the copy names every cell by its RVT twin.
    netlist = pathlib.Path(args.netlist).read_text()
    netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist)
    (work / "netlist.v").write_text(netlist)

    tb = pathlib.Path(__file__).with_name("scan_shift_tb.sv")
    files = [f"+incdir+{work.resolve()}"] + [str(pathlib.Path(m).resolve()) for m in args.model]
    files += [str((work / "netlist.v").resolve()), str(tb.resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # SIMULATION
    command = shlex.split(args.simulate) + ["-f", str(work / "files.f"), "--top", "scan_shift_tb"]
    log_path = work / "sim.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
        faults.append(f"simulation did not end within {args.timeout} s")
    log = log_path.read_text(errors="replace")
    if status not in (0, None):
        faults.append(f"simulation exited with {status}")

    passed = set()
    for line in log.splitlines():
        match = re.match(r"chain (\d+): (\d+) bits through (\d+) flops", line)
        if match:
            passed.add(int(match[1]))
            print(line)
        elif "MISMATCH" in line or "chain" in line and ("wrong" in line or "compared" in line):
            print(line)
    for chain in range(CHAINS):
        if chain not in passed:
            faults.append(f"chain {chain} did not shift its pattern through")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan shift: {len(faults)} faults, see {log_path}")
        return 1
    print(f"scan shift: all {CHAINS} chains shift, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
