#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

MACROS = 20
READS = 5    # March C- reads every word five times
WRITES = 5   # and writes it five times


def simulate(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, log_path.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command for a netlist")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []

    # NETLIST COPY
    # The PDK ships behavioural models for its RVT cells only, so the copy names every cell by its
    # RVT twin, as the scan shift check does.
    netlist = pathlib.Path(args.netlist).read_text()
    netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist)
    (work / "netlist.v").write_text(netlist)
    instances = sorted(name.lstrip("\\") for name in re.findall(r"^\s*fakeram_256x128\s+(\S+)\s*\(", netlist, re.M))
    if len(instances) != MACROS:
        print(f"FAIL the netlist holds {len(instances)} buffer macros, not {MACROS}")
        return 1

    here = pathlib.Path(__file__).parent
    files = [str(pathlib.Path(model).resolve()) for model in args.model]
    files += [str((here / "bist_fakeram.v").resolve()), str((work / "netlist.v").resolve()),
              str((here / "bist_tb.sv").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")
    base = shlex.split(args.simulate) + ["-f", str(work / "files.f"), "--top", "bist_tb"]

    # FAULT-FREE RUN
    # Every word of every macro must be read and written exactly as March C- does, with no unknown
    # control, and BIST must pass.
    status, log = simulate(base, work / "clean.log", args.timeout)
    if status != 0:
        faults.append(f"the fault-free run {'timed out' if status is None else f'exited with {status}'}")
    for line in log.splitlines():
        if line.startswith("BIST") or "Error" in line or "error" in line:
            print(f"clean: {line}")
    counts = {}
    for match in re.finditer(r"^MACRO (\S+) reads (\d+) to (\d+) writes (\d+) to (\d+) unknown (\d+)", log, re.M):
        counts[match[1]] = tuple(int(value) for value in match.groups()[1:])
    if len(counts) != MACROS:
        faults.append(f"{len(counts)} macros reported their accesses, not {MACROS}")
    for name, (fewest_reads, most_reads, fewest_writes, most_writes, unknown) in sorted(counts.items()):
        if (fewest_reads, most_reads, fewest_writes, most_writes) != (READS, READS, WRITES, WRITES) or unknown:
            faults.append(f"{name}: each word read {fewest_reads} to {most_reads} times and written "
                          f"{fewest_writes} to {most_writes} times, {unknown} unknown controls")
    if not faults:
        print(f"clean: all {MACROS} macros had every word read {READS} times and written {WRITES} times")

    # ONE FAULT A MACRO
    # Bit 77 of one macro stuck at 0 must fail BIST, for each macro in turn.
    def faulty_run(instance):
        tag = re.sub(r"\W", "_", instance)
        command = base + [f"+fault_macro={instance}", "+expect_fail"]
        return instance, *simulate(command, work / f"fault_{tag}.log", args.timeout)

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for instance, status, log in pool.map(faulty_run, instances):
            planted = len(re.findall(r"^FAULT bit", log, re.M))
            if planted != 1:
                faults.append(f"{instance}: the fault went into {planted} macros")
            elif status != 0:
                done = re.search(r"^BIST done.*", log, re.M)
                faults.append(f"{instance}: not caught ({done[0] if done else 'no BIST result'}, exit {status})")
            else:
                caught += 1
    print(f"faulty runs: {caught} of {len(instances)} stuck bits caught")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"bist macros: {len(faults)} faults, logs in {work}")
        return 1
    print(f"bist macros: BIST started over AHB-Lite covers all {MACROS} macros of the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
