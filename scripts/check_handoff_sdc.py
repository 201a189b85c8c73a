#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py  Hand-off SDCs loaded alone, against sign-off's
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNER_TAGS = {"ss": "SS", "ff": "FF"}
SESSION_TIMEOUT_S = 1800
SHOWN_MISMATCHES = 8
SESSION_SCRIPT = Path(__file__).with_name("sdc_delays.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--loader", required=True, help="command of the timer that reads the netlist, before the script")
parser.add_argument("--netlist", required=True, help="hand-off netlist")
parser.add_argument("--out", required=True, help="folder for the sessions' logs and constraints")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--signed", required=True, help="timing folder of the sign-off run, with MODE/CORNER/effective.sdc")
parser.add_argument("--handoff", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "SDC"),
                    help="hand-off SDC of a mode at corner ss or ff")
args = parser.parse_args()

if not args.handoff:
    sys.exit("check_handoff_sdc: no hand-off SDC given")
for mode, corner, _ in args.handoff:
    if corner not in CORNER_TAGS:
        sys.exit(f"check_handoff_sdc: corner {corner} is not ss or ff")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def check(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


# -----------------------------------------------------------------------------
# Text of the hand-off SDCs
# -----------------------------------------------------------------------------

# A hand-off SDC holds SDC commands and plain Tcl only. Reading another file
# or calling a procedure of the sign-off tool or of the project would tie it
# to this machine.
FOREIGN = [
    (re.compile(r"^\s*source\b"), "source line"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "helper procedure"),
    (re.compile(r"^\s*proc\b"), "procedure definition"),
]

for mode, corner, handoff in args.handoff:
    name = Path(handoff).name
    if not Path(handoff).is_file():
        check(False, f"{name}: no such file, {handoff}")
        continue
    found = []
    for number, line in enumerate(Path(handoff).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, kind in FOREIGN:
            if pattern.search(line):
                found.append(f"{kind} {number}: {line.strip()}")
    for item in found:
        check(False, f"{name} {item}")
    if not found:
        check(True, f"{name} sources no file and calls no helper procedure")


# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------

def session(role, mode, corner, sdc):
    label = f"{role}_{Path(sdc).stem}_{corner}"
    written = out / f"{label}.sdc"
    log = out / f"{label}.log"
    written.unlink(missing_ok=True)
    environment = dict(os.environ, SDC_ROLE=role, SDC_FILE=sdc, SDC_CORNER=CORNER_TAGS[corner],
                       SDC_NETLIST=args.netlist, SDC_OUT=str(written))
    command = shlex.split(args.loader) + [str(SESSION_SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT_S)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as timeout:
        partial = timeout.stdout or b""
        if isinstance(partial, bytes):
            partial = partial.decode(errors="replace")
        text, code = f"{partial}\ntimed out after {SESSION_TIMEOUT_S} s\n", None
    except OSError as error:
        text, code = f"{command[0]}: {error}\n", None
    log.write_text(text)
    return label, text, code, written


def ending(code):
    return "the session did not finish" if code is None else f"the session ended with exit code {code}"


jobs = [("load", mode, corner, handoff) for mode, corner, handoff in args.handoff]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    sessions = list(pool.map(lambda job: session(*job), jobs))
results = dict(zip(jobs, sessions))


# -----------------------------------------------------------------------------
# Port delays as read
# -----------------------------------------------------------------------------

# Each delay of the written constraints, keyed by command, port, edge,
# side and clock edge, with its value and reference pin
DELAY_LINE = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[0-9.]+)\s+(.*)\[get_ports \{(.+)\}\]\s*$")
CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(.+?)\}\]")


def delays(path):
    table = {}
    unread = []
    for line in path.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            unread.append(line)
            continue
        command, value, options, port = match.groups()
        words = options.split()
        clock = CLOCK.search(options)
        reference = REFERENCE.search(options)
        clock_name = clock.group(1) if clock else "none"
        clock_edge = "fall" if "-clock_fall" in words else "rise"
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
        sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
        for edge in edges:
            for side in sides:
                key = (command.split("_")[1], port, edge, side, clock_name, clock_edge)
                table[key] = (float(value), reference.group(1) if reference else "none")
    return table, unread


