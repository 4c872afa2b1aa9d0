#!/usr/bin/env python3
"""Hand-off views timed in OpenSTA against sign-off and the netlist."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

DESIGN = "rusizi_bpr"
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CHECKS = ("setup", "hold")
TIMEOUT_SECONDS = 1800

# Worst slacks of each mode and corner against the sign-off report
WORST_TOLERANCE_PS = 1.0

# Slack at each port against sign-off's endpoint table. Both timers read the same netlist,
# parasitics, Liberty and constraints, so they differ only by rounding: the plain SDC
# holds its delays to 0.0001 ps, the table its slacks to 0.001 ps, and a 5 ns ring budget
# held as a single-precision float is off by up to 0.0005 ps.
PORT_TOLERANCE_PS = 0.01

# Model against the netlist under the conditions that the model was written in. An input's
# setup and hold arcs are the netlist's own margins, so they agree to rounding. An output's
# clock-to-output table is interpolated at the 5 fF load between its load points, and the
# wire to the pin is lumped into it.
MODEL_INPUT_TOLERANCE_PS = 0.01
MODEL_OUTPUT_TOLERANCE_PS = 2.0

INFINITE_PS = 1e20
SIGNOFF_SIDES = ("sign-off table", "OpenSTA")
MODEL_SIDES = ("netlist", "model")


def log(message):
    print(f"check_views: {message}", flush=True)


# OpenSTA sessions

def run_session(arguments, name, environment):
    """One OpenSTA session of scripts/view_timing.tcl, or with SCRIPT set, one OpenROAD
    session of that script."""
    environment = dict(os.environ, VIEWS=arguments.views, **environment)
    log_path = os.path.join(arguments.logs, f"{name}.log")
    command = [arguments.sta, "-no_splash", "-exit", "scripts/view_timing.tcl"]
    if "SCRIPT" in environment:
        command = [arguments.openroad, "-no_init", "-exit", environment["SCRIPT"]]
    try:
        result = subprocess.run(
            command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
            text=True, timeout=TIMEOUT_SECONDS, check=False)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace"), "time-out"
    with open(log_path, "w", encoding="utf-8") as handle:
        handle.write(output)
    return {"output": output, "code": code, "log": log_path, "slacks": environment.get("SLACKS"),
            "model": "MODEL" in environment}


def run_all(arguments, sessions):
    """Run every session given as name: environment, a few at a time."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_session, arguments, name, environment): name
                   for name, environment in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[name] = future.result()
            state = "done" if results[name]["code"] == 0 else f"ended with {results[name]['code']}"
            log(f"{name} {state}")
    return results


