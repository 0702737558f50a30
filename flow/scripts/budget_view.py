"""Write the slow-corner view of a partition that the top's flow repairs against.

The partition is built and signed off with an earliest arrival at each input (the input
budget of its sign-off configuration, counted from the mean clock arrival at its
registers). Its timing view holds each input only to what its own paths need, which
can be less, so a top repaired against the view may give an input less than the
partition's budget. This copy raises each input's hold requirement to

    mean register latency inside the partition + input budget - the top's hold uncertainty

wherever the view asks for less, so that the top's hold check, which adds its own
uncertainty, asks exactly the budget, and its hold repair, with its margin, builds the
delay that the budget assumes. In the same way each input's setup requirement is raised to

    core period - the top's setup uncertainty - mean register latency - input budget (max)

so that the delay that hold repair adds cannot take an input past its late budget
unseen. Sign-off, flat timing and the hand-off read the partition's own view.

With --floors, it also lists each output whose clock-to-output arc in the view is longer
than the partition's early output budget allows the top to count on,

    (mean register latency inside / late cell derate + the top's hold uncertainty
     - early output budget) / early cell derate

as a line 'pin floor_ps'. The top's global-route stage gives those arcs that delay for the
early paths at the slow corner (flow/pyr_top/grt_after.tcl), so that its hold repair builds
the delay on the top's side that the budget leaves to it: a single timing arc holds one
delay for early and late paths, so the view itself cannot carry the early budget of an output.

usage: budget_view.py --lib VIEW --latency LATENCY --config TOML --sdc TOP_SDC --out FILE [--floors FILE]
"""
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--latency", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--floors")
arguments = parser.parse_args()

text = pathlib.Path(arguments.lib).read_text()
if not re.search(r'time_unit\s*:\s*"1ps"', text):
    sys.exit(f"FAIL {arguments.lib}: time unit is not 1ps")

# the mean clock latency of the registers behind clk_core, in ps
inside = None
for line in pathlib.Path(arguments.latency).read_text().splitlines():
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"FAIL {arguments.latency}: unparsed line {line!r}")
    if fields[0] == "clk_core":
        inside = float(fields[1])
if inside is None:
    sys.exit(f"FAIL {arguments.latency}: no clk_core latency")

# the hold uncertainty that the top's check adds
found = re.search(r"set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk_core\]", pathlib.Path(arguments.sdc).read_text())
if not found:
    sys.exit(f"FAIL {arguments.sdc} sets no hold uncertainty on clk_core")
uncertainty = float(found.group(1))
found = re.search(r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk_core\]", pathlib.Path(arguments.sdc).read_text())
if not found:
    sys.exit(f"FAIL {arguments.sdc} sets no setup uncertainty on clk_core")
setup_uncertainty = float(found.group(1))

# the core period of the flow's mode, the first that the SDC sets
found = re.search(r"set core_period ([0-9.]+)", pathlib.Path(arguments.sdc).read_text())
if not found:
    sys.exit(f"FAIL {arguments.sdc} sets no core_period")
period = float(found.group(1))

# the input budget of each port: the least earliest arrival of any matching entry in any mode,
# taken as the largest over the modes, since the top must give it in every mode
entries = tomllib.loads(pathlib.Path(arguments.config).read_text()).get("timing", {}).get("port", [])
modes = sorted({mode for entry in entries for mode in entry.get("modes", [])})
if not entries or not modes:
    sys.exit(f"FAIL {arguments.config}: no [[timing.port]] entries with modes")


# and the late budget: the largest of the matching entries in each mode, as checks/budgets.py
# takes it, and the least over the modes
def budget(group, side):
    per_mode = []
    for mode in modes:
        values = [1000 * entry["input_ns"][side] for entry in entries
                  if mode in entry.get("modes", [mode]) and "input_ns" in entry
                  and fnmatch.fnmatchcase(group, entry["name"])]
        if not values:
            sys.exit(f"FAIL {arguments.config}: no input_ns entry for {group} in mode {mode}")
        per_mode.append(min(values) if side == 0 else max(values))
    return max(per_mode) if side == 0 else min(per_mode)


