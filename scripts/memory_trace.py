#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except (FileNotFoundError, ProcessLookupError, PermissionError):
        pass
    return 0


# A process started from a thread is listed under that thread's task, not under the main one.
def children(pid):
    found = []
    try:
        tasks = os.listdir(f"/proc/{pid}/task")
    except (FileNotFoundError, ProcessLookupError):
        return found
    for task in tasks:
        try:
            with open(f"/proc/{pid}/task/{task}/children") as listing:
                found.extend(int(child) for child in listing.read().split())
        except (FileNotFoundError, ProcessLookupError):
            pass
    return found


# Command line of a process, cut short for the trace
def process_name(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as cmdline:
            words = cmdline.read().decode(errors="replace").split("\0")
    except (FileNotFoundError, ProcessLookupError):
        return "?"
    return " ".join(os.path.basename(word) if word.startswith("/") else word for word in words if word)[:120].replace('"', "'")


def tree(root):
    pending = [root]
    members = []
    while pending:
        pid = pending.pop()
        members.append(pid)
        pending.extend(children(pid))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="CSV of seconds, total and largest resident MB, largest process")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak_total = 0
    peak_single = (0, "")
    with open(args.trace, "w") as trace:
        trace.write("seconds,total_mb,largest_mb,largest\n")
        while process.poll() is None:
            sizes = [(resident_kb(pid), pid) for pid in tree(process.pid)]
            total = sum(size for size, _ in sizes)
            largest, largest_pid = max(sizes)
            name = process_name(largest_pid)
            trace.write(f"{time.time() - start:.0f},{total // 1024},{largest // 1024},\"{name}\"\n")
            trace.flush()
            peak_total = max(peak_total, total)
            if largest > peak_single[0]:
                peak_single = (largest, name)
            time.sleep(args.interval)

    elapsed = time.time() - start
    print(f"memory trace: {elapsed / 60:.1f} min, peak total {peak_total / 1048576:.1f} GB, "
          f"peak single {peak_single[0] / 1048576:.1f} GB ({peak_single[1]}), exit {process.returncode}",
          file=sys.stderr)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
