#!/usr/bin/env python3
"""Release 1.1 and the derivative in lockstep

Usage: SIM="SIMULATOR" lockstep.py RELEASED_RTL DERIVED_RTL BENCH DESIGN_JSON OUT [PLUSARGS...]

SIM is the simulator command of the project's make include, which takes
-f FILE_LIST --top TOP --seed N and plusargs. The script runs the testbench
around low_power/lockstep.sv, which holds release 1.1
(the RTL in RELEASED_RTL) and the derivative (DERIVED_RTL) side by side on
the same inputs and compares their outputs on every cycle. Every run of
DESIGN_JSON's bench, or only the PLUSARGS given, must end in BENCH PASS with
cycles compared and no mismatch, except the runs in SKIPPED, which are
named with their reason. Modules whose source differs between the
two copies get the prefix released_ in release 1.1's copy, and the
derivative's top becomes low_power_crozon.
"""

import json
import os
import re
import subprocess
import sys


# Runs that can't hold two copies of the design
SKIPPED = {
    "+test=bist_faults": "its SRAM fault model picks the faulty macro by a part of its instance path, "
                         "which the macros of both copies share",
}


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    released_rtl, derived_rtl, bench, design_file, out = sys.argv[1:6]
    design = json.load(open(design_file))
    runs = sys.argv[6:] or design["bench"]["plusargs"]
    root = os.getcwd()
    names = [os.path.basename(path) for path in design["files"]]

    # Find the modules that differ
    differing = []
    sources = {}
    for name in names:
        released = open(os.path.join(released_rtl, name)).read()
        derived = open(os.path.join(derived_rtl, name)).read()
        sources[name] = (released, derived)
        if released != derived:
            if name.endswith("_pkg.sv"):
                sys.exit(f"lockstep: the package {name} differs, so the copies can't share it")
            differing += module_names(released)
    if not differing:
        sys.exit("lockstep: the two RTL copies are equal, so nothing would be compared")
    print(f"lockstep: {len(differing)} modules differ: {' '.join(differing)}")

    # Write the copies
    os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
    pattern = re.compile(r"\b(" + "|".join(differing) + r")\b(?=\s+(?:#\s*\(|\w+\s*\())")
    files = []
    for name in names:
        released, derived = sources[name]
        if name == "crozon.sv":
            derived = re.sub(r"^(\s*module\s+)crozon\b", r"\1low_power_crozon", derived, flags=re.M)
        path = os.path.join(out, "rtl", name)
        open(path, "w").write(derived)
        files.append(path)
        if released != sources[name][1]:
            released = re.sub(r"^(\s*module\s+)(\w+)", r"\1released_\2", released, flags=re.M)
            released = pattern.sub(r"released_\1", released)
            path = os.path.join(out, "rtl", "released_" + name)
            open(path, "w").write(released)
            files.append(path)
    models = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_128x64.sv", "tb/models/ICGx2_ASAP7_75t_L.sv"]
    files += [os.path.join(root, path) for path in models + ["low_power/lockstep.sv", bench]]
    file_list = os.path.join(out, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")
    simulator = os.environ.get("SIM", "").split()
    if not simulator:
        sys.exit("lockstep: no simulator given in SIM")
    print(f"lockstep: {len(files)} files in {file_list}")

    # Run every bench run
    period = design["clocks"][0]["period_ns"]
    failed = []
    total = 0
    for number, plusargs in enumerate(runs):
        if plusargs in SKIPPED:
            print(f"lockstep: {plusargs}: skipped, because {SKIPPED[plusargs]}")
            continue
        log_path = os.path.join(out, f"run{number}.log")
        command = simulator + ["-f", file_list, "--top", design["bench"]["top"], "--seed", "1"] + plusargs.split() \
            + [f"+period_ns={period}"]
        with open(log_path, "w") as log:
            try:
                code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        text = open(log_path).read()
        lines = [line for line in text.strip().splitlines() if "warning" not in line]
        summary = re.search(r"LOCKSTEP (\d+) cycles compared, (\d+) mismatches", text)
        passed = (code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and "LOCKSTEP MISMATCH" not in text
                  and summary is not None and int(summary.group(1)) > 0 and int(summary.group(2)) == 0)
        cycles = int(summary.group(1)) if summary else 0
        total += cycles
        print(f"lockstep: {plusargs}: {'pass' if passed else 'FAIL'}, {cycles} cycles compared"
              f"{'' if passed else ', exit ' + str(code) + ', log ' + log_path}")
        if not passed:
            failed.append(plusargs)
    if failed:
        print(f"LOCKSTEP FAIL {len(failed)} of {len(runs)} runs: {'; '.join(failed)}")
        sys.exit(1)
    skipped = sum(1 for plusargs in runs if plusargs in SKIPPED)
    print(f"LOCKSTEP PASS {len(runs) - skipped} runs, {total} cycles compared with no mismatch, {skipped} skipped")


if __name__ == "__main__":
    main()