lines = text.splitlines()
output = []
pin = None
direction = None
check = None
arc = None
table = None
related = None
# the shortest clock-to-output delay in each output's tables
output_delays = {}
raised = {"hold_rising": 0, "setup_rising": 0}
held = {"hold_rising": 0, "setup_rising": 0}
pins_raised = set()
for line in lines:
    found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
    if found:
        pin, direction, check, arc, table, related = found.group(1), None, None, None, None, None
    found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
    if found:
        related = found.group(1)
    found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", line)
    if found:
        table = found.group(1)
    found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
    if found and pin is not None:
        direction = found.group(1)
    found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
    if found:
        arc = found.group(1)
        check = found.group(1) if found.group(1) in raised else None
        if check and direction != "input":
            sys.exit(f"FAIL {arguments.lib}: {check} arc on {pin}, which is not an input")
    found = re.match(r'(\s*values\()(.*)(\);\s*)$', line)
    if found and direction == "output" and arc == "rising_edge" and related == "clk_core" and table in ("cell_rise", "cell_fall"):
        values = [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?", found.group(2))]
        if not values:
            sys.exit(f"FAIL {arguments.lib}: unparsed {table} values of {pin}")
        output_delays[pin] = min(output_delays.get(pin, values[0]), *values)
    if found and check:
        group = re.sub(r"\[[0-9]+\]$", "", pin)
        if check == "hold_rising":
            floor = inside + budget(group, 0) - uncertainty
        else:
            floor = period - setup_uncertainty - inside - budget(group, 1)

        def lift(number):
            value = float(number.group(0))
            if value < floor:
                raised[check] += 1
                pins_raised.add(pin)
                return f"{floor:.5f}"
            held[check] += 1
            return number.group(0)

        line = found.group(1) + re.sub(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?", lift, found.group(2)) + found.group(3)
    output.append(line)

for check in raised:
    if raised[check] + held[check] == 0:
        sys.exit(f"FAIL {arguments.lib}: no {check} requirement found")
header = (f"/* generated by flow/scripts/budget_view.py from {arguments.lib}, {arguments.latency} and "
          f"{arguments.config}, {arguments.sdc}: input hold requirements raised to {inside:.2f} ps of register "
          f"latency and the early input budget, less the top's hold uncertainty of {uncertainty:.1f} ps, and setup requirements "
          f"to the {period:.1f} ps period less {setup_uncertainty:.1f} ps of setup uncertainty, the register latency and the "
          f"late input budget; for the top's flow only */")
pathlib.Path(arguments.out).write_text(header + "\n" + "\n".join(output) + "\n")
print(f"{arguments.out}: {raised['hold_rising']} of {raised['hold_rising'] + held['hold_rising']} hold values and "
      f"{raised['setup_rising']} of {raised['setup_rising'] + held['setup_rising']} setup values raised, on {len(pins_raised)} pins")


# the outputs' floors for the top's early paths at the slow corner
if arguments.floors:
    sdc = pathlib.Path(arguments.sdc).read_text()
    derates = {}
    for side in ("early", "late"):
        found = re.search(rf"^set_timing_derate -{side} -cell_delay ([0-9.]+)$", sdc, re.M)
        if not found:
            sys.exit(f"FAIL {arguments.sdc} sets no design-wide {side} cell derate")
        derates[side] = float(found.group(1))
    if not output_delays:
        sys.exit(f"FAIL {arguments.lib}: no clock-to-output arc found")

    # the early output budget of a port: the least of the matching entries in each mode, as
    # checks/budgets.py takes it, and the largest over the modes
    def output_budget(group):
        per_mode = []
        for mode in modes:
            values = [1000 * entry["output_ns"][0] for entry in entries
                      if mode in entry.get("modes", [mode]) and "output_ns" in entry
                      and fnmatch.fnmatchcase(group, entry["name"])]
            if not values:
                sys.exit(f"FAIL {arguments.config}: no output_ns entry for {group} in mode {mode}")
            per_mode.append(min(values))
        return max(per_mode)

    floors = []
    kept = 0
    for name in sorted(output_delays):
        group = re.sub(r"\[[0-9]+\]$", "", name)
        floor = (inside / derates["late"] + uncertainty - output_budget(group)) / derates["early"]
        if output_delays[name] > floor:
            floors.append(f"{name} {floor:.2f}")
        else:
            kept += 1
    pathlib.Path(arguments.floors).write_text(
        f"# generated by flow/scripts/budget_view.py from {arguments.lib}, {arguments.latency}, {arguments.config} and "
        f"{arguments.sdc}: outputs whose shortest clock-to-output delay exceeds the early output budget's floor, "
        f"and that floor in ps; for the top's flow only\n" + "\n".join(floors) + "\n")
    print(f"{arguments.floors}: {len(floors)} of {len(output_delays)} outputs above their floor, {kept} at or below it")
