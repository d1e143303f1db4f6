#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "scripts"))
sys.path.insert(0, os.path.join(HERE, os.pardir, "nbldpc_rev3"))
import scan_flush  # noqa: E402
import gate_models  # noqa: E402

# Revision 3's cell models for the gate-level bench, with the macro models named here in place of the block's, so
# that the strip's half-width macro has one. The file list goes to standard output, as from revision 3's script.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--macro-model", action="append", required=True, metavar="FILE")
    arguments = parser.parse_args()
    missing = [path for path in arguments.macro_model if not os.path.isfile(path)]
    if missing:
        return f"FAIL gate models: no macro model at {', '.join(missing)}"

    scan_flush.MACRO_MODELS = arguments.macro_model
    sys.argv = ["gate_models.py", arguments.netlist, arguments.folder]
    try:
        gate_models.main()
    except (gate_models.Failure, scan_flush.Failure) as failure:
        return f"FAIL gate models: {failure}"
    return 0


if __name__ == "__main__":
    sys.exit(main())