def describe(key):
    kind, port, edge, side, clock, clock_edge = key
    return f"{kind} delay {port} {side} {edge} on {clock} {clock_edge}"


# Sign-off's constraints as read give the budgets and reference pins that
# were signed off. They are written in ns, and the hand-off in the SDC's own
# units, which the clock period tells apart.
PERIOD = re.compile(r"^create_clock -name clk -period ([0-9.]+)")


def period(path):
    for line in path.read_text().splitlines():
        match = PERIOD.match(line)
        if match:
            return float(match.group(1))
    return None


signed_tables = {}
for mode, corner in sorted({(mode, corner) for mode, corner, _ in args.handoff}):
    effective = Path(args.signed) / mode / CORNER_TAGS[corner] / "effective.sdc"
    if not effective.is_file():
        check(False, f"sign-off's constraints of {mode} at {CORNER_TAGS[corner]}: no such file, {effective}")
        continue
    table, unread = delays(effective)
    check(bool(table) and not unread and period(effective) is not None,
          f"sign-off's constraints of {mode} at {CORNER_TAGS[corner]}: {len(table)} port delays read"
          + (f", {len(unread)} lines unread: {unread[0]}" if unread else ""))
    signed_tables[(mode, corner)] = (table, period(effective))


# -----------------------------------------------------------------------------
# Hand-off SDCs loaded alone and compared
# -----------------------------------------------------------------------------

for mode, corner, handoff in args.handoff:
    name = Path(handoff).name
    tag = CORNER_TAGS[corner]
    label, text, code, written = results[("load", mode, corner, handoff)]
    lines = text.splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("sdc_delays: reading")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("sdc_delays: read ")), None)
    messages = [line for line in lines[start:end] if re.search(r"warning|error", line, re.IGNORECASE)] \
        if start is not None else []
    for message in messages:
        check(False, f"{name} at {tag}: {message.strip()}")
    loaded = code == 0 and start is not None and end is not None and written.exists()
    if not loaded:
        check(False, f"{name} at {tag} did not load alone: {ending(code)}, see {out / label}.log")
        continue
    if not messages:
        check(True, f"{name} at {tag} loads alone on the hand-off netlist with no error or warning")

    if (mode, corner) not in signed_tables or not signed_tables[(mode, corner)][1] or not period(written):
        check(False, f"{name} at {tag}: no signed-off constraints of {mode} to compare with")
        continue
    signed_table, signed_period = signed_tables[(mode, corner)]
    scale = period(written) / signed_period
    expected = {key: (value * scale, pin) for key, (value, pin) in signed_table.items()}
    table, unread = delays(written)
    if unread:
        check(False, f"{name} at {tag}: {len(unread)} delay lines unread: {unread[0]}")
    mismatches = []
    for key in sorted(set(expected) | set(table)):
        if key not in table:
            mismatches.append(f"{describe(key)} missing")
        elif key not in expected:
            mismatches.append(f"{describe(key)} not signed off")
        else:
            (value, reference), (want_value, want_reference) = table[key], expected[key]
            if abs(value - want_value) > 1e-3 * scale or reference != want_reference:
                mismatches.append(f"{describe(key)} is {value:g} from {reference}, "
                                  f"sign-off read {want_value:g} from {want_reference}")
    for mismatch in mismatches[:SHOWN_MISMATCHES]:
        check(False, f"{name} at {tag}: {mismatch}")
    if len(mismatches) > SHOWN_MISMATCHES:
        check(False, f"{name} at {tag}: {len(mismatches) - SHOWN_MISMATCHES} more port delays differ")
    if not mismatches and table:
        references = sorted({(key[4], pin) for key, (_, pin) in table.items()})
        check(True, f"{name} at {tag}: {len(table)} port delays equal those that sign-off read in {mode}; "
                    + ", ".join(f"{clock} from {pin}" for clock, pin in references))
    elif not table:
        check(False, f"{name} at {tag}: no port delay read")

print(f"check_handoff_sdc: {len(failures)} failures")
sys.exit(1 if failures else 0)
