#!/usr/bin/env python3
# Four-state testbench ports
import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: ports.py NETLIST DESIGN_JSON OUTPUT")
netlist, design_json, output = sys.argv[1:]

# Read the top's port list as the elaborated netlist declares it
text = open(netlist).read()
header = re.search(r"^module rmu_top\s*\(([^;]*)\);(.*?)^endmodule", text, re.M | re.S)
if not header:
    sys.exit(f"ports: no module rmu_top in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
ports = {}
for line in header.group(2).splitlines():
    match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$", line)
    if match:
        direction, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    elif re.match(r"\s*(input|output|inout)\b", line):
        sys.exit(f"ports: cannot read the declaration '{line.strip()}'")
missing = [name for name in names if name not in ports]
if missing or len(ports) != len(names):
    sys.exit(f"ports: {len(names)} ports in the header, {len(ports)} declared, undeclared {missing[:5]}")

# Take the clocks and resets from the design description
design = json.load(open(design_json))
clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
resets = [design["reset"]] + design.get("more_resets", [])
for port in list(clocks) + [reset["port"] for reset in resets]:
    if ports.get(port, ("", 0))[0] != "input":
        sys.exit(f"ports: {port} is not an input of rmu_top")

# Sort the outputs
# Control outputs are every one-bit output, which covers each valid, ready and credit. A wider output is judged
# only while the valid of its interface is high, and one with no valid (scan_out) is not judged.
outputs = [name for name in names if ports[name][0] == "output"]
valids = [name for name in outputs if name.endswith("valid")]
controls = [name for name in outputs if ports[name][1] == 1 or re.search(r"(valid|ready|credit)$", name)]
qualified = []
unjudged = []
for name in outputs:
    if name in controls:
        continue
    owners = [valid for valid in valids if name.startswith(valid[:-len("valid")])]
    if owners:
        qualified.append((name, max(owners, key=len)))
    else:
        unjudged.append(name)
inputs = [name for name in names if ports[name][0] == "input"]
drives = [name for name in inputs if name not in clocks and name not in [reset["port"] for reset in resets]]

lines = []
emit = lines.append

# Declare every port
emit("// Ports of rmu_top")
for name in names:
    direction, width = ports[name]
    vector = f"[{width - 1}:0] " if width > 1 else ""
    emit(f"logic {vector}{name};")
emit("")
emit("rmu_top dut (")
emit(",\n".join(f"  .{name} ({name})" for name in names))
emit(");")
emit("")

# Run every clock
# The rail clocks get staggered phases, so that their edges fall apart from one another and from core_clk.
emit("// Clocks")
for index, (port, period) in enumerate(clocks.items()):
    phase = 0.0 if not port.startswith("rail") else 0.137 * (index + 1)
    emit("initial begin")
    emit(f"  {port} = 1'b0;")
    emit(f"  #({phase:.3f});")
    emit(f"  forever #({period / 2.0:.5f}) {port} = ~{port};")
    emit("end")
    emit("")

# Hold the data inputs idle
emit("// Idle inputs")
emit("task automatic drive_idle();")
for name in drives:
    value = "'1" if name.endswith("ready") else "'0"
    emit(f"  {name} = {value};")
emit("endtask")
emit("")

# Assert and release the resets one at a time
emit(f"localparam int RESET_COUNT = {len(resets)};")
emit("")
emit("task automatic set_reset(input int index, input bit asserted);")
emit("  case (index)")
for index, reset in enumerate(resets):
    level = "asserted" if reset["active"] == "high" else "!asserted"
    emit(f"    {index}: begin")
    emit(f"      {reset['port']} = {level};")
    emit(f"      $display(\"%0.3f ns: {reset['port']} %s\", $realtime, asserted ? \"asserted\" : \"released\");")
    emit("    end")
emit("  endcase")
emit("endtask")
emit("")
emit("function automatic string reset_port(input int index);")
emit("  case (index)")
for index, reset in enumerate(resets):
    emit(f"    {index}: return \"{reset['port']}\";")
emit("    default: return \"\";")
emit("  endcase")
emit("endfunction")
emit("")

# Check the outputs
emit("// Output checks")
emit("task automatic check_outputs();")
for name in controls:
    emit(f"  if ((^{name}) === 1'bx)")
    emit(f"    unknown_control(\"{name}\", 1'({name}));")
for name, valid in qualified:
    emit(f"  if ({valid} === 1'b1 && (^{name}) === 1'bx)")
    emit(f"    unknown_data(\"{name}\", \"{valid}\");")
emit("endtask")
emit("")
emit(f"localparam int CONTROL_COUNT = {len(controls)};")
emit(f"localparam int QUALIFIED_COUNT = {len(qualified)};")
emit(f"localparam string UNJUDGED = \"{' '.join(unjudged)}\";")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"ports: {len(names)} ports, {len(controls)} control outputs, {len(qualified)} outputs judged under their valid, "
      f"{len(unjudged)} not judged ({' '.join(unjudged)}), {len(clocks)} clocks, {len(resets)} resets")
