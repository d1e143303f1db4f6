#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "scripts"))
sys.path.insert(0, os.path.join(HERE, os.pardir, "nbldpc_rev3"))
import scan_flush  # noqa: E402
import gate_models  # noqa: E402

# The scan flush of scripts/scan_flush.py with the cell models of revision 3's gate-level bench: every sequential
# cell and clock gate from its Liberty function or a latch model of its own, the RVT logic from the kit. The kit's
# flop models can race in the simulator, so a chain can fail with them for that reason alone. The macro models come
# from the command line, so that the strip's half-width macro has one.


def liberty_cell_models(netlist):
    def build(instances, out):
        listing = io.StringIO()
        saved = sys.argv
        sys.argv = ["gate_models.py", netlist, os.path.join(out, "models")]
        try:
            with contextlib.redirect_stdout(listing):
                gate_models.main()
        except gate_models.Failure as failure:
            raise scan_flush.Failure(f"cell models: {failure}")
        finally:
            sys.argv = saved
        models = listing.getvalue().split()
        if not models:
            raise scan_flush.Failure("cell models: empty list")
        return models
    return build


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("netlist")
    parser.add_argument("--macro-model", action="append", default=[], metavar="FILE")
    known, rest = parser.parse_known_args()
    missing = [path for path in known.macro_model if not os.path.isfile(path)]
    if missing:
        print(f"FAIL scan-flush: no macro model at {', '.join(missing)}")
        return 1

    # gate_models.py checks every cell against its own models and these
    if known.macro_model:
        scan_flush.MACRO_MODELS = known.macro_model
    scan_flush.cell_models = liberty_cell_models(known.netlist)
    sys.argv = [sys.argv[0], known.netlist] + rest
    return scan_flush.main()


if __name__ == "__main__":
    sys.exit(main())
