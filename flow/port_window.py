#!/usr/bin/env python3
# ============================================================================
# port_window.py
# The refined-vector port's window, part by part, from sign-off runs
# ============================================================================
#
# Times the path from rv_ready to the rv_valid capture register on the
# layout, parasitics and constraints of each sign-off run given, setup at
# SS and hold at FF (flow/port_window.tcl), and writes a table of the parts
# that sum to each slack and to the window, their sum.
#
#   port_window.py --run r28 build/signoff/lovech_bpu --run r31 ... --out TABLE.rst

import argparse
import os
import re
import subprocess
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v] )?(.*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
DERATE_LATE = 1.05
DERATE_EARLY = 0.95


def fail(message):
    print(f"port_window: {message}", file=sys.stderr)
    sys.exit(1)


def timed(run, corner):
    env = dict(os.environ, SIGNOFF_RUN=run, CORNER=corner)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/port_window.tcl"],
                            env=env, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        fail(f"timing of {run} at {corner} failed:\n{result.stderr[-2000:]}")
    text = result.stdout
    if "PORT_WINDOW end" not in text:
        fail(f"timing of {run} at {corner} did not finish")
    return text[text.index("PORT_WINDOW corner"):text.index("PORT_WINDOW end")]


def rows(report):
    """Each report line as (delay, time, description), in order."""
    found = []
    for line in report.splitlines():
        match = LINE.match(line)
        if match:
            found.append((float(match.group(2)), float(match.group(3)), match.group(5).strip()))
            continue
        match = TOTAL.match(line)
        if match:
            found.append((0.0, float(match.group(1)), match.group(2)))
    return found


def instance(description):
    match = re.match(r"^(\S+)/\S+ \(", description)
    return match.group(1) if match else None


def parse(report, corner):
    lines = rows(report)
    edges = [i for i, row in enumerate(lines) if row[2].startswith("clock core_clk (rise edge)")]
    external = [i for i, row in enumerate(lines) if row[2].startswith("input external delay")]
    arrival = [i for i, row in enumerate(lines) if row[2] == "data arrival time"]
    if len(edges) != 2 or len(external) != 1 or not arrival:
        fail(f"report at {corner} is not one input path with expanded clocks")
    launch = lines[edges[0]:external[0]]
    data = lines[external[0]:arrival[0] + 1]
    capture = lines[edges[1]:]

    def last_clock_pin(part):
        pins = [row for row in part if row[2].split(" ")[0].endswith("/CLK")]
        if not pins:
            fail(f"no register clock pin in a clock path at {corner}")
        return pins[-1]

    reference = last_clock_pin(launch)
    edge = capture[0][1]
    captured = last_clock_pin(capture)
    result = {
        "edge": edge,
        "reference": reference[2].split("/CLK")[0],
        "reference_arrival": reference[1] - lines[edges[0]][1],
        "capture_arrival": captured[1] - edge,
        "external": lines[external[0]][0],
    }

    # Data path: the port, its input buffer, and the gates after it
    port_delay = 0.0
    buffer_delay = 0.0
    gates = []
    wires = 0.0
    previous = None
    for delay, time, description in data[1:-1]:
        name = instance(description)
        if description.startswith("rv_ready (in)"):
            port_delay += delay
            continue
        if name is None:
            fail(f"unread data path line at {corner}: {description}")
        cell = re.search(r"\((\S+)\)", description).group(1)
        if name == previous:
            if name.startswith("input"):
                buffer_delay += delay
            else:
                gates.append((name, cell, delay))
        else:
            wires += delay
        previous = name
    result.update(port=port_delay, buffer=buffer_delay, wires=wires,
                  gates=[gate for gate in gates if not gate[0].endswith("rv_valid$_SDFF_PP0_")],
                  data=data[-1][1] - data[0][1])

    # The clock paths' common part: the instances that both pass through
    def path_instances(part):
        names = []
        for delay, time, description in part:
            name = instance(description)
            if not name or name.endswith("$_DFF_P_") or "rv_valid" in name:
                continue
            if names and names[-1][0] == name:
                names[-1] = (name, time - part[0][1])
            else:
                names.append((name, time - part[0][1]))
        return names

    launch_path = path_instances(launch)
    capture_path = path_instances(capture)
    common = 0
    while (common < min(len(launch_path), len(capture_path))
           and launch_path[common][0] == capture_path[common][0]):
        common += 1
    result["common_stages"] = common
    result["common_launch"] = launch_path[common - 1][1] if common else 0.0
    result["common_capture"] = capture_path[common - 1][1] if common else 0.0

    for key, label in (("uncertainty", "clock uncertainty"), ("crpr", "clock reconvergence pessimism"),
                       ("library", "library setup time" if corner == "SS" else "library hold time"),
                       ("slack", "slack")):
        matches = [row[0] if key != "slack" else row[1] for row in lines if row[2].startswith(label)]
        if key == "slack":
            matches = [float(line.split()[0]) for line in report.splitlines() if line.strip().endswith(
                ("slack (MET)", "slack (VIOLATED)"))]
        if len(matches) != 1:
            fail(f"no single '{label}' line at {corner}")
        result[key] = matches[0]
    return result


def window(run, path):
    setup = parse(timed(path, "SS"), "SS")
    hold = parse(timed(path, "FF"), "FF")

    # Setup: edge + capture (early) - uncertainty - setup time - reference (late) - delay - data
    setup_sum = (setup["edge"] + setup["capture_arrival"] + setup["uncertainty"] + setup["crpr"]
                 + setup["library"] - setup["reference_arrival"] - setup["external"] - setup["data"])
    # Hold: reference (early) + delay + data - capture (late) - uncertainty - hold time
    hold_sum = (hold["reference_arrival"] + hold["external"] + hold["data"] - hold["capture_arrival"]
                - hold["uncertainty"] - hold["crpr"] - hold["library"])
    for name, total, part in (("setup", setup_sum, setup), ("hold", hold_sum, hold)):
        if abs(total - part["slack"]) > 0.05:
            fail(f"{run}: the {name} parts sum to {total:.2f}, the report's slack is {part['slack']:.2f}")
    return setup, hold


def table(runs):
    out = []
    header = ["Part"]
    for run, _ in runs:
        header += [f"{run} setup SS", f"{run} hold FF"]
    body = []

    def row(label, values):
        body.append([label] + values)

    results = [window(run, path) for run, path in runs]

    def pair(function):
        values = []
        for setup, hold in results:
            values += [function(setup, "SS"), function(hold, "FF")]
        return values

    fmt = lambda value: f"{value:+.1f}"
    row("Clock edge", pair(lambda p, c: f"{p['edge']:.1f}"))
    row("Reference register", pair(lambda p, c: p["reference"].replace("u_window_store.", "").replace("$_DFF_P_", "")
                                   .replace("u_interp_l1.", "interp_l1.")))
    row("Reference arrival (late at SS, early at FF)", pair(lambda p, c: f"{p['reference_arrival']:.1f}"))
    row("Input delay", pair(lambda p, c: f"{p['external']:.1f}"))
    row("Port pin and wire", pair(lambda p, c: f"{p['port']:.1f}"))
    row("Port buffer", pair(lambda p, c: f"{p['buffer']:.1f}"))
    row("Gates", pair(lambda p, c: " + ".join(f"{g[1].split('_ASAP7')[0]} {g[2]:.1f}" for g in p["gates"])))
    row("Wires after the buffer", pair(lambda p, c: f"{p['wires']:.1f}"))
    row("Data path", pair(lambda p, c: f"{p['data']:.1f}"))
    row("Capture register arrival (early at SS, late at FF)", pair(lambda p, c: f"{p['capture_arrival']:.1f}"))
    row("Common clock path, stages", pair(lambda p, c: f"{p['common_stages']}"))
    row("Common clock path, launch / capture", pair(lambda p, c: f"{p['common_launch']:.1f} / {p['common_capture']:.1f}"))
    row("Reconvergence credit", pair(lambda p, c: fmt(p["crpr"])))
    row("Uncertainty", pair(lambda p, c: fmt(p["uncertainty"] if c == "SS" else -p["uncertainty"])))
    row("Setup or hold time", pair(lambda p, c: fmt(p["library"] if c == "SS" else -p["library"])))
    row("Slack", pair(lambda p, c: fmt(p["slack"])))
    win = []
    for setup, hold in results:
        win += [fmt(setup["slack"] + hold["slack"]), ""]
    row("Window (setup at SS + hold at FF)", win)

    # Nominal arrivals, without the derates, and the split of the window
    def nominal(p, c):
        late, early = (DERATE_LATE, DERATE_EARLY) if c == "SS" else (DERATE_EARLY, DERATE_LATE)
        return p["reference_arrival"] / late, p["capture_arrival"] / early
    row("Reference nominal", pair(lambda p, c: f"{nominal(p, c)[0]:.1f}"))
    row("Capture nominal", pair(lambda p, c: f"{nominal(p, c)[1]:.1f}"))
    row("Lead of the capture register, nominal", pair(lambda p, c: fmt(nominal(p, c)[0] - nominal(p, c)[1])))
    row("Derates on both clock paths", pair(lambda p, c: fmt(-(abs(p["reference_arrival"] - nominal(p, c)[0])
                                                             + abs(p["capture_arrival"] - nominal(p, c)[1])))))

    widths = [max(len(str(r[i])) for r in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out.append(rule)
    out.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    out.append(rule)
    for r in body:
        out.append("  ".join((str(v) if v != "" else "..").ljust(w) for v, w in zip(r, widths)))
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = table(args.run)
    with open(args.out, "w") as handle:
        handle.write(".. Generated by flow/port_window.py from the sign-off runs "
                     + ", ".join(f"{name}" for name, _ in args.run)
                     + "; do not edit: run the generator again.\n\n" + text + "\n")
    print(text)


if __name__ == "__main__":
    main()
