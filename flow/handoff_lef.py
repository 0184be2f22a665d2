"""Antenna figures and die-wide obstructions for the block abstract (openroad -python)"""

import os
import sys

import odb


def finish(message=None):
    if message:
        print(f"ABSTRACT FAIL: {message}")
    sys.stdout.flush()
    os._exit(1 if message else 0)


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


if len(sys.argv) != 4:
    finish("usage: openroad -python handoff_lef.py DATABASE ABSTRACT OUTPUT")
database_path, abstract_path, output_path = sys.argv[1:]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

# antenna figures of each signal port
# A cell pin that lists its gate or diffusion on several layers is counted
# once, with its largest figure. Antenna diodes on an input net add their
# diffusion to the port. The sums are given on the pin's own layer, where
# the top's wire first meets them.
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None or not net.getITerms():
        finish(f"port {name} reaches no cell")
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        finish(f"port {name} has shapes on {sorted(layers) or 'no layer'}, not on one layer")

    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        pin = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        if mterm.hasOxide2AntennaModel():
            finish(f"{pin} has an OXIDE2 antenna model, which this script does not sum")
        pin_gate = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        pin_diffusion = largest(mterm.getDiffArea())
        if mterm.getIoType() == "INPUT" and mterm.getMaster().getType() != "CORE_ANTENNACELL" and pin_gate <= 0:
            finish(f"{pin} on port {name} has no gate area in its LEF")
        if mterm.getIoType() in ("OUTPUT", "INOUT") and pin_diffusion <= 0:
            finish(f"{pin} on port {name} has no diffusion area in its LEF")
        gate += pin_gate
        diffusion += pin_diffusion

    direction = bterm.getIoType()
    if direction == "INPUT" and gate <= 0:
        finish(f"input {name} reaches no gate")
    if direction == "OUTPUT" and diffusion <= 0:
        finish(f"output {name} has no driver with diffusion area")
    figures[name] = (layers.pop(), gate, diffusion)

# abstract
with open(abstract_path) as handle:
    lines = handle.read().splitlines()
die_rect = f"RECT  0 0 {number(die.xMax() / units)} {number(die.yMax() / units)} ;"
if die.xMin() != 0 or die.yMin() != 0:
    finish(f"die does not start at the origin: {die.xMin()} {die.yMin()}")

output = []
pin = None
annotated = set()
in_obstruction = False
obstruction_layers = []
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and pin is not None and words[1:] == [pin]:
        pin = None
    elif words[:1] == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words == ["END"]:
        in_obstruction = False

    # The abstract's obstructions end at the highest shape, short of the
    # north edge. They are widened to the whole die so that the top never
    # routes inside the outline on a layer that the block uses.
    if in_obstruction and words[:1] == ["RECT"]:
        continue
    output.append(line)
    if in_obstruction and words[:1] == ["LAYER"]:
        obstruction_layers.append(words[1])
        output.append(f"     {die_rect}")

    if pin in figures and words[:1] == ["USE"]:
        layer, gate, diffusion = figures[pin]
        if diffusion > 0:
            output.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {layer} ;")
        if gate > 0:
            output.append("    ANTENNAMODEL OXIDE1 ;")
            output.append(f"      ANTENNAGATEAREA {number(gate)} LAYER {layer} ;")
        annotated.add(pin)

missing = sorted(set(figures) - annotated)
if missing:
    finish(f"the abstract lacks {len(missing)} of the database's ports, first {missing[:3]}")
if not obstruction_layers:
    finish("the abstract has no obstruction")

with open(output_path, "w") as handle:
    handle.write("\n".join(output) + "\n")

gates = sum(1 for _, gate, _ in figures.values() if gate > 0)
diffusions = sum(1 for _, _, diffusion in figures.values() if diffusion > 0)
print(f"antenna figures on {len(figures)} signal pins, gate area on {gates}, diffusion area on {diffusions}")
print(f"obstructions over the die on {' '.join(obstruction_layers)}")
finish()
