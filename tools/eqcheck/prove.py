#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
FILL_CELLS = ["FILLER.*", "TAPCELL.*", "DECAP.*"]
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def fresh(directory):
    # the checker refuses a path through a link and inputs in its own folder
    directory = os.path.realpath(directory)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(os.path.join(directory, "in"))
    return directory


def top_inputs(verilog, top):
    inputs = []
    inside = False
    with open(verilog) as source:
        for line in source:
            match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
            if match:
                inside = match.group(1) == top
            if inside:
                match = re.match(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", line)
                if match:
                    inputs.append(match.group(1))
                if re.match(r"^\s*endmodule", line):
                    break
    return inputs


def write_reference(directory, top, args, blackboxes):
    command = ["gatesyn", "ref", "--top", top, "--ignore-assertions",
               "--findings", f"{directory}/in/ref.findings", "-o", f"{directory}/in/ref.v"]
    for lib in args.libs:
        command += ["--lib", lib]
    for box in blackboxes:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl
    if run(command, f"{directory}/ref.log"):
        return None
    kinds = set()
    with open(f"{directory}/in/ref.findings") as findings:
        for line in findings:
            kinds.add(line.split(" ", 1)[0])
    return sorted(kinds & set(X_FINDINGS))


def copy_netlist(source, target, top, remove_ports, log):
    command = [sys.executable, f"{HERE}/netlist_copy.py", source, target, "--top", top]
    for port in remove_ports:
        command += ["--remove-port", port]
    for cell in FILL_CELLS:
        command += ["--drop-cell", cell]
    return run(command, log)


def check(directory, name, golden, golden_top, netlist, netlist_top, boxes, args,
          coarse, golden_x, clocks, constants, last=True):
    job = [
        "input_paths:",
        f"  - {quoted([golden, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{golden_top}'",
        f"verilog_design2_top: '{netlist_top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: {'true' if coarse else 'false'}",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
    ]
    if constants:
        job.append("constants: {" + ", ".join(f"{key}: {value}" for key, value in constants.items()) + "}")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(f"{directory}/job.yaml", "w") as handle:
        handle.write("\n".join(job) + "\n")

    start = time.time()
    try:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=directory,
                              stdout=open(f"{directory}/run.log", "w"), stderr=subprocess.STDOUT,
                              timeout=args.wall + 300).returncode
    except subprocess.TimeoutExpired:
        code = 124
    seconds = time.time() - start

    verdict = "NO-REPORT"
    reason = "no report was written"
    try:
        with open(f"{directory}/report.json") as handle:
            report = json.load(handle)
        verdict = report.get("verdict", "NO-REPORT")
        reason = report.get("claim") or report.get("why") or ""
    except (OSError, ValueError):
        pass
    passed = code == 0 and verdict == "EQUIVALENT"
    state = "PROVED" if passed else "NOT PROVED" if last else "RETRY"
    line = f"{state}\t{name}\t{verdict}\texit {code}\t{seconds:.0f} s\t{reason}"
    with open(f"{directory}/result.txt", "w") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    return passed


def default_clocks(reference, top):
    return [name for name in top_inputs(reference, top) if "clk" in name]


def default_constants(reference, top):
    return {"scan_en": 0} if "scan_en" in top_inputs(reference, top) else {}


def prove_rtl(args, directory, top, module, netlist, blackboxes, name):
    directory = fresh(directory)
    x_kinds = write_reference(directory, top, args, blackboxes)
    if x_kinds is None:
        print(f"NOT PROVED\t{name}\treference not written, see {directory}/ref.log", flush=True)
        return False
    if copy_netlist(netlist, f"{directory}/in/net.v", module, args.remove_port, f"{directory}/copy.log"):
        print(f"NOT PROVED\t{name}\tnetlist not copied, see {directory}/copy.log", flush=True)
        return False
    reference = f"{directory}/in/ref.v"
    clocks = default_clocks(reference, top)
    constants = default_constants(reference, top)
    if check(directory, name, "in/ref.v", top, "in/net.v", module, "in/ref.v.boxes", args,
             True, "free", clocks, constants, last=not x_kinds):
        return True
    if not x_kinds:
        return False

    # An x of the rtl (a read past the end of an array, say) may take any
    # value only where the reference's findings name one, and only after the
    # stricter job has failed.
    for stem in ["job.yaml", "run.log", "report.json", "eqcheck.log", "result.txt"]:
        if os.path.exists(f"{directory}/{stem}"):
            os.replace(f"{directory}/{stem}", f"{directory}/free.{stem}")
    return check(directory, f"{name} (x of the rtl as any value: {' '.join(x_kinds)})", "in/ref.v", top,
                 "in/net.v", module, "in/ref.v.boxes", args, True, "dont_care", clocks, constants)


