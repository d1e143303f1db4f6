#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
import scan_flush  # noqa: E402

# CELL MODELS
# The same models as the scan shift simulation: the kit's RVT cells, Liberty-built models of the other thresholds,
# the clock gates of those thresholds on their RVT twins, and the memories' simulation models.
if len(sys.argv) != 3:
    sys.exit("usage: gate_models.py NETLIST FOLDER")
netlist, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
try:
    if not os.path.isfile(netlist):
        raise scan_flush.Failure(f"no netlist at {netlist}")
    instances = scan_flush.read_netlist(netlist)[0]
    models = scan_flush.cell_models(instances, folder)
except scan_flush.Failure as failure:
    sys.exit(f"FAIL gate models: {failure}")
print("\n".join(models))
