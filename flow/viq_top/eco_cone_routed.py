#!/usr/bin/env python3
"""Fan-in cones of a change, taken against a routed netlist.

eco_cone.py compares two synthesized netlists. Here the old netlist is the
one written from a routed database, whose cells are those that the ECO
starts from: its flops are scan flops, it holds the clock tree and repair
buffers, and the layout's physical cells. This wrapper reads it as
eco_cone.py reads a synthesized one:

- a scan flop (SDFH) counts as the plain flop (DFFHQN) that the floorplan
  swapped it for, with the same output QN, so that registers match by name;
  its scan pins are not compared, since the new netlist has none;
- a clock gate that the tree or repair sized to a DC variant (ICGx8DC)
  counts as the gate that synthesis gave, since only its drive differs;
- cells without an output (taps, decaps, fill) are left out;
- a net joined to another by an assignment, as the database writes ports
  that share one driver, is read as a buffer of that net;
- outputs that the layout's scan insertion drives (--inserted, a regular
  expression) are not compared, since synthesis leaves them to it.

Everything else, the comparison and the Tcl it writes, is eco_cone.py's.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402

plain_function = eco_cone.cell_function


def cell_function(cell):
    function = plain_function(cell)
    if function == "SDFH":
        return "DFFHQN"
    if function.startswith("ICG"):
        return "ICG"
    return function


eco_cone.cell_function = cell_function

plain_read_netlist = eco_cone.read_netlist
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER|FILLERxp5)")


INSERTED = []
while "--inserted" in sys.argv:
    at = sys.argv.index("--inserted")
    INSERTED.append(sys.argv[at + 1])
    del sys.argv[at:at + 2]


def read_netlist(path):
    ports, instances = plain_read_netlist(path)
    ports = {name: direction for name, direction in ports.items()
             if direction != "output" or not any(re.fullmatch(pattern, name) for pattern in INSERTED)}
    kept = {}
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("SDFH"):
            pins = {pin: net for pin, net in pins.items() if pin not in ("SI", "SE")}
        kept[name] = (cell, pins)
    text = open(path).read()
    for index, (target, source) in enumerate(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)):
        kept[f"eco_assign_{index}"] = ("BUFx2_ASAP7_75t_R", {"A": eco_cone.unescape(source), "Y": eco_cone.unescape(target)})
    return ports, kept


eco_cone.read_netlist = read_netlist

if __name__ == "__main__":
    eco_cone.main()
