#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Each back-end check against good and bad data
# ============================================================================

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

LIMITS = {
    "clock_tree.py": ["--max-skew", "80", "--max-insertion", "350", "--goal-insertion", "330"],
    "cell_area.py": ["--max-hold-share", "10", "--max-slvt-share", "28", "--goal-hold-share", "5",
                     "--goal-logic-area", "3.0", "--table", "{dir}/hold.rst"],
    "macro_clocks.py": ["--macros", "2", "--table", "{dir}/macros.rst"],
    "tap_leads.py": ["--aim", "65", "--tolerance", "10", "--macros", "2"],
    "hold_paths.py": ["--flow-margin", "15", "--table", "{dir}/hold_paths.rst"],
    "hold_gap.py": ["{dir}/timing", "--margin", "2", "--table", "{dir}/hold_gap.rst"],
    "spares.py": ["--group", "{dir}/spare_group.tsv", "--chains", "{dir}/scan_chains.txt", "--max-distance", "25",
                  "--max-share", "3", "--units", "u_rv_port,u_vector_unit,u_fetch_ctrl",
                  "--table", "{dir}/spares.rst", "--cells", "{dir}/spare_cells.tsv",
                  "--places", "{dir}/spare_places.tsv"],
}

CLOCK_PINS = [
    "pin\tclock\tkind\tscene\tearly\tlate",
    "a/CLK\tcore_clk\tflop\tslow\t280.0\t300.0",
    "a/CLK\tcore_clk\tflop\tfast\t160.0\t170.0",
    "b/CLK\tcore_clk\tflop\tslow\t300.0\t320.0",
    "b/CLK\tcore_clk\tflop\tfast\t170.0\t180.0",
    "m/clk\tcore_clk\tmacro\tslow\t180.0\t190.0",
    "m/clk\tcore_clk\tmacro\tfast\t100.0\t110.0",
]

CLOCK_GATES = [
    "instance\tmaster\tse_source",
    "g\tICGx2_ASAP7_75t_R\tscan_en",
]

CELLS = [
    "instance\tmaster\tarea\tphysical",
    "u1\tNAND2xp5_ASAP7_75t_R\t0.08748\tcore",
    "u2\tSDFHx1_ASAP7_75t_L\t0.37908\tcore",
    "u3\tBUFx2_ASAP7_75t_R\t0.08748\tcore",
    "u4\tFAx1_ASAP7_75t_R\t2.0\tcore",
    "hold1\tBUFx2_ASAP7_75t_R\t0.08748\tcore",
    "fill\tFILLER_ASAP7_75t_R\t0.04374\tcore_spacer",
    "m\tfakeram7_128x64\t361.152\tmacro",
]

MACROS = [
    "macro\tmaster\tscene\tclock_early\tclock_late\tlaunch_min\tlaunch_max\tcapture_min\tcapture_max"
    "\tlaunch_count\tcapture_count\tsetup_in\thold_in\tsetup_out\thold_out",
    "m1\tfakeram7_128x64\tslow\t180\t190\t290\t330\t290\t330\t10\t20\t500\t40\t600\t100",
    "m1\tfakeram7_128x64\tfast\t100\t110\t170\t190\t170\t190\t10\t20\t700\t20\t700\t80",
    "m2\tfakeram7_128x64\tslow\t180\t190\t290\t330\t290\t330\t10\t20\t500\t40\t600\t100",
    "m2\tfakeram7_128x64\tfast\t100\t110\t170\t190\t170\t190\t10\t20\t700\t20\t700\t80",
]

HOLD_BUFFERS = [
    "instance\tmaster\tscene\tslack\tdelay\tstart\tstart_kind\tstart_port\tend\tend_kind\tend_port"
    "\tpath_buffers",
    "hold1\tBUFx2_ASAP7_75t_R\tslow\t40.0\t30.0\tm/rd_out[0]\tmacro\trd_out[0]\tu2/D\tflop\tD\thold1:30.0",
    "hold1\tBUFx2_ASAP7_75t_R\tfast\t20.0\t15.0\tm/rd_out[0]\tmacro\trd_out[0]\tu2/D\tflop\tD\thold1:15.0",
]

