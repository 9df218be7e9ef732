# OpenRCX extraction of a routed level, and the routed length of each net by layer

import argparse
import openroad
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell, macro and block LEFs")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--rules", required=True, help="OpenRCX extraction rules")
parser.add_argument("--spef", required=True)
parser.add_argument("--lengths", required=True, help="TSV of length per layer and via count per cut layer")
parser.add_argument("--cut-resistance", nargs="+", default=[], help="cut layer and ohms a cut, in pairs")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

openroad.set_thread_count(arguments.threads)
tech = openroad.Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(arguments.def_file)

# Via resistance
# The rules hold none, so each cut layer gets the platform's value first.
pairs = arguments.cut_resistance
if len(pairs) % 2:
    raise SystemExit("extract: --cut-resistance needs layer and ohms in pairs")
for cut, ohms in zip(pairs[0::2], pairs[1::2]):
    layer = tech.getDB().getTech().findLayer(cut)
    if layer is None:
        raise SystemExit(f"extract: no cut layer {cut}")
    layer.setResistance(float(ohms))

design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {{{arguments.rules}}}")
design.evalTclString(f"write_spef {{{arguments.spef}}}")

# Lengths by layer
# Lengths are taken between the path points, so they are centre-line lengths
# without the line-end extensions, as the router's estimate counts them.
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
routing = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
cuts = [f"V{name[1:]}" for name in routing[:-1]]

with open(arguments.lengths, "w") as output:
    output.write("\t".join(["net", "use"] + routing + cuts) + "\n")
    for net in block.getNets():
        use = net.getSigType()
        if use in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(routing, 0)
        vias = dict.fromkeys(cuts, 0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            # the point objects are views into the iterator's records, so copy them
            last = (path.point.x(), path.point.y())
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    vias[f"V{via.getBottomLayer().getName()[1:]}"] += 1
                else:
                    length[shape.layer.getName()] += abs(shape.point.x() - last[0]) + abs(shape.point.y() - last[1])
                last = (shape.point.x(), shape.point.y())
        row = [net.getName(), use] + [f"{length[name] / micron:.4f}" for name in routing] + [str(vias[name]) for name in cuts]
        output.write("\t".join(row) + "\n")
