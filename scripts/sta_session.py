"""Inputs and runs of the OpenSTA sessions behind clock_table and flat_timing."""
import os
import re
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
TOP = "dampier_ppr"
PARTITION = "ppr_channel"
COPIES = ["u_channel%d" % index for index in range(4)]
FIELDS = {"ANNOTATION": [3], "SLACK": [4], "PATH": [6], "CLOCK": [2, 5], "GATE": [5], "LEAVES": [6], "CLOCKED": [2, 3], "PROBLEM": None, "NOTE": None,
          "DONE": [0]}
TAGGED = re.compile(r"^(%s)\b(.*)$" % "|".join(FIELDS))
GATES = {
    TOP: [("", name) for name in ["gate_test0", "gate_test1", "gate_test2", "gate_test3", "gate_analysis",
                                  "gate_log"]] + [(copy, "u_root_gate") for copy in COPIES],
    PARTITION: [("", "u_root_gate")],
}


class CheckError(Exception):
    pass


def final_inputs(level, build, corner):
    """Netlists, [(instance path, SPEF)] and the levels whose settings apply, from the finish stage's files."""
    levels = [PARTITION] if level == PARTITION else [PARTITION, TOP]
    files = {name: os.path.join(build, name) for name in levels}
    netlists = [os.path.join(files[name], "final.v") for name in levels]
    spef = {name: os.path.join(files[name], "final.%s.spef" % corner) for name in levels}
    if level == PARTITION:
        parasitics = [("", spef[PARTITION])]
    else:
        parasitics = [("", spef[TOP])] + [(copy, spef[PARTITION]) for copy in COPIES]
    for path in netlists + list(spef.values()):
        if not os.path.isfile(path):
            raise CheckError("%s is missing" % path)

    # An export older than its database belongs to an earlier run.
    for name in levels:
        database = os.path.join(files[name], "final.odb")
        if os.path.isfile(database):
            for path in (os.path.join(files[name], "final.v"), spef[name]):
                if os.path.getmtime(path) < os.path.getmtime(database):
                    raise CheckError("%s is older than %s" % (path, database))

    if level == TOP:
        text = open(netlists[1]).read()
        copies = sorted(re.findall(r"^\s*%s\s+\\?(\S+)\s*\(" % PARTITION, text, flags=re.M))
        if copies != COPIES:
            raise CheckError("%s holds the partition copies %s, not %s"
                             % (netlists[1], " ".join(copies) or "none", " ".join(COPIES)))
    return levels, netlists, parasitics


def region_of(instance):
    """The partition copy that holds a flat instance name, and the name within it."""
    found = re.match(r"^(u_channel\d+)/(.*)$", instance)
    return found.groups() if found else ("", instance)


def gate_matches(gates, region, name):
    """The flat gate names that stand for one entry of GATES."""
    return [gate for gate in gates if region_of(gate)[0] == region and name in re.split(r"[./]", region_of(gate)[1])]


def tcl_list(items):
    return "{%s}" % " ".join("{%s}" % item for item in items)


def write_session(path, settings, script):
    """A Tcl file that sets the session's variables and sources the check's script."""
    lines = []
    for name, value in settings:
        lines.append("set %s %s" % (name, tcl_list(value) if isinstance(value, (list, tuple)) else "{%s}" % value))
    lines.append("source {%s}" % os.path.join(SCRIPTS, script))
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def run_sessions(sessions, threads, timeout):
    """Runs [(name, tool, tcl file, log file, environment)] side by side within the thread budget.

    Returns {name: (tagged lines or None, seconds, fault)}; fault is empty for a session that ran to its end."""
    jobs = max(1, min(len(sessions), threads // 2))
    per_session = max(1, threads // jobs)

    def run(session):
        name, tool, script, log, environment = session
        start = time.time()
        command = [tool, "-no_init", "-no_splash", "-threads", str(per_session), "-exit", script]
        with open(log, "w") as channel:
            try:
                returned = subprocess.run(command, cwd=ROOT, stdout=channel, stderr=subprocess.STDOUT,
                                          env=dict(os.environ, **environment), timeout=timeout).returncode
            except FileNotFoundError:
                return name, None, 0.0, "%s is not installed" % tool
            except subprocess.TimeoutExpired:
                return name, None, time.time() - start, "ran past %d s" % timeout
        seconds = time.time() - start
        text = open(log).read()
        tagged = [found.groups() for found in map(TAGGED.match, text.splitlines()) if found]
        errors = re.findall(r"^Error.*$", text, flags=re.M)
        if returned != 0 or errors:
            return name, None, seconds, "%s stopped (%s), see %s" % (tool, errors[-1] if errors else
                                                                   "exit %d" % returned, log)
        if not tagged or tagged[-1][0] != "DONE":
            return name, None, seconds, "%s printed no results, see %s" % (tool, log)
        lines = [(tag, body.split()) for tag, body in tagged]
        for tag, fields in lines:
            if FIELDS[tag] is not None and len(fields) not in FIELDS[tag]:
                return name, None, seconds, "unreadable line '%s %s' in %s" % (tag, " ".join(fields), log)
        return name, lines, seconds, ""

    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(run, sessions))
    return {name: (lines, seconds, fault) for name, lines, seconds, fault in results}


def number(text):
    """A figure from a tagged line; anything else stops the check."""
    try:
        value = float(text)
    except ValueError:
        raise CheckError("unreadable figure %r" % text)
    if abs(value) > 1e9:
        raise CheckError("no timed path (%s)" % text)
    return value


def annotation_fault(fields, log):
    """What the ANNOTATION line of a session reports missing, or nothing."""
    unannotated, partial, joined = (int(field) for field in fields)
    faults = []
    if unannotated:
        faults.append("%d drivers without parasitics" % unannotated)
    if partial:
        faults.append("%d drivers with part of their net missing in the SPEF" % partial)
    if joined:
        faults.append("%d drivers on nets with several drivers, which the netlist joins and the SPEF keeps apart"
                      % joined)
    return ", ".join(faults) + ", see %s" % log if faults else ""