def command_rtl(args):
    module = args.module or args.top
    return prove_rtl(args, args.dir, args.top, module, args.netlist, args.blackbox, module)


def command_gates(args):
    directory = fresh(args.dir)
    if copy_netlist(args.golden, f"{directory}/in/golden.v", args.top, args.remove_port, f"{directory}/copy_golden.log") \
            or copy_netlist(args.netlist, f"{directory}/in/net.v", args.top, args.remove_port, f"{directory}/copy.log"):
        print(f"NOT PROVED\t{args.top}\tnetlist not copied, see {directory}/copy*.log", flush=True)
        return False
    shutil.copy(args.boxes, f"{directory}/in/boxes.v")
    golden = f"{directory}/in/golden.v"
    return check(directory, args.name or args.top, "in/golden.v", args.top, "in/net.v", args.top, "in/boxes.v",
                 args, False, "free", default_clocks(golden, args.top), default_constants(golden, args.top))


def write_boxes(source, target, names):
    # the boxes of the gate-level jobs, without the units that both netlists hold
    kept = []
    block = []
    with open(source) as boxes:
        for line in boxes:
            block.append(line)
            if re.match(r"^\s*endmodule", line):
                text = "".join(block)
                match = re.search(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
                if match and match.group(1) in names:
                    kept.append(text)
                block = []
    if len(kept) != len(names):
        sys.exit(f"prove: boxes {' '.join(names)} not all in {source}")
    with open(target, "w") as handle:
        handle.writelines(kept)


def command_units(args):
    directory = os.path.realpath(args.dir)
    split = f"{directory}/split"
    shutil.rmtree(split, ignore_errors=True)
    os.makedirs(split)
    command = [sys.executable, f"{HERE}/split_units.py", args.netlist, split, "--top", args.top,
               "--units", " ".join(args.units)]
    if run(command, f"{directory}/split.log"):
        print(open(f"{directory}/split.log").read().strip())
        return False

    jobs = []
    with open(f"{split}/units.tsv") as table:
        next(table)
        for line in table:
            unit, module, _ = line.rstrip("\n").split("\t")
            file_name = module.replace("$", "__")
            jobs.append((unit, module, f"{split}/{file_name}.v", f"{directory}/{file_name}"))

    unit_args = argparse.Namespace(**vars(args))
    unit_args.remove_port = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(
            lambda job: prove_rtl(unit_args, job[3], job[0], job[1], job[2], [], job[1]), jobs))

    shell = prove_rtl(args, f"{directory}/shell", args.top, args.top, f"{split}/{args.top}.v",
                      args.blackbox + args.units, f"{args.top} (units as black boxes)")

    if os.path.exists(f"{directory}/shell/in/ref.v.boxes"):
        write_boxes(f"{directory}/shell/in/ref.v.boxes", f"{directory}/boxes.v", args.blackbox)

    with open(f"{directory}/summary.tsv", "w") as summary:
        for job in jobs + [(args.top, args.top, None, f"{directory}/shell")]:
            path = f"{job[3]}/result.txt"
            summary.write(open(path).read() if os.path.exists(path) else f"NOT PROVED\t{job[1]}\tnot run\n")
    proved = sum(results) + shell
    print(f"units: {proved} of {len(jobs) + 1} jobs proved, see {directory}/summary.tsv")
    return all(results) and shell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["rtl", "gates", "units"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--module")
    parser.add_argument("--name")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden")
    parser.add_argument("--boxes")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--units", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.golden, args.boxes]:
        if path and not os.path.isfile(path):
            print(f"NOT PROVED\t{args.name or args.module or args.top}\tno file {path}", flush=True)
            sys.exit(1)

    commands = {"rtl": command_rtl, "gates": command_gates, "units": command_units}
    sys.exit(0 if commands[args.command](args) else 1)


if __name__ == "__main__":
    main()