SLACK = [
    "scene\tcheck\tworst\ttotal\tfailing",
    "slow\tsetup\t30.0\t0.0\t0",
    "slow\thold\t25.0\t0.0\t0",
    "fast\tsetup\t150.0\t0.0\t0",
    "fast\thold\t12.0\t0.0\t0",
]

HOLD_ENDS = [
    "scene\tend\tslack",
    "fast\tu2/D\t4.000",
    "fast\tout[0]\t10.000",
]

SIGNOFF_TIMING = [
    "slack\tmax\tsetup\t0\t0.500000\tu2/D\tu1",
    "slack\tmin\thold\t0\t0.003000\tu2/D\tu1",
    "slack\tmin\toutput hold\t1\t0.009000\tout[0]\tu2",
    "end",
]

SOURCE = ["stage\tselftest", "database\tselftest.odb", "constraints\tselftest.sdc", "parasitics\tnone",
          "corners\tslow SS, fast FF"]

# Spare groups
SPARE_GROUP = [
    "# Cells of one spare-cell group",
    "kind\tmaster\tcount\thigh_pins",
    "inv\tINVx2_ASAP7_75t_R\t2\t-",
    "nand2\tNAND2x1_ASAP7_75t_R\t1\t-",
    "dff\tDFFASRHQNx1_ASAP7_75t_R\t1\tSETN",
    "sdff\tSDFHx1_ASAP7_75t_R\t1\t-",
    "tiehi\tTIEHIx1_ASAP7_75t_R\t1\t-",
    "tielo\tTIELOx1_ASAP7_75t_R\t1\t-",
]

SPARE_MEMBERS = [
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 0.04374, [], ["H"]),
    ("tielo", "TIELOx1_ASAP7_75t_R", 0.04374, [], ["L"]),
    ("inv_0", "INVx2_ASAP7_75t_R", 0.05832, ["A"], ["Y"]),
    ("inv_1", "INVx2_ASAP7_75t_R", 0.05832, ["A"], ["Y"]),
    ("nand2_0", "NAND2x1_ASAP7_75t_R", 0.08748, ["A", "B"], ["Y"]),
    ("dff_0", "DFFASRHQNx1_ASAP7_75t_R", 0.37908, ["CLK", "D", "RESETN", "SETN"], ["QN"]),
    ("sdff_0", "SDFHx1_ASAP7_75t_R", 0.36450, ["CLK", "D", "SE", "SI"], ["QN"]),
]

# Group 03 keeps u_rv_port in reach when a fix uses group 00
SPARE_CENTRES = {"00": (10.0, 10.0), "01": (50.0, 10.0), "02": (30.0, 40.0), "03": (16.0, 12.0)}


# Pins on their tie nets unless CONNECTIONS moves them. NETS gives a net's
# driver, its master, its loads off the spares and its ports, and the loads
# on the spares are counted from the pins.
def spare_pins(connections=None, nets=None):
    connections = connections or {}
    pins = []
    facts = {}
    for group, (x, y) in SPARE_CENTRES.items():
        high, low = f"spare_g{group}_high", f"spare_g{group}_low"
        facts[high] = (f"spare_g{group}_tiehi", "TIEHIx1_ASAP7_75t_R", 0, 0)
        facts[low] = (f"spare_g{group}_tielo", "TIELOx1_ASAP7_75t_R", 0, 0)
        for index, (member, master, _, inputs, outputs) in enumerate(SPARE_MEMBERS):
            cell = f"spare_g{group}_{member}"
            place = f"{x - 1.5 + 0.6 * index:.3f}\t{y:.3f}"
            for pin in inputs:
                net = connections.get((cell, pin), high if pin == "SETN" else low)
                pins.append((cell, master, place, pin, "input", net))
            for pin in outputs:
                net = connections.get((cell, pin), {"H": high, "L": low}.get(pin, "-"))
                pins.append((cell, master, place, pin, "output", net))
    facts.update(nets or {})

    spare_loads = {}
    for _, _, _, _, direction, net in pins:
        if direction == "input":
            spare_loads[net] = spare_loads.get(net, 0) + 1
    lines = ["instance\tmaster\tx\ty\tpin\tdirection\tnet\tdriver\tdriver_master\tloads\tspare_loads\tports"]
    for cell, master, place, pin, direction, net in pins:
        fields = "-\t-\t-\t0\t0\t0"
        if net != "-":
            driver, driver_master, other_loads, ports = facts[net]
            own = spare_loads.get(net, 0)
            fields = f"{net}\t{driver}\t{driver_master}\t{own + other_loads}\t{own}\t{ports}"
        lines.append(f"{cell}\t{master}\t{place}\t{pin}\t{direction}\t{fields}")
    return lines


