#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in each flavour, taken from the kit's RVT models."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--output", required=True)
parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
parser.add_argument("--skip", action="append", default=[], help="a cell that another model provides")
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()

udp_block = re.compile(r"`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*primitive\b.*?endprimitive\s*`endif", re.S)
module_block = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.S | re.M)
specify_block = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.S | re.M)
flop_udp = re.compile(r"^\s*altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;", re.M)
flop_check = re.compile(r"^\s*altos_dff_err\s*\(.*?\)\s*;\n", re.M)


def convert(body):
    # Drop the timing checks and the gates that only feed their conditions
    body = specify_block.sub("", body).split("// Timing")[0]

    # Tie the delayed copies that the timing checks would drive to their pins
    ports = {port for group in re.findall(r"\b(?:input|output)\s+([^;]+);", body)
             for port in group.replace(" ", "").split(",")}
    delayed = [wire for wire in re.findall(r"\bdelayed_(\w+)\b", body) if wire in ports]
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))

    # Replace the edge-triggered table by an always block on the same function net, because
    # Verilator reads no sequential primitive. The kit's gates in front of it stay as they are.
    body = flop_check.sub("", body)

    def flop(match):
        output, clock, data = match.groups()
        return (f"\treg {output}_state;\n"
                f"\talways @(posedge {clock}) {output}_state <= {data};\n"
                f"\tassign {output} = {output}_state;")

    body = flop_udp.sub(flop, body)
    if re.search(r"\baltos_\w+\s*\(", body):
        return None
    return body.rstrip() + "\n" + ties


# Read every module of the kit's files once
cells = {}
for path in arguments.models:
    text = udp_block.sub("", open(path).read())
    for match in module_block.finditer(text):
        name, body = match.groups()
        if name in cells:
            sys.exit(f"cell_models: {name} defined twice, again in {path}")
        cells[name] = body
if not cells:
    sys.exit("cell_models: no cell models found in " + " ".join(arguments.models))

# Write each cell in every flavour
written = 0
dropped = []
with open(arguments.output, "w") as output:
    output.write("`timescale 1ns/10ps\n")
    for name in sorted(cells):
        body = convert(cells[name])
        if body is None:
            dropped.append(name)
            continue
        for flavour in arguments.flavours:
            cell = f"{name}_ASAP7_75t_{flavour}"
            if cell in arguments.skip:
                continue
            output.write(f"\nmodule {cell}{body}endmodule\n")
            written += 1
print(f"cell_models: {written} cell models in {arguments.output}, "
      f"{len(dropped)} cells with latch or set and reset tables left out ({', '.join(dropped)})")
