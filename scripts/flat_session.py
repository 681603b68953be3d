# Flat timing sessions of the whole hierarchy

import hashlib
import json
import os
import re
import shlex
import subprocess
import time
from pathlib import Path

import check_support as support

TOP = "asu_top"
PARTITION_LEVELS = ("asu_bank", "asu_ingress")
SCRIPT = support.ROOT / "scripts/flat_timing.tcl"
OUT = support.ROOT / "build/checks/flat"
CORNERS = ("slow", "fast")
TIMEOUT_S = 1800


def constraints(mode):
    return support.ROOT / "flow/constraints" / f"{TOP}.{mode}.sdc"


def partition_instances(netlist):
    """Instance and master of every partition that the top's netlist holds."""
    pattern = re.compile(r"^\s*(" + "|".join(PARTITION_LEVELS) + r")\s+(\S+)\s*\(")
    found = []
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                found.append((match.group(2), match.group(1)))
    return found


def find_inputs(top_netlist=None, partition_parasitics=None, partition_netlists=None):
    """Netlists and parasitics of every level; a dict, with notes on what is left out.

    A top netlist given in place of the top's own is timed with the top's
    routed parasitics, as an edited copy of the routed netlist.
    """
    partition_parasitics = partition_parasitics or {}
    partition_netlists = partition_netlists or {}
    notes = []

    # Take the top's routed netlist, else its latest stage
    routed_netlist = support.ROOT / "build" / TOP / "final.v"
    netlist = Path(os.path.abspath(top_netlist)) if top_netlist else support.latest_file(TOP, [".v"])
    if netlist is None or not netlist.exists():
        support.fail_to_run(f"no netlist of {TOP} in build/{TOP}")
    parasitics = routed_netlist.with_suffix(".spef")
    if top_netlist is None and netlist != routed_netlist:
        notes.append(f"the top is not routed ({support.shown(netlist)} is its latest netlist), so its nets have no parasitics")
        parasitics = None
    elif not parasitics.exists():
        notes.append(f"the top has no {support.shown(parasitics)}, so its nets have no parasitics")
        parasitics = None
    elif parasitics.stat().st_mtime < routed_netlist.stat().st_mtime:
        notes.append(f"{support.shown(parasitics)} is older than {support.shown(routed_netlist)}, so the top's nets have no parasitics")
        parasitics = None

    # Take each partition's routed netlist and parasitics
    partitions = []
    for instance, master in partition_instances(netlist):
        build = support.ROOT / "build" / master
        partition_netlist = Path(os.path.abspath(partition_netlists.get(master, build / "final.v")))
        partition_spef = Path(os.path.abspath(partition_parasitics.get(master, build / "final.spef")))
        for path in (partition_netlist, partition_spef):
            if not path.exists():
                support.fail_to_run(f"{master} is not routed: no {support.shown(path)}")
        if master not in partition_parasitics and partition_spef.stat().st_mtime < partition_netlist.stat().st_mtime:
            support.fail_to_run(f"{support.shown(partition_spef)} is older than {support.shown(partition_netlist)}")
        partitions.append((instance, master, partition_netlist, partition_spef))
    if not partitions:
        support.fail_to_run(f"{support.shown(netlist)} holds no partition instance")
    return {"netlist": netlist, "parasitics": parasitics, "partitions": partitions, "notes": notes}


def describe(inputs, name):
    print(f"{name}: top {TOP} from {support.shown(inputs['netlist'])}, parasitics "
          f"{support.shown(inputs['parasitics']) if inputs['parasitics'] else 'none'}")
    for instance, master, netlist, parasitics in inputs["partitions"]:
        print(f"{name}: {instance:9} {master:11} from {support.shown(netlist)}, parasitics {support.shown(parasitics)}")
    for note in inputs["notes"]:
        print(f"{name}: note: {note}")


def fingerprint(paths):
    """Size and modification time of each input, and the session script's digest."""
    record = {str(path): [path.stat().st_size, path.stat().st_mtime] for path in paths}
    record["script"] = hashlib.sha256(SCRIPT.read_bytes()).hexdigest()
    return record


def session_files(inputs, mode):
    files = [inputs["netlist"], constraints(mode)]
    if inputs["parasitics"]:
        files.append(inputs["parasitics"])
    for _, _, netlist, parasitics in inputs["partitions"]:
        files += [netlist, parasitics]
    return sorted(set(files))


def run_session(inputs, mode, corner, out, sdc=None, name="flat"):
    """Time the flat design in one mode at one corner; returns the summary figures.

    A functional session also writes the clock arrival at every sink and the
    register pairs across partition pins. A session whose inputs have not
    changed since its last run is taken as it is.
    """
    out = Path(out)
    sdc = Path(os.path.abspath(sdc)) if sdc else constraints(mode)
    record_clocks = mode == "func"
    files = session_files(inputs, mode) + [sdc]
    stamp = dict(fingerprint(files), clocks=record_clocks, corner=corner)
    stamp_file = out / "inputs.json"
    summary_file = out / "summary.txt"
    if stamp_file.exists() and summary_file.exists() and json.loads(stamp_file.read_text()) == stamp:
        print(f"{name} {mode} {corner}: inputs unchanged since {support.shown(summary_file)}, taken as it is")
        return read_summary(summary_file)

    command = shlex.split(os.environ.get("ROUTER", ""))
    if not command:
        support.fail_to_run("no router command (set ROUTER, as tools/tools.mk does)")
    out.mkdir(parents=True, exist_ok=True)
    for stale in (stamp_file, summary_file):
        stale.unlink(missing_ok=True)
    partitions = " ".join(f"{instance} {netlist} {parasitics}" for instance, _, netlist, parasitics in inputs["partitions"])
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_SDC=str(sdc),
                       FLAT_OUT=str(out),
                       FLAT_TOP_NETLIST=str(inputs["netlist"]),
                       FLAT_TOP_SPEF=str(inputs["parasitics"] or ""),
                       FLAT_PARTITIONS=partitions,
                       FLAT_CLOCKS="1" if record_clocks else "0")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = out / "session.log"
    print(f"{name} {mode} {corner}: timing the flat design, log in {support.shown(log)}", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command + [str(SCRIPT)], cwd=support.ROOT, env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        support.fail_to_run(f"no router command {command[0]}")
    except subprocess.TimeoutExpired:
        support.fail_to_run(f"the {mode} session at the {corner} corner ran past {TIMEOUT_S} s")
    if result.returncode != 0 or not summary_file.exists():
        print("\n".join(log.read_text().splitlines()[-15:]))
        support.fail_to_run(f"the {mode} session at the {corner} corner stopped with exit {result.returncode}")

    # Refuse a session during which a level was written again
    if fingerprint(files) != {key: value for key, value in stamp.items() if key not in ("clocks", "corner")}:
        support.fail_to_run("an input changed while the session ran")
    print(f"{name} {mode} {corner}: timed in {time.monotonic() - start:.0f} s", flush=True)
    stamp_file.write_text(json.dumps(stamp, indent=1))
    return read_summary(summary_file)


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    return figures


def level_of(pin):
    """Level of a pin of the flat design: a port, the top, or a partition instance."""
    if "/" not in pin:
        return "port"
    head = pin.split("/", 1)[0]
    return head if re.fullmatch(r"u_(bank\d|ingress)", head) else "top"
