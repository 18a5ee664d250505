#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck proof of one netlist against the RTL
# ============================================================================

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COULD_NOT_RUN = 5
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "could not run",
}


# A job that cannot be prepared ends as eqcheck's own "could not run", so it
# is never taken for a difference that was found.
def stop(message):
    print(f"FAIL eqcheck_job: {message}")
    sys.exit(COULD_NOT_RUN)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def cell_libraries(block_lib):
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
    names = []
    for flavour in ("RVT", "LVT", "SLVT"):
        names += [
            f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
        ]
    paths = [os.path.join(platform, name) for name in names]
    if block_lib:
        paths.append(os.path.abspath(block_lib))
    paths.append(os.path.join(platform, "fakeram_256x128.lib"))
    return paths


# eqcheck refuses paths through symbolic links and may not read gzip, so
# every library is copied plain into the job's input folder.
def copy_library(source, folder):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        name = name[:-3]
        with gzip.open(source, "rb") as packed, open(os.path.join(folder, name), "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, os.path.join(folder, name))
    return name


def design_description(level, path):
    with open(os.path.join(ROOT, path or os.path.join("designs", f"{level}.json"))) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\\?\S+\s*\(.*?\);\s*$\n?", re.M | re.S)


def remove_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        stop(f"no output {port} in the netlist")
    return declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)


def copy_netlist(source, target, scan_chains):
    with open(source) as handle:
        text = handle.read()
    text, physical = PHYSICAL_ONLY.subn("", text)
    if scan_chains:
        text = remove_output(text, "scan_out")
    with open(target, "w") as handle:
        handle.write(text)
    return physical


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
def write_reference(level, design, libraries, folder, scan_chains, threads, log):
    command = ["gatesyn", "ref", "--top", level, "--threads", str(threads)]
    for library in libraries:
        command += ["--lib", library]
    for box in design.get("macros", []):
        if box != "fakeram_256x128":
            command += ["--blackbox", box]
    if scan_chains:
        command += ["--remove-port", "scan_out"]
    command += ["--findings", "reference.findings", "-o", "reference.v"]
    command += [os.path.join(ROOT, name) for name in design["files"]]
    result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"reference failed with exit {result.returncode}, see {folder}/../prepare.log")


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, level, libraries, clocks, scan_chains, threads, wall, reset, reset_cycles):
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted('in/lib/' + name for name in libraries)}",
        "mode: replace",
        # The top's unique cases leave x in the reference's default arms. The
        # netlist is still held to agree whatever value such an x takes.
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    # The core and ring clocks are asynchronous, so pulses and crossings are
    # left to the sign-off's crossing check.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    # Stitched chains change only the shift path. Shift is held off, and the
    # scan outputs, which the RTL ties low, are compared on neither side.
    if scan_chains:
        lines.append("constants: {scan_en: 0}")
    # Both sides start from the named reset, held for the given ticks.
    if reset:
        name, value = reset.split("=")
        lines.append(f"reset: {{{name}: {value}}}")
        lines.append(f"reset_cycles: {reset_cycles}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="eqcheck proof of a netlist against the RTL")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="", help="design description, designs/LEVEL.json by default")
    parser.add_argument("--golden-netlist", default="",
                        help="a netlist proven equal to the RTL, compared in place of the RTL's reference")
    parser.add_argument("--block-lib", default="")
    parser.add_argument("--scan-chains", action="store_true")
    parser.add_argument("--reset", default="", help="a reset as NAME=VALUE, from which both sides start")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    # eqcheck wants its inputs one folder below its working folder, on a path
    # without symbolic links.
    work = os.path.realpath(arguments.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(inputs, "lib"))
    log = open(os.path.join(work, "prepare.log"), "w")

    design = design_description(arguments.level, arguments.design)
    clocks = [clock["port"] for clock in design["clocks"]]
    sources = cell_libraries(arguments.block_lib)
    libraries = [copy_library(source, os.path.join(inputs, "lib")) for source in sources]

    if not os.path.isfile(arguments.netlist):
        stop(f"no netlist {arguments.netlist}")
    physical = copy_netlist(arguments.netlist, os.path.join(inputs, "netlist.v"), arguments.scan_chains)
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))

    write_reference(arguments.level, design, [os.path.join(inputs, "lib", name) for name in libraries],
                    inputs, arguments.scan_chains, arguments.threads, log)
    # The reference's boxes are kept, and the netlist takes the reference's
    # place, with the same scan outputs left out.
    if arguments.golden_netlist:
        if not os.path.isfile(arguments.golden_netlist):
            stop(f"no golden netlist {arguments.golden_netlist}")
        copy_netlist(arguments.golden_netlist, os.path.join(inputs, "reference.v"), arguments.scan_chains)
    write_job(os.path.join(work, "job.yaml"), arguments.level, libraries, clocks, arguments.scan_chains,
              arguments.threads, arguments.wall, arguments.reset, arguments.reset_cycles)
    log.close()

    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as output:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=output,
                                   stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    verdict = VERDICTS.get(code, f"exit {code}")
    summary = (f"{'PASS' if code == 0 else 'FAIL'} {arguments.level} {arguments.netlist}: {verdict}, "
               f"{seconds:.0f} s, {usage.ru_maxrss / 1048576:.2f} GB peak")
    notes = []
    if physical:
        notes.append(f"{physical} physical-only cells dropped")
    if arguments.scan_chains:
        notes.append("scan_en held low, scan_out off")
    if arguments.reset:
        notes.append(f"from {arguments.reset} for {arguments.reset_cycles} cycles")
    if notes:
        summary += " (" + "; ".join(notes) + ")"
    print(summary)
    with open(os.path.join(work, "result"), "w") as handle:
        handle.write(summary + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
