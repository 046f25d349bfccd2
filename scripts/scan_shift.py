#!/usr/bin/env python3
# Scan shift simulation

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/gzc_scan_tb.v"
WRAPPERS = ROOT / "tests/scan/gzc_scan_cells.v"
NETLIST_SCRIPT = ROOT / "tests/scan/write_netlist.tcl"
TOP = "chehalis_gzc"
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
MINIMUM_WINDOW = 64


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def shown(part):
    if isinstance(part, Path) and part.is_relative_to(ROOT):
        return str(part.relative_to(ROOT))
    return str(part)


def run(command, log_path, environment=None, echo=None):
    say(" ".join(shown(part) for part in command))
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen([str(part) for part in command], cwd=ROOT, env=environment,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if echo and echo(line):
                    print(line, end="", flush=True)
            return process.wait()
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")


# Read the arguments and the kit
# An ECO that stitches new flops into the chains gives their lengths in a
# file of lines "chain clock length".
arguments = sys.argv[1:]
lengths_path = None
if "--lengths" in arguments:
    position = arguments.index("--lengths")
    if position + 1 >= len(arguments):
        print("usage: scan_shift.py DATABASE.odb [WORK_DIR] [--lengths FILE]")
        sys.exit(2)
    lengths_path = Path(arguments[position + 1]).absolute()
    del arguments[position:position + 2]
if len(arguments) not in (1, 2):
    print("usage: scan_shift.py DATABASE.odb [WORK_DIR] [--lengths FILE]")
    sys.exit(2)
database = Path(arguments[0]).absolute()
work = Path(arguments[1] if len(arguments) == 2 else ROOT / "build/scan" / database.stem).absolute()
if not database.is_file():
    fail(f"no database at {database}")
kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
cell_models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
sram_models = [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
for path in cell_models + sram_models + [BENCH, WRAPPERS, NETLIST_SCRIPT]:
    if not path.is_file():
        fail(f"missing {path}")
work.mkdir(parents=True, exist_ok=True)

# Write the netlist from the database
netlist_path = work / "netlist.v"
if netlist_path.exists():
    netlist_path.unlink()
environment = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist_path))
status = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", NETLIST_SCRIPT],
             work / "netlist.log", environment, echo=lambda line: "ERROR" in line or line.startswith("Wrote"))
if status != 0 or not netlist_path.is_file():
    fail(f"openroad stopped with status {status} and wrote no netlist, see {work / 'netlist.log'}")
netlist = netlist_path.read_text()

# Read the cell ports from the kit's models
outputs_of = {}
inputs_of = {}
for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", cell_models[0].read_text(), re.M | re.S):
    name, model = match.group(1), match.group(3)
    for direction, table in (("output", outputs_of), ("input", inputs_of)):
        table[name] = [pin.strip() for group in re.findall(rf"^\s*{direction}\s+([^;]+);", model, re.M)
                       for pin in group.split(",")]
scan_cells = {name for name, pins in inputs_of.items() if "SCD" in pins}
wrapped = {f"sg13g2_{name}" for name in re.findall(r"^module\s+gzc_scan_(\w+)", WRAPPERS.read_text(), re.M)}

# Parse the top module's ports, aliases and instances
module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
if module is None:
    fail(f"no module {TOP} in {netlist_path}")
body = module.group(2)
input_ports = set()
for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in (name.strip() for name in names.split(",")):
        if width:
            high, low = (int(bound) for bound in width[1:-1].split(":"))
            input_ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            input_ports.add(name)
aliases = {left.strip(): right.strip() for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)}
instance_pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
instances = []
for match in instance_pattern.finditer(body):
    cell = match.group(1)
    if cell in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    instances.append((cell, match.group(2), pins))
unmodelled = sorted({cell for cell, _, _ in instances if cell not in outputs_of and not cell.startswith("RM_IHPSG13")})
if unmodelled:
    fail(f"cells without a model in the kit: {' '.join(unmodelled[:5])}")
driver_of = {}
for cell, name, pins in instances:
    for pin in outputs_of.get(cell, []):
        if pin in pins:
            driver_of[pins[pin]] = (cell, name, pins)
say(f"{len(instances)} cells in {netlist_path.name}")


# Trace a clock pin back through buffers, inverters and clock gates to a port
def clock_root(net):
    for _ in range(200):
        net = aliases.get(net, net)
        if net in input_ports:
            return net
        if net not in driver_of:
            return f"undriven net {net}"
        cell, name, pins = driver_of[net]
        inputs = inputs_of.get(cell, [])
        if "CLK" in inputs:
            net = pins.get("CLK", "")
        elif len(inputs) == 1:
            net = pins.get(inputs[0], "")
        else:
            return f"{cell} {name}"
    return f"a loop at {net}"


# Count the scan flops on each clock
# The chains are checked against these counts, which come from the clock
# network and not from the scan wiring.
flops_on = {}
scan_flops = 0
for cell, name, pins in instances:
    if cell in scan_cells:
        scan_flops += 1
        root = clock_root(pins.get("CLK", ""))
        flops_on[root] = flops_on.get(root, 0) + 1
for root, count in sorted(flops_on.items()):
    say(f"{count} scan flops clocked from {root}")
strays = {root: count for root, count in flops_on.items() if root not in CHAIN_CLOCKS}
if strays or scan_flops == 0:
    fail(f"{sum(strays.values())} scan flops on no chain clock, {scan_flops} scan flops in all")