SPARE_PINS = spare_pins()

SPARE_PLACES = ["instance\tmaster\tcentre_x\tcentre_y"]
for group, (x, y) in SPARE_CENTRES.items():
    SPARE_PLACES += [f"spare_g{group}_{member}\t{master}\t{x - 1.5 + 0.6 * index:.3f}\t{y:.3f}"
                     for index, (member, master, _, _, _) in enumerate(SPARE_MEMBERS)]

LOGIC_FLOPS = [
    ("u_rv_port.state_q\\[0\\]$_DFF_P_", 12.0, 16.0),
    ("u_rv_port.state_q\\[1\\]$_DFF_P_", 4.5, 8.0),
    ("u_rv_port.valid_q$_DFF_P_", 20.0, 12.0),
    ("u_vector_unit.lane_q\\[0\\]$_DFF_P_", 46.0, 18.0),
    ("u_vector_unit.lane_q\\[1\\]$_DFF_P_", 58.0, 4.0),
    ("u_vector_unit.busy_q$_DFF_P_", 40.0, 12.0),
    ("u_fetch_ctrl.pc_q\\[0\\]$_DFF_P_", 28.0, 46.0),
    ("u_fetch_ctrl.pc_q\\[1\\]$_DFF_P_", 36.0, 34.0),
    ("u_fetch_ctrl.state_q$_DFF_P_", 24.0, 52.0),
]

FLOPS = ["instance\tmaster\tx\ty"]
FLOPS += [f"{name}\tDFFHQNx1_ASAP7_75t_R\t{x:.3f}\t{y:.3f}" for name, x, y in LOGIC_FLOPS]
FLOPS += [f"spare_g{group}_dff_0\tDFFASRHQNx1_ASAP7_75t_R\t{x + 1.5:.3f}\t{y:.3f}"
          for group, (x, y) in SPARE_CENTRES.items()]
FLOPS += [f"spare_g{group}_sdff_0\tSDFHx1_ASAP7_75t_R\t{x + 2.1:.3f}\t{y:.3f}"
          for group, (x, y) in SPARE_CENTRES.items()]

SCAN_CHAINS = [
    "# chain domain length polarity flops (scan_in first)",
    "0 core_clk 5 non-inverting " + " ".join(f"{{{name}}}" for name, _, _ in LOGIC_FLOPS[:5]),
    "1 core_clk 4 inverting " + " ".join(f"{{{name}}}" for name, _, _ in LOGIC_FLOPS[5:]),
]

# A cell table of their own leaves cells.tsv of the cell_area.py cases as it is
SPARE_CELLS = ["instance\tmaster\tarea\tphysical"]
SPARE_CELLS += [f"spare_g{group}_{member}\t{master}\t{area:.5f}\tcore"
                for group in SPARE_CENTRES for member, master, area, _, _ in SPARE_MEMBERS]
