#!/usr/bin/env python3
"""Memory of each sign-off's processes and of the machine, sampled."""

import argparse
import os
import re
import sys
import time


# Read every process: parent, resident memory (kB) and command line
def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as stream:
                command = stream.read().replace(b"\0", b" ").decode(errors="replace")
        except OSError:
            continue
        table[int(entry)] = (int(fields[1]), int(fields[21]) * os.sysconf("SC_PAGE_SIZE") // 1024, command)
    return table


def available_kb():
    with open("/proc/meminfo") as stream:
        values = dict(re.findall(r"^(\w+):\s+(\d+)", stream.read(), re.M))
    return int(values["MemTotal"]), int(values["MemAvailable"])


# Sum the memory of each sign-off's process tree, by its configuration
def sample(stream):
    table = processes()
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    now = time.strftime("%H:%M:%S")
    for pid, (_, _, command) in table.items():
        found = re.search(r"signoff run (\S+)\.toml", command)
        if not found or table.get(table[pid][0], (0, 0, ""))[2].find("signoff run") >= 0:
            continue
        total = 0
        queue = [pid]
        while queue:
            current = queue.pop()
            total += table.get(current, (0, 0, ""))[1]
            queue.extend(children.get(current, []))
        stream.write(f"{now}\t{os.path.basename(found.group(1))}\t{total // 1024}\n")
    memory, available = available_kb()
    stream.write(f"{now}\tmachine_used\t{(memory - available) // 1024}\n")
    stream.flush()


def summary(path):
    peaks = {}
    first = {}
    last = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2].isdigit():
                raise SystemExit(f"memory_watch: unread line in {path}: {line.strip()}")
            clock, name, value = fields[0], fields[1], int(fields[2])
            peaks[name] = max(peaks.get(name, 0), value)
            first.setdefault(name, clock)
            last[name] = clock
    if "machine_used" not in peaks or len(peaks) < 2:
        raise SystemExit(f"memory_watch: {path} holds no sign-off sample")
    for name in sorted(peaks):
        print(f"memory_watch: {name} peak {peaks[name] / 1024:.1f} GB, sampled {first[name]} to {last[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file")
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--every", type=float, default=20.0)
    args = parser.parse_args()
    if args.summary:
        return summary(args.file)
    with open(args.file, "w") as stream:
        while True:
            sample(stream)
            time.sleep(args.every)


if __name__ == "__main__":
    sys.exit(main())
