#!/usr/bin/env python3
"""usage: peak_memory.py PID REPORT [INTERVAL_S]"""
import os
import sys
import time

TOOLS = ("openroad", "yosys", "klayout", "signoff", "verilator", "vpr_tb", "iverilog", "vvp", "python3", "magic", "netgen")


def processes():
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{name}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            with open(f"/proc/{name}/status") as handle:
                rss = 0
                for line in handle:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(name)] = (int(fields[1]), int(fields[19]), command, rss)
    return table


def is_tool(command):
    words = command.split()
    return bool(words) and any(tool in os.path.basename(word) for word in words[:2] for tool in TOOLS)


# A job is the topmost tool process under the root, and its memory is the sum
# over it and every process below it, so a sign-off run counts with its checkers.
def job_of(pid, table, root):
    job = None
    while pid in table:
        if is_tool(table[pid][2]):
            job = pid
        if pid == root:
            return job
        pid = table[pid][0]
    return None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    root = int(sys.argv[1])
    report = sys.argv[2]
    interval = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0
    peaks = {}
    while os.path.exists(f"/proc/{root}"):
        table = processes()
        totals = {}
        for pid in table:
            if pid == os.getpid():
                continue
            job = job_of(pid, table, root)
            if job is not None:
                totals[job] = totals.get(job, 0) + table[pid][3]
        for job, rss in totals.items():
            key = (job, table[job][1])
            first, peak, command = peaks.get(key, (time.time(), 0, table[job][2]))
            peaks[key] = (first, max(peak, rss), command)
        with open(report + ".new", "w") as handle:
            handle.write(f"{'start':8} {'peak GB':>8}  command\n")
            for key in sorted(peaks, key=lambda item: peaks[item][0]):
                first, peak, command = peaks[key]
                handle.write(f"{time.strftime('%H:%M:%S', time.localtime(first))} {peak / 1048576:8.2f}  {command[:160]}\n")
        os.replace(report + ".new", report)
        time.sleep(interval)


if __name__ == "__main__":
    main()