def read_output(session):
    """Worst slacks in ps, and the faults seen in a session's output."""
    slacks = {}
    faults = []
    reading = False
    partial = None
    for line in session["output"].splitlines():
        if line == "view_timing: reading SDC and SPEF":
            reading = True
        elif line == "view_timing: read SDC and SPEF":
            reading = False
        elif reading and re.match(r"(Warning|Error)", line):
            faults.append(line)
        match = re.fullmatch(r"Found (\d+) partially unannotated drivers\.", line)
        if match:
            partial = int(match.group(1))
        match = re.fullmatch(r"view_timing: worst (setup|hold) (-?\d+\.\d+) ps", line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
        if line.startswith("view_timing: error"):
            faults.append(line)
    if not session["model"] and partial is None:
        faults.append("no parasitic annotation report")
    elif partial:
        faults.append(f"{partial} drivers partly annotated by the SPEF")
    if session["code"] != 0:
        faults.append(f"sta ended with {session['code']}")
    return slacks, faults


# Slack tables

def number(text):
    value = float(text)
    return None if abs(value) >= INFINITE_PS else value


def read_signoff_table(path):
    """Ports and endpoint slacks (ps) of sign-off's table of one mode and corner."""
    ports, endpoints, complete = {}, [], False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    raise ValueError(f"unexpected port row: {line.strip()}")
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError(f"unexpected slack row: {line.strip()}")
                endpoints.append((fields[1], float(fields[4]) * 1000, fields[5], fields[6]))
            elif fields[0] == "end":
                complete = True
    if not complete:
        raise ValueError("the table does not end")
    return ports, endpoints


def read_sta_table(path):
    """The rows that scripts/view_timing.tcl writes, by kind."""
    table = {"port": {}, "endpoint": [], "from": [], "required": {}, "pin": {}, "saturated": []}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port" and len(fields) == 3:
                table["port"][fields[1]] = fields[2]
            elif kind == "endpoint" and len(fields) == 7:
                table["endpoint"].append((fields[1], float(fields[4]), fields[5], fields[6]))
            elif kind == "from" and len(fields) == 5:
                table["from"].append((fields[1], fields[2], number(fields[3])))
            elif kind == "required" and len(fields) == 4:
                table["required"][(fields[1], fields[2])] = number(fields[3])
            elif kind == "pin" and len(fields) == 4:
                table["pin"][(fields[1], fields[2])] = number(fields[3])
            elif kind == "saturated" and len(fields) == 3:
                table["saturated"].append((fields[1], fields[2]))
            else:
                raise ValueError(f"unexpected row: {line.strip()}")
    return table


def check_name(side):
    return "setup" if side == "max" else "hold"


def endpoint_figures(ports, endpoints):
    """Worst slack at each port from the worst path of each endpoint, as sign-off lists
    them: an input by the endpoints whose worst path starts at it, an output by its own."""
    figures = {}
    for side, slack, endpoint, startpoint in endpoints:
        if ports.get(startpoint) == "input":
            key = (startpoint, check_name(side))
        elif ports.get(endpoint) == "output":
            key = (endpoint, check_name(side))
        else:
            continue
        figures[key] = min(figures.get(key, slack), slack)
    return figures


def port_figures(table, latest_output_hold=False):
    """Worst slack at each port over every path from or to it. An input that starts a path
    takes the timer's slack at its pin, which the enumerated paths must not undercut. With
    latest_output_hold, an output's hold slack is taken from its latest clock-to-output
    arrival, as the timing model holds it. That assumes one required time for both edges,
    as the plain SDC sets them."""
    ports = table["port"]
    figures = {}
    enumerated = {}
    for side, port, slack in table["from"]:
        if slack is None:
            continue
        key = (port, check_name(side))
        enumerated[key] = min(enumerated.get(key, slack), slack)
    for (port, check), slack in enumerated.items():
        own = table["pin"].get(("slack_max" if check == "setup" else "slack_min", port))
        if own is None or slack < own - PORT_TOLERANCE_PS:
            raise ValueError(f"{port} {check}: slack at the pin {own} against {slack:.4f} ps on a path")
        figures[(port, check)] = own
    for side, slack, endpoint, _ in table["endpoint"]:
        if ports.get(endpoint) != "output":
            continue
        key = (endpoint, check_name(side))
        figures[key] = min(figures.get(key, slack), slack)
    if latest_output_hold:
        for port, direction in ports.items():
            if direction != "output" or (port, "hold") not in figures:
                continue
            edges = [table["pin"].get((name, port)) for name in ("slack_max_rise", "slack_max_fall")]
            edges = [edge for edge in edges if edge is not None]
            late = table["required"].get(("max", port))
            early = table["required"].get(("min", port))
            if not edges or late is None or early is None:
                figures[(port, "hold")] = None
                continue
            figures[(port, "hold")] = late - max(edges) - early
    return figures


# Comparisons

def compare(sides, reference, measured, ports, tolerances, allowed=None):
    """Compare two sets of port figures, named by sides. Returns the failures and, for each
    direction and check, the largest difference and its port."""
    failures = []
    largest = {}
    keys = sorted(set(reference) | set(measured))
    for port, check in keys:
        if allowed is not None and port not in allowed:
            continue
        direction = ports.get(port, "?")
        first, second = reference.get((port, check)), measured.get((port, check))
        if first is None and second is None:
            continue
        if first is None or second is None:
            side = sides[0] if first is None else sides[1]
            failures.append(f"{direction} {port} {check}: no figure from the {side}")
            continue
        difference = second - first
        group = (direction, check)
        if group not in largest or abs(difference) > abs(largest[group][0]):
            largest[group] = (difference, port, first, second)
        if abs(difference) > tolerances.get(direction, 0.0):
            failures.append(f"{direction} {port} {check}: {sides[0]} {first:.4f}, {sides[1]} "
                            f"{second:.4f}, {difference:+.4f} ps")
    return failures, largest


def print_largest(label, largest):
    for direction in ("input", "output"):
        for check in CHECKS:
            if (direction, check) not in largest:
                print(f"  {label:24} {direction:6} {check:5} no figures")
                continue
            difference, port, first, second = largest[(direction, check)]
            print(f"  {label:24} {direction:6} {check:5} {difference:+10.4f} ps at {port} "
                  f"({first:.4f} against {second:.4f})")


def uncompared(reference, measured, ports):
    """Ports with no figure on either side, by check."""
    names = {}
    for port, direction in sorted(ports.items()):
        for check in CHECKS:
            if (port, check) not in reference and (port, check) not in measured:
                names.setdefault(f"{direction} {check}", []).append(port)
    return names


# Constraints for the timing model

def sdc_commands(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read().replace("\\\n", "")
    return [line for line in text.splitlines() if line.strip() and not line.startswith("#")]


def ports_of(command):
    match = re.search(r"\[get_ports \{([^{}]*)\}\]\s*$", command)
    return match.group(1).split() if match else []


def budget_ports(commands):
    """Ports that carry an input or output delay."""
    names = set()
    for command in commands:
        if command.startswith(("set_input_delay ", "set_output_delay ")):
            names.update(ports_of(command))
    return names


def clock_ports(commands):
    names = set()
    for command in commands:
        if command.startswith("create_clock "):
            names.update(ports_of(command))
    return names


def model_constraints(commands, conditions):
    """The plain SDC under one of three conditions. "plain" is the file itself for the model
    in its wrapper, which has none of the block's inner pins. "model" is that as the model
    was written: without derates, which write_timing_model sets aside, and without driving
    cells, because the model's input arcs already hold the input driver and its clock arcs
    start at an undriven pin. "netlist" is the file for the netlist under the model's
    conditions: without derates and with the clock ports undriven."""
    kept = []
    clocks = clock_ports(commands)
    for command in commands:
        inner = re.search(r"\[get_(pins|cells|nets) ", command)
        if conditions != "netlist" and (inner or command.startswith("current_design ")):
            if inner and not command.startswith(("set_max_delay ", "set_false_path ", "set_min_delay ",
                                                 "set_multicycle_path ")):
                raise ValueError(f"cannot apply to the model: {command[:120]}")
            continue
        if conditions in ("model", "netlist") and command.startswith("set_timing_derate "):
            continue
        if conditions == "model" and command.startswith("set_driving_cell "):
            continue
        if conditions == "netlist" and command.startswith("set_driving_cell "):
            names = ports_of(command)
            if not names:
                raise ValueError(f"unexpected driving cell command: {command[:120]}")
            driven = [name for name in names if name not in clocks]
            command = command[:command.rindex("[get_ports {")] + "[get_ports {" + " ".join(driven) + "}]"
        kept.append(command)
    return kept


def write_lines(path, lines):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper(netlist, path):
    """A wrapper with the netlist's ports around one instance of the timing model."""
    declarations = []
    with open(netlist, encoding="utf-8") as handle:
        started = False
        for line in handle:
            if not started:
                started = line.startswith(f"module {DESIGN} ")
                continue
            match = re.fullmatch(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);\s*", line)
            if match:
                if match.group(1) == "inout":
                    raise ValueError(f"the wrapper takes no inout port: {line.strip()}")
                declarations.append((match.group(1), match.group(2) or "", match.group(3)))
            elif declarations and line.strip() and not line.strip().endswith((",", ");")):
                break
    if not declarations:
        raise ValueError(f"no ports found in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in declarations]
    lines.append(f"  {DESIGN} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    write_lines(path, lines)
    return len(names)


def insertion_shift(arguments, mode, corner, sdc_path):
    """Mean register arrival of each clock with its port driven (plain SDC header) and
    undriven (the log of the model's session, beside the views), in ps."""
    driven, undriven = {}, {}
    with open(sdc_path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"#\s+(\w+): mean arrival (-?\d+\.\d+)", line)
            if match:
                driven[match.group(1)] = float(match.group(2))
    build = os.path.dirname(os.path.normpath(arguments.views))
    model_log = os.path.join(build, "logs", f"views_{mode}_{corner}.log")
    try:
        with open(model_log, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"views: (\w+) mean register arrival (-?\d+\.\d+) ps", line)
                if match:
                    undriven[match.group(1)] = float(match.group(2))
    except OSError:
        pass
    return driven, undriven


# Main check

def prepare(arguments, work, mode, corner, sdc_path=None, model_path=None):
    """SDC variants and sessions of one mode and corner."""
    name = f"{mode}_{corner}"
    plain = sdc_path or os.path.join(arguments.views, f"{DESIGN}_{mode}_{corner}.sdc")
    model = model_path or os.path.join(arguments.views, f"{DESIGN}_{mode}_{corner}.lib")
    commands = sdc_commands(plain)
    variants = {}
    for conditions in ("netlist", "model", "plain"):
        variants[conditions] = os.path.join(work, f"{name}_{conditions}.sdc")
        write_lines(variants[conditions], model_constraints(commands, conditions))
    common = {"MODE": mode, "CORNER": corner}
    wrapper = os.path.join(work, f"{DESIGN}_wrapper.v")
    sessions = {
        f"views_check_{name}": dict(common, SDC=plain, SLACKS=os.path.join(work, f"{name}.tsv")),
        f"views_check_{name}_netlist": dict(common, SDC=variants["netlist"],
                                            SLACKS=os.path.join(work, f"{name}_netlist.tsv")),
        f"views_check_{name}_model": dict(common, SDC=variants["model"], MODEL=model, WRAPPER=wrapper,
                                          SLACKS=os.path.join(work, f"{name}_model.tsv")),
        f"views_check_{name}_model_plain": dict(common, SDC=variants["plain"], MODEL=model,
                                                WRAPPER=wrapper,
                                                SLACKS=os.path.join(work, f"{name}_model_plain.tsv")),
    }
    return plain, commands, sessions


def judge(arguments, mode, corner, tag, figures, results, plain, commands, signoff_table):
    """Compare one mode and corner. Returns the number of passed and failed items."""
    name = f"{mode}_{corner}"
    label = f"{mode} {tag}"
    passed = failed = 0

    # Read every session's output and table
    tables = {}
    faults = []
    worst = {}
    for suffix in ("", "_netlist", "_model", "_model_plain"):
        session = results[f"views_check_{name}{suffix}"]
        slacks, session_faults = read_output(session)
        if suffix == "":
            worst = slacks
        faults += [f"{fault} ({session['log']})" for fault in session_faults]
        try:
            tables[suffix] = read_sta_table(session["slacks"])
        except (OSError, ValueError) as error:
            faults.append(f"cannot read {session['slacks']}: {error}")
    for fault in faults:
        print(f"  {label}: {fault}")
    if faults:
        return passed, failed + 1
    for suffix, table in tables.items():
        for side, endpoint in table["saturated"]:
            print(f"  {label}: {endpoint} reached the path limit ({side}, session {suffix or 'plain'})")
            failed += 1

    # Worst slacks against the sign-off report
    for check in CHECKS:
        reference = figures.get(f"{check}_slack_{mode}_{tag}_ns")
        measured = worst.get(check)
        if reference is None or measured is None:
            print(f"  {label} worst {check}: FAIL (no {'sign-off' if reference is None else 'OpenSTA'} figure)")
            failed += 1
            continue
        difference = measured - reference * 1000
        good = abs(difference) <= WORST_TOLERANCE_PS
        passed += good
        failed += not good
        print(f"  {label} worst {check}: sign-off {reference * 1000:.4f}, OpenSTA {measured:.4f}, "
              f"{difference:+.4f} ps {'ok' if good else 'FAIL'}")

    # Every port against sign-off's endpoint table
    flat = tables[""]
    signoff_ports, signoff_endpoints = signoff_table
    port_failures = []
    if signoff_ports != flat["port"]:
        only = sorted(set(signoff_ports.items()) ^ set(flat["port"].items()))
        port_failures.append(f"the port lists differ: {only[:6]}")
    reference = endpoint_figures(signoff_ports, signoff_endpoints)
    measured = endpoint_figures(flat["port"], flat["endpoint"])
    tolerances = {"input": PORT_TOLERANCE_PS, "output": PORT_TOLERANCE_PS}
    failures, largest = compare(SIGNOFF_SIDES, reference, measured, flat["port"], tolerances)
    port_failures += failures
    print_largest(f"{label} ports", largest)
    for group, names in sorted(uncompared(reference, measured, flat["port"]).items()):
        print(f"  {label} ports: no figure on either side for {len(names)} {group}: {' '.join(names[:6])}"
              f"{' ...' if len(names) > 6 else ''}")
    compared = len(set(reference) & set(measured))
    for failure in port_failures:
        print(f"  {label} ports FAIL: {failure}")
    print(f"  {label} ports: {compared} figures compared, {len(port_failures)} failed")
    passed += not port_failures
    failed += bool(port_failures)

    # Timing model against the netlist, as the model was written
    allowed = budget_ports(commands)
    try:
        netlist = port_figures(tables["_netlist"], latest_output_hold=True)
        model = port_figures(tables["_model"])
        plain_netlist = port_figures(flat)
        plain_model = port_figures(tables["_model_plain"])
        earliest = port_figures(tables["_netlist"])
    except ValueError as error:
        print(f"  {label} model FAIL: {error}")
        return passed, failed + 1
    tolerances = {"input": MODEL_INPUT_TOLERANCE_PS, "output": MODEL_OUTPUT_TOLERANCE_PS}
    model_failures, largest = compare(MODEL_SIDES, netlist, model, flat["port"],
                                      tolerances, allowed)
    print_largest(f"{label} model", largest)
    left_out = sorted(port for port in flat["port"] if port not in allowed)
    print(f"  {label} model: no port budget, not compared: {' '.join(left_out)}")
    for failure in model_failures:
        print(f"  {label} model FAIL: {failure}")
    compared = len([key for key in set(netlist) & set(model) if key[0] in allowed
                    and netlist[key] is not None and model[key] is not None])
    print(f"  {label} model: {compared} figures compared, {len(model_failures)} failed")
    passed += not model_failures
    failed += bool(model_failures)

    # What the model gives with the plain SDC, against the netlist with the same SDC
    _, plain_largest = compare(MODEL_SIDES, plain_netlist, plain_model, flat["port"],
                               {"input": INFINITE_PS, "output": INFINITE_PS}, allowed)
    print_largest(f"{label} model, plain SDC", plain_largest)
    _, hold_largest = compare(("earliest", "latest"), earliest, netlist, flat["port"],
                              {"input": INFINITE_PS, "output": INFINITE_PS}, allowed)
    if ("output", "hold") in hold_largest:
        difference, port, _, _ = hold_largest[("output", "hold")]
        print(f"  {label} model: output hold from the latest clock-to-output is up to "
              f"{difference:+.4f} ps over the earliest ({port})")
    driven, undriven = insertion_shift(arguments, mode, corner, plain)
    for clock in sorted(driven):
        if clock in undriven:
            print(f"  {label} model: {clock} mean register arrival {driven[clock]:.1f} ps driven, "
                  f"{undriven[clock]:.1f} ps undriven ({driven[clock] - undriven[clock]:+.1f} ps)")
    return passed, failed


def read_signoff_tables(timing):
    tables = {}
    for mode in MODES:
        for _, tag in CORNERS:
            tables[(mode, tag)] = read_signoff_table(os.path.join(timing, mode, tag, "sta.tsv"))
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--timing", help="sign-off timing folder (default: beside the report)")
    parser.add_argument("--database", required=True, help="final database that the views come from")
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--logs", required=True, help="folder for the OpenSTA logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="/usr/local/bin/sta")
    parser.add_argument("--openroad", default="openroad", help="for the plain SDC on bad inputs")
    parser.add_argument("--selftest", action="store_true",
                        help="run each comparison on bad inputs too, in mode func at the slow corner")
    arguments = parser.parse_args()
    timing = arguments.timing or os.path.join(os.path.dirname(arguments.report), "timing")

    # Read the sign-off figures, and the database that sign-off judged
    log(f"{arguments.views} against {arguments.report}")
    missing = [name for name in ("PLATFORM_DIR", "ASAP7_USE_VT") if not os.environ.get(name)]
    if missing:
        log(f"{' and '.join(missing)} not set (make views sets them)")
        log("0 passed, 1 failed")
        return 1
    try:
        with open(arguments.report, encoding="utf-8") as handle:
            report = json.load(handle)
        figures = report["figures"]
        judged = report["inputs"]
        signoff_tables = read_signoff_tables(timing)
    except (OSError, ValueError, KeyError) as error:
        log(f"cannot read the sign-off figures: {error}")
        log("0 passed, 1 failed")
        return 1
    os.makedirs(arguments.logs, exist_ok=True)
    work = os.path.join(arguments.logs, "views_check")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    failed = 0
    tail = os.path.join(*os.path.normpath(arguments.database).split(os.sep)[-3:])
    keys = [key for key in judged if key == arguments.database or key.endswith(tail)]
    if len(keys) != 1:
        log(f"the report names no single database like {arguments.database}")
        failed += 1
    for mode in MODES:
        for corner, _ in CORNERS:
            path = os.path.join(arguments.views, f"{DESIGN}_{mode}_{corner}.sdc")
            try:
                with open(path, encoding="utf-8") as handle:
                    match = re.search(r"sha256 ([0-9a-f]{64})", handle.read(2000))
            except OSError:
                match = None
            if not match or len(keys) != 1 or match.group(1) != judged[keys[0]]:
                log(f"{path} does not come from the database that sign-off judged")
                failed += 1

    # Write the model's wrapper and the constraints, then time every mode and corner
    try:
        count = write_wrapper(os.path.join(arguments.views, f"{DESIGN}.v"),
                              os.path.join(work, f"{DESIGN}_wrapper.v"))
        log(f"wrapper with {count} ports written")
        runs = [(mode, corner, tag) for mode in MODES for corner, tag in CORNERS]
        if arguments.selftest:
            runs = [("func", "slow", "SS")]
        prepared = {}
        sessions = {}
        for mode, corner, tag in runs:
            prepared[(mode, corner)] = prepare(arguments, work, mode, corner)
            sessions.update(prepared[(mode, corner)][2])
        if arguments.selftest:
            bad = selftest_inputs(arguments, work)
            for entry in bad["prepared"].values():
                sessions.update(entry[2])
            sessions.update(bad["plain"])
    except (OSError, ValueError) as error:
        log(f"cannot prepare the sessions: {error}")
        log(f"0 passed, {failed + 1} failed")
        return 1
    log(f"timing {len(sessions)} sessions, {arguments.jobs} at a time")
    results = run_all(arguments, sessions)

    # Compare with sign-off and the netlist
    passed = 0
    for mode, corner, tag in runs:
        log(f"{mode} {corner}")
        plain, commands, _ = prepared[(mode, corner)]
        good, bad_count = judge(arguments, mode, corner, tag, figures, results, plain, commands,
                                signoff_tables[(mode, tag)])
        passed += good
        failed += bad_count
    if arguments.selftest:
        try:
            good, bad_count = selftest_judge(figures, results, bad, signoff_tables)
        except (OSError, ValueError) as error:
            log(f"cannot judge the bad inputs: {error}")
            good, bad_count = 0, 1
        passed += good
        failed += bad_count
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# Bad inputs

SELFTEST_OUTPUT = "result_data[3]"
SELFTEST_OUTPUT_STEP_PS = 5.0
SELFTEST_MISSING = "fill_tvalid"
SELFTEST_ARC_PORT = "fill_tdata[0]"
SELFTEST_ARC_STEP_PS = 5.0
SELFTEST_DROPPED_PORT = "pixel_phase"


def selftest_inputs(arguments, work):
    """A plain SDC with one output budget moved, and models with one arc moved and one
    port's arcs removed, all of mode func at the slow corner."""
    base = os.path.join(arguments.views, f"{DESIGN}_func_slow")
    bad_sdc = os.path.join(work, "bad_output_budget.sdc")
    commands = sdc_commands(base + ".sdc")
    late = [command for command in commands if command.startswith("set_output_delay ")
            and " -max " in command and SELFTEST_OUTPUT in ports_of(command)]
    if len(late) != 1:
        raise ValueError(f"no single late output delay on {SELFTEST_OUTPUT}")
    value = float(late[0].split()[1]) + SELFTEST_OUTPUT_STEP_PS
    clock = re.search(r"-clock (\[get_clocks \{\w+\}\])", late[0]).group(1)
    shutil.copy(base + ".sdc", bad_sdc)
    with open(bad_sdc, "a", encoding="utf-8") as handle:
        handle.write(f"set_output_delay {value:.4f} -clock {clock} -max [get_ports {{{SELFTEST_OUTPUT}}}]\n")

    with open(base + ".lib", encoding="utf-8") as handle:
        library = handle.read()
    moved = move_arc(library, SELFTEST_ARC_PORT, "setup_rising", SELFTEST_ARC_STEP_PS)
    bad_arc = os.path.join(work, "bad_arc.lib")
    write_lines(bad_arc, [moved])
    removed = remove_arc(library, SELFTEST_DROPPED_PORT, "setup_rising")
    bad_pin = os.path.join(work, "bad_missing_arc.lib")
    write_lines(bad_pin, [removed])

    # Committed constraints with a reference pin that cannot be resolved, and with a
    # command that the plain SDC does not carry
    build = os.path.dirname(os.path.normpath(arguments.views))
    sources = {
        "bad_reference_pin": "set_input_delay 100 -clock core_clk -clock_fall -max -add_delay "
                             "-reference_pin [get_pins {u_fill.beat_data[0]$_DFF_P_/CLK}] "
                             "[get_ports fill_tvalid]",
        "bad_command": "set_max_time_borrow 20 [get_clocks core_clk]",
    }
    plain_sessions = {}
    for name, line in sources.items():
        source = os.path.join(work, f"{name}_source.sdc")
        write_lines(source, [f"source constraints/{DESIGN}_func.sdc", line])
        plain_sessions[f"views_check_{name}"] = {
            "SCRIPT": "scripts/plain_sdc.tcl", "MODE": "func", "CORNER": "slow", "THREADS": "1",
            "BUILD": build, "SDC": source, "OUTPUT": os.path.join(work, f"{name}.sdc")}

    prepared = {}
    for name, sdc_path, model_path in (("bad_output_budget", bad_sdc, None),
                                       ("bad_arc", None, bad_arc),
                                       ("bad_missing_arc", None, bad_pin)):
        subfolder = os.path.join(work, name)
        os.makedirs(subfolder)
        shutil.copy(os.path.join(work, f"{DESIGN}_wrapper.v"), subfolder)
        plain, commands, sessions = prepare(arguments, subfolder, "func", "slow", sdc_path, model_path)
        sessions = {key.replace("views_check_", f"views_check_{name}_"): value
                    for key, value in sessions.items()}
        keep = f"views_check_{name}_func_slow" + ("" if name == "bad_output_budget" else "_model")
        sessions = {key: value for key, value in sessions.items() if key == keep}
        prepared[name] = (plain, commands, sessions)
    return {"prepared": prepared, "plain": plain_sessions}


def timing_group(library, port, kind):
    """Span of the one timing group of a kind on a pin of the model."""
    start = library.find(f'pin("{port}")')
    if start < 0:
        raise ValueError(f"no pin {port} in the model")
    end = library.find("\n    pin(", start + 1)
    end = len(library) if end < 0 else end
    found = [match for match in re.finditer(r"\n      timing\(\) \{\n(.*?)\n      \}", library[start:end], re.S)
             if f"timing_type : {kind};" in match.group(1)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} {kind} arcs on {port} in the model")
    return start + found[0].start(), start + found[0].end()


def move_arc(library, port, kind, step):
    begin, end = timing_group(library, port, kind)
    group = re.sub(r'values\("(-?\d+\.\d+)"\)',
                   lambda match: f'values("{float(match.group(1)) + step:.5f}")', library[begin:end])
    return library[:begin] + group + library[end:]


def remove_arc(library, port, kind):
    begin, end = timing_group(library, port, kind)
    return library[:begin] + library[end:]


def selftest_judge(figures, results, bad, signoff_tables):
    """Each bad input must fail its comparison at the port that was changed, and only there."""
    passed = failed = 0
    log("bad inputs")

    def expect(label, failures, port, check):
        nonlocal passed, failed
        hits = [failure for failure in failures if f" {port} {check}:" in failure]
        good = len(hits) == 1 and len(failures) == 1
        for failure in failures:
            print(f"  {label}: {failure}")
        print(f"  {label}: {'failed as expected' if good else 'did not fail as expected'}")
        passed += good
        failed += not good

    # Plain SDC with one output budget 5 ps later, against sign-off
    session = results["views_check_bad_output_budget_func_slow"]
    slacks, faults = read_output(session)
    table = read_sta_table(session["slacks"]) if not faults else None
    if table is None:
        print(f"  bad output budget: {faults}")
        failed += 1
    else:
        worst = figures.get("setup_slack_func_SS_ns", 0) * 1000
        print(f"  bad output budget: worst setup {slacks.get('setup', float('nan')):.4f} ps, "
              f"sign-off {worst:.4f} ps")
        ports, endpoints = signoff_tables[("func", "SS")]
        failures, _ = compare(SIGNOFF_SIDES, endpoint_figures(ports, endpoints),
                              endpoint_figures(table["port"], table["endpoint"]), table["port"],
                              {"input": PORT_TOLERANCE_PS, "output": PORT_TOLERANCE_PS})
        expect("bad output budget", failures, SELFTEST_OUTPUT, "setup")

    # Sign-off table without the rows that start at one input
    good_table = read_sta_table(results["views_check_func_slow"]["slacks"])
    ports, endpoints = signoff_tables[("func", "SS")]
    thinned = [row for row in endpoints if row[3] != SELFTEST_MISSING]
    failures, _ = compare(SIGNOFF_SIDES, endpoint_figures(ports, thinned),
                          endpoint_figures(good_table["port"], good_table["endpoint"]), good_table["port"],
                          {"input": PORT_TOLERANCE_PS, "output": PORT_TOLERANCE_PS})
    hits = [failure for failure in failures if f" {SELFTEST_MISSING} " in failure and "no figure" in failure]
    for failure in failures:
        print(f"  sign-off rows removed: {failure}")
    good = len(hits) >= 1 and len(hits) == len(failures)
    print(f"  sign-off rows removed: {'failed as expected' if good else 'did not fail as expected'}")
    passed += good
    failed += not good

    # Plain SDC from committed constraints that it cannot carry
    for name, expected in (("bad_reference_pin", "reference pin"),
                           ("bad_command", "cannot write: set_max_time_borrow")):
        session = results[f"views_check_{name}"]
        seen = expected in session["output"]
        written = os.path.exists(bad["plain"][f"views_check_{name}"]["OUTPUT"])
        good = session["code"] != 0 and seen and not written
        print(f"  {name.replace('_', ' ')}: plain_sdc ended with {session['code']}, "
              f"{'reported' if seen else 'did not report'} '{expected}', "
              f"{'wrote' if written else 'wrote no'} SDC: "
              f"{'failed as expected' if good else 'did not fail as expected'}")
        passed += good
        failed += not good

    # Models with one arc moved and one arc removed, against the netlist
    netlist = port_figures(read_sta_table(results["views_check_func_slow_netlist"]["slacks"]),
                           latest_output_hold=True)
    for name, port in (("bad_arc", SELFTEST_ARC_PORT), ("bad_missing_arc", SELFTEST_DROPPED_PORT)):
        session = results[f"views_check_{name}_func_slow_model"]
        _, faults = read_output(session)
        if faults:
            print(f"  {name}: {faults}")
            failed += 1
            continue
        allowed = budget_ports(bad["prepared"][name][1])
        model = port_figures(read_sta_table(session["slacks"]))
        failures, _ = compare(MODEL_SIDES, netlist, model, good_table["port"],
                              {"input": MODEL_INPUT_TOLERANCE_PS, "output": MODEL_OUTPUT_TOLERANCE_PS},
                              allowed)
        expect(name.replace("_", " "), failures, port, "setup")
    return passed, failed


if __name__ == "__main__":
    sys.exit(main())
