#!/usr/bin/env python3
"""Four-state run of the RTL: no control output unknown after reset."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

OUTPUTS = ["gth_req_valid", "gth_rsp_ready", "sct_valid", "vox_ready", "irq_done", "cfg_ack", "scan_out"]
MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/macros/fakeram7_256x32.sv", "tb/macros/fakeram_256x64.sv",
          "tb/macros/fakeram7_64x256.sv"]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck.sv")

OUTPUT_LINE = re.compile(r"^xcheck: output (\w+) samples (\d+) unknown (\d+) first_ns (-?[\d.]+)$")
DONE_LINE = re.compile(r"^xcheck: tile done after \d+ cycles, \d+ gathers, \d+ scatters$")
ERROR_LINE = re.compile(r"^xcheck: error (.+)$")
END_LINE = re.compile(r"^xcheck: end of run, (\d+) errors$")


def sources(design, rtl_dir):
    with open(design) as handle:
        files = json.load(handle)["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.basename(path)) if path.startswith("rtl/") else path
                 for path in files]
    return files


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)

        # The simulator runs in a session of its own, so a stop of this
        # script must take it down too.
        def stop(signum, frame):
            os.killpg(process.pid, signal.SIGKILL)
            sys.exit(128 + signum)

        signal.signal(signal.SIGTERM, stop)
        signal.signal(signal.SIGINT, stop)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="folder that replaces rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="after --: the simulator's command line, which reads OUT/run.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        files = sources(args.design, args.rtl_dir) + MODELS + [BENCH]
    except (OSError, ValueError, KeyError) as error:
        print(f"xcheck: FAIL cannot read the sources from {args.design}: {error}")
        return 1
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"xcheck: FAIL missing {', '.join(missing)}")
        return 1
    with open(os.path.join(args.out, "run.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    failures = []
    log_path = os.path.join(args.out, "sim.log")
    code = run(command, log_path, args.timeout)
    if code is None:
        failures.append(f"the simulation ran out of its {args.timeout} s, see {log_path}")
    elif code != 0:
        failures.append(f"the simulation ended with exit code {code}, see {log_path}")

    watched = {}
    ended = False
    tiles = 0
    unread = []
    with open(log_path) as log:
        for line in log.read().splitlines():
            if not line.strip():
                continue
            match = OUTPUT_LINE.match(line)
            if match:
                watched[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
                continue
            if DONE_LINE.match(line):
                tiles += 1
                print(line)
                continue
            match = ERROR_LINE.match(line)
            if match:
                failures.append(f"the bench reports: {match.group(1)}")
                continue
            match = END_LINE.match(line)
            if match:
                ended = True
                continue
            unread.append(line)

    for line in unread[:10]:
        failures.append(f"unparsed line in {log_path}: {line!r}")
    if len(unread) > 10:
        failures.append(f"{len(unread) - 10} more unparsed lines in {log_path}")

    if code == 0 and not ended:
        failures.append("the simulation did not reach its end")
    if code == 0 and tiles != 2:
        failures.append(f"{tiles} of 2 tiles completed")

    print(f"{'output':<14} {'samples':>7} {'unknown':>7}  first unknown")
    for name in OUTPUTS:
        if name not in watched:
            failures.append(f"{name} was not watched")
            continue
        samples, unknown, first = watched[name]
        print(f"{name:<14} {samples:>7} {unknown:>7}  {'-' if unknown == 0 else f'{first:.1f} ns'}")
        if samples == 0:
            failures.append(f"{name} was never sampled")
        if unknown:
            failures.append(f"{name} is unknown in {unknown} of {samples} samples, first at {first:.1f} ns")

    for failure in failures:
        print(f"xcheck: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"xcheck: {verdict}, {len(OUTPUTS)} outputs, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
