#!/usr/bin/env python3
# ==========================================================================
# miter.py    Miter of a clean and a mutated copy
# ==========================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("ports")
parser.add_argument("output")
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--reads-may-grow", action="store_true")
parser.add_argument("--separate-idle-data", action="store_true")
parser.add_argument("--coupling-store", action="store_true")
parser.add_argument("--valid", action="append", default=[])
parser.add_argument("--follows", action="append", default=[])
parser.add_argument("--state-equal-except", action="append", default=[])
parser.add_argument("--state-invariant", action="append", default=[])
parser.add_argument("--held", action="append", default=[])
parser.add_argument("--read-response", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.ports) as file:
    modules = json.load(file)["modules"]


def port_list(module):
    attributes = {name: net["attributes"] for name, net in module["netnames"].items()}
    return {name: (port["direction"], len(port["bits"]), "original_port" in attributes[name])
            for name, port in module["ports"].items()}


# A change can leave a register unused in one copy, so state may differ.
copy_ports = {copy: port_list(modules[copy]) for copy in ("gold", "gate")}
ports = {**copy_ports["gate"], **copy_ports["gold"]}


def escape(name):
    plain = name.replace("_", "a").isalnum() and not name[0].isdigit()
    return name if plain else "\\" + name + " "


def width(name):
    return ports[name][1]


# Port groups
clocks   = set(arguments.clock) | {"clk"}
outputs  = sorted(n for n, (d, w, o) in ports.items() if d == "output" and (o or ".port." in n))
feedback = sorted(n for n, (d, w, o) in ports.items() if d == "input" and n.endswith(".i") and n[:-2] in ports)
inputs   = sorted(n for n, (d, w, o) in ports.items() if d == "input" and n not in feedback and n not in clocks)
separate = [n for n in inputs if arguments.separate_idle_data and n.endswith(".port.idle_data")]
assert outputs and feedback, "nothing to compare or no state found"
for copy in ("gold", "gate"):
    assert set(copy_ports[copy]) >= set(outputs) | set(inputs), "the copies differ in their ports"

lines = ["module miter ("]
lines.append(",\n".join(["  input wire clk"] +
                        [f"  input wire [{width(n) - 1}:0] in_{i}" for i, n in enumerate(inputs)] +
                        [f"  input wire [{width(n) - 1}:0] start_{i}" for i, n in enumerate(feedback)] +
                        [f"  input wire [{width(n) - 1}:0] gate_in_{inputs.index(n)}" for n in separate]))
lines.append(");")
lines.append("")

# Reset in the first cycle
lines.append("  wire first = $initstate;")
for i, n in enumerate(inputs):
    if n in arguments.reset:
        lines.append(f"  wire [0:0] reset_{i} = first ? 1'b0 : in_{i};")
lines.append("")

# Both copies start from one state
for copy in ("gold", "gate"):
    for i, n in enumerate(outputs):
        lines.append(f"  wire [{width(n) - 1}:0] {copy}_out_{i};")
    for i, n in enumerate(feedback):
        lines.append(f"  wire [{width(n) - 1}:0] {copy}_q_{i};")
        lines.append(f"  wire [{width(n) - 1}:0] {copy}_state_{i} = first ? start_{i} : {copy}_q_{i};")
    lines.append("")