SPARE_CELLS += [f"{name}\tDFFHQNx1_ASAP7_75t_R\t0.29160\tcore" for name, _, _ in LOGIC_FLOPS]
SPARE_CELLS += [
    "u_rv_port.u_decode\tFAx1_ASAP7_75t_R\t48.00000\tcore",
    "u_vector_unit.u_lane\tFAx1_ASAP7_75t_R\t48.00000\tcore",
    "u_fetch_ctrl.u_next\tFAx1_ASAP7_75t_R\t48.00000\tcore",
    "u_vector_unit.u_ram\tfakeram7_128x64\t361.15200\tmacro",
    "TAP_0\tTAPCELL_ASAP7_75t_R\t0.04374\tcore_welltap",
]

TAP_LEADS = [
    "macro                          tap              earliest   arrival      lead",
    "m1                             macro_clk_root_1    170.0     101.0      69.0",
    "m2                             macro_clk_1         165.0     105.0      60.0",
]

GOOD = {
    "4_cts_macro_taps.rpt": TAP_LEADS,
    "clock_pins.tsv": CLOCK_PINS,
    "clock_gates.tsv": CLOCK_GATES,
    "cells.tsv": CELLS,
    "macros.tsv": MACROS,
    "hold_buffers.tsv": HOLD_BUFFERS,
    "slack.tsv": SLACK,
    "source.tsv": SOURCE,
    "hold_ends.tsv": HOLD_ENDS,
    "timing/func/FF/sta.tsv": SIGNOFF_TIMING,
    "timing/shift/FF/sta.tsv": SIGNOFF_TIMING,
    "spare_group.tsv": SPARE_GROUP,
    "spare_pins.tsv": SPARE_PINS,
    "flops.tsv": FLOPS,
    "scan_chains.txt": SCAN_CHAINS,
    "spare_cells.tsv": SPARE_CELLS,
    "spare_places.tsv": SPARE_PLACES,
}


# Spares of group 00 reconnected by a fix: a new state bit on SDFH sdff_0,
# stitched into chain 0 after state_q[1], with its next state from nand2_0
# and its polarity from inv_0
FIX_CONNECTIONS = {
    ("spare_g00_sdff_0", "CLK"): "clk_leaf_0",
    ("spare_g00_sdff_0", "D"): "u_rv_port.armed_next",
    ("spare_g00_sdff_0", "SE"): "scan_en",
    ("spare_g00_sdff_0", "SI"): "u_rv_port.state_n1",
    ("spare_g00_sdff_0", "QN"): "u_rv_port.armed_n",
    ("spare_g00_nand2_0", "A"): "u_rv_port.ready",
    ("spare_g00_nand2_0", "B"): "u_rv_port.armed",
    ("spare_g00_nand2_0", "Y"): "u_rv_port.armed_next",
    ("spare_g00_inv_0", "A"): "u_rv_port.armed_n",
    ("spare_g00_inv_0", "Y"): "u_rv_port.armed",
}