# Split each clock's flops into its chains as the stitch does, in equal parts
expected = []
for index, clock in enumerate(CHAIN_CLOCKS):
    chains = CHAIN_CLOCKS.count(clock)
    part = CHAIN_CLOCKS[:index].count(clock)
    count = flops_on.get(clock, 0)
    expected.append((part + 1) * count // chains - part * count // chains)

# Take the ECO's lengths instead, where given, and hold them to the clock counts
if lengths_path is not None:
    if not lengths_path.is_file():
        fail(f"no chain lengths at {lengths_path}")
    expected = [0] * len(CHAIN_CLOCKS)
    for line in lengths_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"cannot read chain length line '{line}' in {lengths_path.name}")
        index, clock, length = int(fields[0]), fields[1], int(fields[2])
        if index >= len(CHAIN_CLOCKS) or CHAIN_CLOCKS[index] != clock:
            fail(f"chain {index} on {clock} in {lengths_path.name} is not a chain of this design")
        expected[index] = length
    for clock in sorted(set(CHAIN_CLOCKS)):
        listed = sum(length for index, length in enumerate(expected) if CHAIN_CLOCKS[index] == clock)
        if listed != flops_on.get(clock, 0):
            fail(f"{lengths_path.name} gives {listed} flops on {clock}, the clock network {flops_on.get(clock, 0)}")
    say(f"chain lengths from {lengths_path.name}")
say(f"expected chain lengths {' '.join(str(length) for length in expected)}, {scan_flops} scan flops")

# Put the delayed wrappers in place of the scan flops
missing = sorted({cell for cell, _, _ in instances if cell in scan_cells} - wrapped)
if missing:
    fail(f"no wrapper in {WRAPPERS.name} for {' '.join(missing)}")
simulated, swapped = re.subn(rf"^([ \t]*)sg13g2_({'|'.join(cell[7:] for cell in sorted(scan_cells))})(?=[ \t])",
                             r"\1gzc_scan_\2", netlist, flags=re.M)
if swapped != scan_flops:
    fail(f"{swapped} flops swapped for wrappers, against {scan_flops} scan flops")
(work / "simulated.v").write_text(simulated)

# Compile the bench with the kit's models
program = work / "scan.vvp"
if program.exists():
    program.unlink()
status = run(["iverilog", "-g2012", "-o", program, "-s", "gzc_scan_tb", BENCH, WRAPPERS, work / "simulated.v",
              *sram_models, *cell_models], work / "compile.log",
             echo=lambda line: "sorry: ifnone" not in line)
if status != 0 or not program.is_file():
    fail(f"iverilog stopped with status {status}, see {work / 'compile.log'}")

# Shift every chain long enough to fill the longest and empty it again
cycles = 2 * max(expected) + 16
trace_path = work / "trace.txt"
if trace_path.exists():
    trace_path.unlink()
status = run(["vvp", "-n", program, f"+cycles={cycles}", f"+trace={trace_path}"], work / "shift.log",
             echo=lambda line: line.startswith("scan:"))
log = (work / "shift.log").read_text()
if status != 0 or f"scan: done after {cycles} cycles" not in log or not trace_path.is_file():
    fail(f"the simulation did not finish, see {work / 'shift.log'}")

# Read the trace
shifted_in = []
shifted_out = []
for number, line in enumerate(trace_path.read_text().splitlines()):
    fields = line.split()
    if len(fields) != 3 or fields[0] != str(number) or not re.fullmatch(r"[01]{8}", fields[1]) \
            or not re.fullmatch(r"[01xz]{8}", fields[2]):
        fail(f"cannot read line {number + 1} of {trace_path}: {line!r}")
    shifted_in.append(fields[1][::-1])
    shifted_out.append(fields[2][::-1])
if len(shifted_in) != cycles:
    fail(f"{len(shifted_in)} cycles in {trace_path}, against {cycles}")


# Find every delay at which a chain returns its input bit for bit
def delays(index):
    found = []
    for delay in range(1, cycles - MINIMUM_WINDOW + 1):
        if all(shifted_out[cycle][index] == shifted_in[cycle - delay][index] for cycle in range(delay, cycles)):
            found.append(delay)
    return found


# Compare each chain with its expected length
failures = []
measured_total = 0
print(f"{'chain':>5} {'clock':>8} {'expected':>8} {'measured':>8} {'bits':>6} {'wrong':>6} {'unknown':>7}  result")
for index, length in enumerate(expected):
    window = range(length, cycles)
    unknown = sum(shifted_out[cycle][index] not in "01" for cycle in window)
    wrong = sum(shifted_out[cycle][index] != shifted_in[cycle - length][index] for cycle in window)
    measured = delays(index)
    passed = length > 0 and len(window) >= MINIMUM_WINDOW and wrong == 0 and measured == [length]
    if len(measured) == 1:
        measured_total += measured[0]
    if not passed:
        failures.append(f"chain {index}")
    delays_found = ",".join(str(delay) for delay in measured) or "none"
    print(f"{index:>5} {CHAIN_CLOCKS[index]:>8} {length:>8} {delays_found:>8} {len(window):>6} {wrong:>6} {unknown:>7}  "
          f"{'ok' if passed else 'FAIL'}", flush=True)
say(f"measured lengths add up to {measured_total}, against {scan_flops} scan flops")
if measured_total != scan_flops:
    failures.append("total length")

if failures:
    fail(f"{', '.join(failures)} of {database}")
say(f"PASS, {len(expected)} chains and {scan_flops} scan flops of {database}")
