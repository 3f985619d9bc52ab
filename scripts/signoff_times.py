#!/usr/bin/env python3
"""Where the wall time of a sign-off run went, from its out folder.

Every tool that the sign-off command starts leaves NAME.log.cmd (its command
line, written at the start) and NAME.log (written until it ends) under the
check's folder. This script pairs them by their file times and prints:

  - each tool session in order of start: start, end, seconds, folder/name;
  - each check's folder: first start, last end, span and summed seconds;
  - the checks' own times from report.json, where the run has written it.

Usage: signoff_times.py OUT_FOLDER [--min SECONDS]

Some tools write their log only when they end, so a .log.cmd without its
.log is a session still running, one that a stopped run left, or one that
wrote no log; it is printed as 'no log' and counted at the end. A session
with a log shows its time up to the log's last write. Only a folder with
report.json is from a run that ended, and the script says so when
report.json is missing.
"""
import json
import os
import signal
import sys
import time


def hms(t):
    return time.strftime("%H:%M:%S", time.gmtime(t))


def main(argv):
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    if len(argv) < 2:
        print(__doc__)
        return 2
    out = argv[1]
    least = 0.0
    if "--min" in argv:
        least = float(argv[argv.index("--min") + 1])
    if not os.path.isdir(out):
        print(f"error: no folder {out}")
        return 2
    sessions = []
    unended = 0
    for root, _dirs, files in os.walk(out):
        for f in files:
            if not f.endswith(".log.cmd"):
                continue
            cmd = os.path.join(root, f)
            log = cmd[: -len(".cmd")]
            rel = os.path.relpath(log, out)[: -len(".log")]
            start = os.path.getmtime(cmd)
            if os.path.exists(log):
                end = os.path.getmtime(log)
                sessions.append((start, end, rel))
            else:
                sessions.append((start, None, rel))
                unended += 1
    if not sessions:
        print(f"error: no tool sessions under {out}")
        return 1
    sessions.sort(key=lambda s: s[0])
    t0 = sessions[0][0]
    print(f"# tool sessions under {out} (times UTC; run's first session at {hms(t0)})")
    print(f"{'start':>8} {'end':>8} {'seconds':>8}  session")
    for start, end, rel in sessions:
        if end is None:
            print(f"{hms(start):>8} {'no log':>8} {'':>8}  {rel}")
            continue
        if end - start >= least:
            print(f"{hms(start):>8} {hms(end):>8} {end - start:8.0f}  {rel}")

    checks = {}
    for start, end, rel in sessions:
        top = rel.split(os.sep)[0]
        c = checks.setdefault(top, [start, start, 0.0, 0])
        c[0] = min(c[0], start)
        if end is not None:
            c[1] = max(c[1], end)
            c[2] += end - start
        c[3] += 1
    print()
    print("# by folder: first start, last end, span, summed session seconds, sessions")
    for top, (first, last, total, n) in sorted(checks.items(), key=lambda kv: kv[1][0]):
        print(f"{hms(first):>8} {hms(last):>8} {last - first:8.0f} {total:8.0f} {n:4d}  {top}")

    report = os.path.join(out, "report.json")
    if os.path.exists(report):
        with open(report) as fh:
            data = json.load(fh)
        print()
        print("# checks as report.json gives them")
        items = data.get("checks", [])
        if isinstance(items, dict):
            items = [dict(v, name=k) for k, v in items.items()]
        for c in items:
            name = c.get("name") or c.get("check")
            secs = c.get("seconds", c.get("time_s", c.get("duration_s")))
            print(f"{str(c.get('status', c.get('verdict', '?'))):6} {str(name):12} {secs}")
        print(f"verdict: {data.get('verdict')}")
    else:
        print()
        print("# no report.json: the run has not ended")
    print(f"sessions without a log: {unended}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
