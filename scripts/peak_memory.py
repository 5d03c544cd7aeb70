#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# peak_memory.py    Peak memory of a command's whole process tree
# ---------------------------------------------------------------------------
"""Run a command and sample the memory of it and all its descendants.

    peak_memory.py --out FILE [--interval SECONDS] -- COMMAND ARGS...

Sizes are in MB of 2^20 bytes. The script exits with the command's own
exit code, or 128 plus the signal that ended it.
"""

import argparse
import ctypes
import os
import select
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
MB = 1 << 20
PR_SET_CHILD_SUBREAPER = 36


def fail(message, code=1):
    print(f"peak_memory: {message}", file=sys.stderr)
    sys.exit(code)


# ---------------------------------------------------------------------------
# Process table
# ---------------------------------------------------------------------------

def process_table():
    """Parent and session of every process, by pid."""
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            text = Path(f"/proc/{name}/stat").read_text()
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        # The command name may hold spaces and brackets, so split after its
        # last closing bracket.
        fields = text[text.rfind(")") + 2:].split()
        table[int(name)] = (int(fields[1]), int(fields[3]))
    return table


def tree_members(table, top, session):
    """Descendants of top, and any process left in the command's session."""
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    members = set()
    pending = [top]
    while pending:
        for child in children.get(pending.pop(), []):
            if child not in members:
                members.add(child)
                pending.append(child)
    members.update(pid for pid, (_, sid) in table.items() if sid == session)
    members.discard(os.getpid())
    return members


def resident_bytes(pid):
    fields = Path(f"/proc/{pid}/statm").read_text().split()
    return int(fields[1]) * PAGE_BYTES


def proportional_bytes(pid):
    """PSS from smaps_rollup, or None where it cannot be read."""
    try:
        for line in Path(f"/proc/{pid}/smaps_rollup").read_text().splitlines():
            if line.startswith("Pss:"):
                return int(line.split()[1]) * 1024
    except (PermissionError, FileNotFoundError, ProcessLookupError):
        return None
    return None


def available_bytes():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) * 1024
    return None


# ---------------------------------------------------------------------------
# Sampling
# ---------------------------------------------------------------------------

class Record:
    def __init__(self):
        self.samples = 0
        self.peak_rss = 0
        self.peak_pss = 0
        self.peak_at = 0.0
        self.peak_processes = 0
        self.pss_from_rss = 0
        self.min_available = None

    def sample(self, session, elapsed):
        rss = pss = live = 0
        for pid in tree_members(process_table(), os.getpid(), session):
            try:
                size = resident_bytes(pid)
            except (FileNotFoundError, ProcessLookupError, PermissionError):
                continue
            # Zombies show no resident pages. A sample that finds nothing else
            # says nothing about the command and is not counted.
            if size == 0:
                continue
            proportional = proportional_bytes(pid)
            if proportional is None:
                proportional = size
                self.pss_from_rss += 1
            live += 1
            rss += size
            pss += proportional

        available = available_bytes()
        if available is not None and (self.min_available is None or available < self.min_available):
            self.min_available = available

        if live == 0:
            return
        self.samples += 1
        if rss > self.peak_rss:
            self.peak_rss, self.peak_at, self.peak_processes = rss, elapsed, live
        self.peak_pss = max(self.peak_pss, pss)


def reap(top):
    """Collect exited children, which include orphans of the tree; return
    the command's own wait status once it has ended."""
    status = None
    while True:
        try:
            pid, code = os.waitpid(-1, os.WNOHANG)
        except ChildProcessError:
            return status
        if pid == 0:
            return status
        if pid == top:
            status = code


def wait_for_exit(handle, seconds):
    if handle is None:
        time.sleep(min(seconds, 0.2))
        return
    poller = select.poll()
    poller.register(handle, select.POLLIN)
    poller.poll(max(0, int(seconds * 1000)))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        usage="peak_memory.py --out FILE [--interval SECONDS] -- COMMAND ARGS...")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no command given after --")
    if options.interval <= 0:
        parser.error("--interval must be above zero")

    out = Path(options.out)
    if not out.parent.is_dir() or not os.access(out.parent, os.W_OK):
        fail(f"{out.parent}: no such writable folder for {out.name}")
    out.unlink(missing_ok=True)

    # Orphans of the tree are handed to this process rather than to init, so
    # a tool that daemonizes is still counted.
    libc = ctypes.CDLL(None, use_errno=True)
    libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0)

    start = time.monotonic()
    try:
        child = subprocess.Popen(command, start_new_session=True)
    except OSError as error:
        fail(f"cannot start {shlex.join(command)}: {error.strerror}",
             127 if isinstance(error, FileNotFoundError) else 126)
    top = child.pid

    def forward(signum, frame):
        try:
            os.killpg(top, signum)
        except ProcessLookupError:
            pass

    signal.signal(signal.SIGTERM, forward)
    signal.signal(signal.SIGINT, forward)

    try:
        handle = os.pidfd_open(top)
    except (AttributeError, OSError):
        handle = None

    record = Record()
    record.sample(top, 0.0)
    status = None
    next_sample = start + options.interval
    while status is None:
        status = reap(top)
        if status is not None:
            break
        wait_for_exit(handle, next_sample - time.monotonic())
        status = reap(top)
        now = time.monotonic()
        if status is None and now >= next_sample:
            record.sample(top, now - start)
            next_sample = max(next_sample + options.interval, now)
    wall = time.monotonic() - start
    child.returncode = os.waitstatus_to_exitcode(status)
    exit_code = child.returncode if child.returncode >= 0 else 128 - child.returncode

    left = tree_members(process_table(), os.getpid(), top)
    if left:
        print(f"peak_memory: {len(left)} processes of the tree still running, no longer sampled",
              file=sys.stderr)
    if record.samples == 0:
        fail(f"no sample of {shlex.join(command)} taken in {wall:.1f} s (exit {exit_code})",
             exit_code or 1)

    rows = [
        ("command", shlex.join(command)),
        ("interval_s", f"{options.interval:g}"),
        ("peak_rss_mb", f"{record.peak_rss / MB:.0f}"),
        ("peak_pss_mb", f"{record.peak_pss / MB:.0f}"),
        ("peak_at_s", f"{record.peak_at:.1f}"),
        ("peak_processes", str(record.peak_processes)),
        ("pss_from_rss", str(record.pss_from_rss)),
        ("min_available_mb", "unknown" if record.min_available is None
            else f"{record.min_available / MB:.0f}"),
        ("wall_s", f"{wall:.1f}"),
        ("samples", str(record.samples)),
        ("left_running", str(len(left))),
        ("exit", str(exit_code)),
    ]
    written = out.with_name(out.name + ".part")
    written.write_text("".join(f"{key:<17} {value}\n" for key, value in rows))
    written.replace(out)

    figures = dict(rows)
    print(f"peak_memory: peak RSS {figures['peak_rss_mb']} MB, PSS {figures['peak_pss_mb']} MB "
          f"at {figures['peak_at_s']} s of {figures['wall_s']} s, lowest available "
          f"{figures['min_available_mb']} MB, {record.samples} samples, exit {exit_code}")
    return exit_code


if __name__ == "__main__":
    sys.exit(main())