for copy in ("gold", "gate"):
    connections = []
    for i, n in enumerate(inputs):
        source = f"reset_{i}" if n in arguments.reset else f"{copy}_in_{i}" if n in separate and copy == "gate" else f"in_{i}"
        connections.append(f"    .{escape(n)}({source})")
    for n in sorted(clocks & set(ports)):
        connections.append(f"    .{escape(n)}(clk)")
    for i, n in enumerate(outputs):
        connections.append(f"    .{escape(n)}({copy}_out_{i})")
    for i, n in enumerate(feedback):
        if n not in copy_ports[copy]:
            continue
        connections.append(f"    .{escape(n)}({copy}_state_{i})")
        if n[:-2] not in outputs:
            connections.append(f"    .{escape(n[:-2])}({copy}_q_{i})")
    lines.append(f"  {copy} {copy}_copy (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

# Registered outputs feed back from the output itself
for copy in ("gold", "gate"):
    for i, n in enumerate(feedback):
        if n[:-2] in outputs and n in copy_ports[copy]:
            lines.append(f"  assign {copy}_q_{i} = {copy}_out_{outputs.index(n[:-2])};")
lines.append("")

# Compared outputs
def find(suffix, prefix):
    return outputs.index(prefix + suffix)


# The coupling store grants only a raised request and answers exactly two
# cycles after the grant, through two registers that share the reset.
if arguments.coupling_store:
    request, grant, valid = (outputs.index("couple_req"), inputs.index("couple_grant"),
                             inputs.index("couple_valid"))
    reset = inputs.index(arguments.reset[0])
    lines.append("  reg granted_first;")
    lines.append("  reg granted_second;")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append(f"    granted_first  <= reset_{reset} && in_{grant};")
    lines.append(f"    granted_second <= reset_{reset} && granted_first;")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    lines.append(f"    if (in_{grant}) assume (gold_out_{request});")
    lines.append(f"    if (!first) assume (in_{valid} == granted_second);")
    lines.append(f"    else assume (!in_{valid});")
    lines.append("  end")
    lines.append("")

# An output qualified by a valid signal is compared only where its reader
# takes it: an output of the gold copy, or an input N cycles back (name@N).
qualified = {}
for rule in arguments.valid:
    output, valid = rule.split("=")
    if "@" in valid:
        name, delay = valid.split("@")
        source = f"in_{inputs.index(name)}"
        for k in range(1, int(delay) + 1):
            lines.append(f"  reg {output}_valid_{k} = 1'b0;")
            lines.append(f"  always @(posedge clk) {output}_valid_{k} <= {source};")
            source = f"{output}_valid_{k}"
        qualified[output] = source
    else:
        qualified[output] = f"gold_out_{outputs.index(valid)}"
# Read data that its reader takes only after a read is performed. The
# reset cycle can perform an access from the start state, and the read data
# has no reset, so the copies may differ until the first read after it
# (output=valid/write).
for rule in arguments.read_response:
    output, access = rule.split("=")
    valid, write = access.split("/")
    lines.append(f"  reg {output}_read = 1'b0;")
    lines.append(f"  always @(posedge clk) if (!first && gold_out_{outputs.index(valid)} && !gold_out_{outputs.index(write)})")
    lines.append(f"    {output}_read <= 1'b1;")
    qualified[output] = f"{output}_read"
if qualified:
    lines.append("")

# An input that its driver raises only N cycles after another (name=other@N)
for rule in arguments.follows:
    later, earlier = rule.split("=")
    name, delay = earlier.split("@")
    source = f"in_{inputs.index(name)}"
    for k in range(1, int(delay) + 1):
        lines.append(f"  reg {later}_after_{k} = 1'b0;")
        lines.append(f"  always @(posedge clk) {later}_after_{k} <= {source};")
        source = f"{later}_after_{k}"
    lines.append(f"  always @* if (in_{inputs.index(later)}) assume ({source});")
    lines.append("")

# An input that its driver changes only while sending a request, that is in
# a cycle where the toggle moves while the acknowledge, seen through a
# two-flop synchronizer, equals it (data=toggle/acknowledge). The
# synchronizer starts from any value because the history before the shared
# start state is unknown.
for rule in arguments.held:
    data, handshake = rule.split("=")
    toggle, acknowledge = handshake.split("/")
    d, t, a = inputs.index(data), inputs.index(toggle), outputs.index(acknowledge)
    lines.append(f"  reg {acknowledge}_first;")
    lines.append(f"  reg {acknowledge}_second;")
    lines.append(f"  reg [{width(data) - 1}:0] {data}_before;")
    lines.append(f"  reg {toggle}_before;")
    lines.append(f"  reg {acknowledge}_second_before;")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append(f"    {acknowledge}_first         <= gold_out_{a};")
    lines.append(f"    {acknowledge}_second        <= {acknowledge}_first;")
    lines.append(f"    {data}_before  <= in_{d};")
    lines.append(f"    {toggle}_before          <= in_{t};")
    lines.append(f"    {acknowledge}_second_before <= {acknowledge}_second;")
    lines.append("  end")
    lines.append("")
    lines.append(f"  always @* if (!first && in_{d} != {data}_before)")
    lines.append(f"    assume (in_{t} != {toggle}_before && {acknowledge}_second_before == {toggle}_before);")
    lines.append("")

# Strengthening for induction: every cut register other than the named ones
# holds the same value in both copies, and the stated invariant holds.
if arguments.state_equal_except or arguments.state_invariant:
    state = {n[:-2]: i for i, n in enumerate(feedback)}
    lines.append("  always @* begin")
    for n, i in state.items():
        if n not in arguments.state_equal_except and all(n + ".i" in copy_ports[c] for c in copy_ports):
            lines.append(f"    assert (gold_state_{i} == gate_state_{i});  // {n}")
    for rule in arguments.state_invariant:
        expression = rule
        for n in sorted(state, key=len, reverse=True):
            for copy in ("gold", "gate"):
                expression = expression.replace(f"{copy}.{n}", f"{copy}_state_{state[n]}")
        lines.append(f"    assert ({expression});  // {rule}")
    lines.append("  end")
    lines.append("")

# Outputs of the reset cycle come from the state before reset and are not
# judged, and neither are the macro pins of that cycle.
lines.append("  always @* begin")
lines.append("    if (!first) begin")
grown = set()
if arguments.reads_may_grow:
    for n in outputs:
        if n.endswith(".port.enable"):
            prefix = n[: -len("enable")]
            e, a, w = find("enable", prefix), find("address", prefix), find("write", prefix)
            lines.append(f"      if (gold_out_{e}) assert (gate_out_{e} && gate_out_{a} == gold_out_{a});  // {prefix}reads")
            lines.append(f"      if (gold_out_{w}) assert (gate_out_{a} == gold_out_{a});  // {prefix}writes")
            grown.update({prefix + "enable", prefix + "address"})
for i, n in enumerate(outputs):
    if n in qualified:
        lines.append(f"      if ({qualified[n]}) assert (gold_out_{i} == gate_out_{i});  // {n}")
    elif n not in grown:
        lines.append(f"      assert (gold_out_{i} == gate_out_{i});  // {n}")
lines.append("    end")
lines.append("  end")
lines.append("")
lines.append("endmodule")

with open(arguments.output, "w") as file:
    file.write("\n".join(lines) + "\n")