FIX_NETS = {
    "clk_leaf_0": ("clkbuf_leaf_0", "BUFx4_ASAP7_75t_R", 3, 0),
    "scan_en": ("port:scan_en", "-", 9, 1),
    "u_rv_port.state_n1": ("u_rv_port.state_q\\[1\\]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 1, 0),
    "u_rv_port.ready": ("u_rv_port.u_decode", "FAx1_ASAP7_75t_R", 2, 0),
    "u_rv_port.armed_next": ("spare_g00_nand2_0", "NAND2x1_ASAP7_75t_R", 0, 0),
    "u_rv_port.armed_n": ("spare_g00_sdff_0", "SDFHx1_ASAP7_75t_R", 1, 0),
    "u_rv_port.armed": ("spare_g00_inv_0", "INVx2_ASAP7_75t_R", 1, 0),
}

FIX_PINS = spare_pins(FIX_CONNECTIONS, FIX_NETS)

FIX_CHAINS = [line.replace("0 core_clk 5 non-inverting", "0 core_clk 6 inverting")
              .replace("$_DFF_P_} {u_rv_port.valid_q", "$_DFF_P_} {spare_g00_sdff_0} {u_rv_port.valid_q")
              for line in SCAN_CHAINS]

SPARE_USED = [
    "# cell\tgroup\tkind\tfunction",
    "spare_g00_sdff_0\tspare_g00\tsdff\tu_rv_port.armed_q",
    "spare_g00_nand2_0\tspare_g00\tnand2\tu_rv_port.armed_q next state",
    "spare_g00_inv_0\tspare_g00\tinv\tu_rv_port.armed_q polarity",
]

FIXED = {**GOOD, "spare_pins.tsv": FIX_PINS, "scan_chains.txt": FIX_CHAINS, "spare_used.tsv": SPARE_USED}


def replaced(lines, old, new):
    return [line.replace(old, new) for line in lines]


def instance_replaced(lines, instance, old, new):
    return [line.replace(old, new) if line.startswith(instance + "\t") else line for line in lines]


# Each case: name, check, the file that is changed and its new lines (None
# removes it), and whether the check must pass
CASES = [
    ("good clock tree", "clock_tree.py", None, None, True),
    ("skew over the limit", "clock_tree.py", "clock_pins.tsv",
     replaced(CLOCK_PINS, "b/CLK\tcore_clk\tflop\tfast\t170.0\t180.0", "b/CLK\tcore_clk\tflop\tfast\t260.0\t270.0"), False),
    ("insertion over the limit", "clock_tree.py", "clock_pins.tsv",
     replaced(CLOCK_PINS, "\t300.0\t320.0", "\t330.0\t360.0"), False),
    ("insertion over the goal", "clock_tree.py", "clock_pins.tsv",
     replaced(CLOCK_PINS, "\t300.0\t320.0", "\t310.0\t335.0"), False),
    ("clock gate enable not from scan_en", "clock_tree.py", "clock_gates.tsv",
     replaced(CLOCK_GATES, "scan_en", "u_reg/QN"), False),
    ("flop without arrival", "clock_tree.py", "clock_pins.tsv",
     replaced(CLOCK_PINS, "160.0\t170.0", "-\t-"), False),
    ("clock data missing", "clock_tree.py", "clock_pins.tsv", None, False),
    ("good cells", "cell_area.py", None, None, True),
    ("hold buffers over the limit", "cell_area.py", "cells.tsv",
     CELLS + ["hold2\tBUFx4_ASAP7_75t_R\t0.2\tcore"], False),
    ("hold buffers over the goal", "cell_area.py", "cells.tsv",
     CELLS + ["hold2\tBUFx2_ASAP7_75t_R\t0.06\tcore"], False),
    ("logic area over the goal", "cell_area.py", "cells.tsv",
     CELLS + ["u5\tFAx1_ASAP7_75t_R\t1.0\tcore"], False),
    ("SLVT over the limit", "cell_area.py", "cells.tsv",
     replaced(CELLS, "_ASAP7_75t_R\t", "_ASAP7_75t_SL\t"), False),
    ("unparsed cell line", "cell_area.py", "cells.tsv", CELLS + ["broken line"], False),
    ("good tap leads", "tap_leads.py", None, None, True),
    ("tap lead beyond the tolerance", "tap_leads.py", "4_cts_macro_taps.rpt",
     replaced(TAP_LEADS, "105.0      60.0", "88.0      77.0"), False),
    ("tap report short of a macro", "tap_leads.py", "4_cts_macro_taps.rpt", TAP_LEADS[:2], False),
    ("unparsed tap line", "tap_leads.py", "4_cts_macro_taps.rpt", TAP_LEADS + ["m3 broken"], False),
    ("tap report missing", "tap_leads.py", "4_cts_macro_taps.rpt", None, False),
    ("listed tap miss", "tap_leads.py", "4_cts_macro_taps.rpt",
     replaced(TAP_LEADS, "105.0      60.0", "125.0      40.0"), True, GOOD, ["--listed-misses", "m2"]),
    ("listed tap miss within the aim", "tap_leads.py", None, None, False, GOOD, ["--listed-misses", "m2"]),
    ("unlisted tap miss beside a listed one", "tap_leads.py", "4_cts_macro_taps.rpt",
     replaced(replaced(TAP_LEADS, "105.0      60.0", "125.0      40.0"), "101.0      69.0", "131.0      39.0"),
     False, GOOD, ["--listed-misses", "m2"]),
    ("listed miss of no macro", "tap_leads.py", None, None, False, GOOD, ["--listed-misses", "m9"]),
    ("good macros", "macro_clocks.py", None, None, True),
    ("macro clock behind its launching flops", "macro_clocks.py", "macros.tsv",
     replaced(MACROS, "m2\tfakeram7_128x64\tfast\t100\t110", "m2\tfakeram7_128x64\tfast\t175\t185"), False),
    ("negative hold slack into a macro", "macro_clocks.py", "macros.tsv",
     replaced(MACROS, "\t700\t20\t700\t80", "\t700\t-3\t700\t80"), False),
    ("macro missing", "macro_clocks.py", "macros.tsv", MACROS[:3], False),
    ("collection not whole", "macro_clocks.py", "source.tsv", None, False),
    ("good hold paths", "hold_paths.py", None, None, True),
    ("hold buffer not traced", "hold_paths.py", "hold_buffers.tsv", HOLD_BUFFERS[:1], False),
    ("hold buffer without a hold path", "hold_paths.py", "hold_buffers.tsv",
     replaced(HOLD_BUFFERS, "\t20.0\t15.0\tm/rd_out[0]", "\t-\t-\tm/rd_out[0]"), False),
    ("unparsed hold buffer line", "hold_paths.py", "hold_buffers.tsv", HOLD_BUFFERS + ["broken line"], False),
    ("hold slack missing", "hold_paths.py", "slack.tsv", SLACK[:3], False),
    ("good hold gap", "hold_gap.py", None, None, True),
    ("end above the margin in the flow and below zero in sign-off", "hold_gap.py", "timing/func/FF/sta.tsv",
     replaced(SIGNOFF_TIMING, "0.003000", "-0.001000"), False),
    ("sign-off timing not whole", "hold_gap.py", "timing/shift/FF/sta.tsv", SIGNOFF_TIMING[:3], False),
    ("flow hold ends missing", "hold_gap.py", "hold_ends.tsv", None, False),
    ("good spares", "spares.py", None, None, True),
    ("spare input floating", "spares.py", "spare_pins.tsv", spare_pins({("spare_g01_dff_0", "D"): "-"}), False),
    ("spare group missing", "spares.py", "spare_pins.tsv",
     [line for line in SPARE_PINS if not line.startswith("spare_g02_")], False),
    ("spare output on a functional net", "spares.py", "spare_pins.tsv",
     instance_replaced(SPARE_PINS, "spare_g00_nand2_0", "\tY\toutput\t-\t-\t-\t0\t0\t0",
                       "\tY\toutput\tu_rv_port.ready\tspare_g00_nand2_0\tNAND2x1_ASAP7_75t_R\t2\t0\t0"), False),
    ("spare flop in a scan chain", "spares.py", "scan_chains.txt",
     replaced(SCAN_CHAINS, "1 core_clk 4 inverting {", "1 core_clk 5 inverting {spare_g01_dff_0} {"), False),
    ("tie net with a foreign load", "spares.py", "spare_pins.tsv",
     replaced(SPARE_PINS, "spare_g01_high\tspare_g01_tiehi\tTIEHIx1_ASAP7_75t_R\t1\t1\t0",
              "spare_g01_high\tspare_g01_tiehi\tTIEHIx1_ASAP7_75t_R\t2\t1\t0"), False),
    ("spare area over the share", "spares.py", "spare_cells.tsv",
     replaced(SPARE_CELLS, "\t48.00000\tcore", "\t24.00000\tcore"), False),
    ("unparsed spare pin line", "spares.py", "spare_pins.tsv", SPARE_PINS + ["broken line"], False),
    ("spare cell moved from its planned place", "spares.py", "spare_places.tsv",
     replaced(SPARE_PLACES, "spare_g01_nand2_0\tNAND2x1_ASAP7_75t_R\t50.900", "spare_g01_nand2_0\tNAND2x1_ASAP7_75t_R\t51.116"),
     False),
    ("fixed layout without its list of used spares", "spares.py", "spare_pins.tsv", FIX_PINS, False),
]

# Cases on the layout of the fix, checked against its list of used spares
USED_CASES = [
    ("good fix", "spares.py", None, None, True),
    ("used spare missing from the list", "spares.py", "spare_used.tsv",
     [line for line in SPARE_USED if not line.startswith("spare_g00_inv_0")], False),
    ("listed spare left tied", "spares.py", "spare_used.tsv",
     SPARE_USED + ["spare_g00_inv_1\tspare_g00\tinv\tu_rv_port.armed_q polarity"], False),
    ("unused spare moved off its tie net", "spares.py", "spare_pins.tsv",
     spare_pins({**FIX_CONNECTIONS, ("spare_g00_inv_1", "A"): "u_rv_port.armed"}, FIX_NETS), False),
    ("used spare with a floating input", "spares.py", "spare_pins.tsv",
     spare_pins({**FIX_CONNECTIONS, ("spare_g00_nand2_0", "A"): "-"}, FIX_NETS), False),
    ("used spare without a load", "spares.py", "spare_pins.tsv",
     spare_pins({**FIX_CONNECTIONS, ("spare_g00_nand2_0", "B"): "u_rv_port.ready"},
                {**FIX_NETS, "u_rv_port.armed": ("spare_g00_inv_0", "INVx2_ASAP7_75t_R", 0, 0)}), False),
    ("used spare flop with its clock tied", "spares.py", "spare_pins.tsv",
     spare_pins({key: net for key, net in FIX_CONNECTIONS.items() if key != ("spare_g00_sdff_0", "CLK")},
                FIX_NETS), False),
    ("used scan flop off the chains", "spares.py", "scan_chains.txt", SCAN_CHAINS, False),
    ("unused spare flop in a chain of the fix", "spares.py", "scan_chains.txt",
     replaced(FIX_CHAINS, "1 core_clk 4 inverting {", "1 core_clk 5 inverting {spare_g01_sdff_0} {"), False),
    ("listed spare of another group", "spares.py", "spare_used.tsv",
     replaced(SPARE_USED, "spare_g00_inv_0\tspare_g00", "spare_g00_inv_0\tspare_g01"), False),
    ("unparsed line of the list", "spares.py", "spare_used.tsv", SPARE_USED + ["broken line"], False),
    ("list of used spares missing", "spares.py", "spare_used.tsv", None, False),
]


def run_case(work, name, check, changed_file, lines, should_pass, files=GOOD, options=()):
    folder = os.path.join(work, name.replace(" ", "_"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file_name, content in files.items():
        if file_name == changed_file:
            content = lines
        if content is not None:
            os.makedirs(os.path.dirname(os.path.join(folder, file_name)), exist_ok=True)
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(content) + "\n")
    command = [sys.executable, os.path.join(HERE, check), folder]
    command += [word.format(dir=folder) for word in LIMITS[check] + list(options)]
    result = subprocess.run(command, capture_output=True, text=True)
    passed = result.returncode == 0
    output = result.stdout.strip().splitlines()
    shown = [line for line in output if line.startswith("FAIL")][:1] or output[-1:]
    ok = passed == should_pass and (passed or any(line.startswith("FAIL") for line in output))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {check} {'passes' if passed else 'fails'}"
          f" ({shown[0] if shown else 'no output'})")
    return ok


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "selftest"
    os.makedirs(work, exist_ok=True)
    results = [run_case(work, *case) for case in CASES]
    results += [run_case(work, *case, files=FIXED, options=["--used", "{dir}/spare_used.tsv"]) for case in USED_CASES]
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
