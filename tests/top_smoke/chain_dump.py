#!/usr/bin/env python3
"""Write the reference chain traces of one case (tile 0 input, tile N-1 output, tile 0 up output)."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from gen_cases import CASES, Source, beam_count  # noqa: E402
from qrd_model import QrdModel, write_chain_dump  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    n = beam_count()
    builders = {name: (seed, build) for name, seed, build in CASES}
    seed, build = builders[args.case]
    model = QrdModel(n)
    vectors_in, down_out, up_out = [], [], []
    for descriptor, data, channels in build(Source(seed, n)):
        result = model.run_group(descriptor, data, channels)
        vectors_in += result.tile0_in
        down_out += result.chain_down_out
        up_out += result.chain_up_out
    write_chain_dump(args.out, vectors_in, down_out, up_out, f"case {args.case}, N {n}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
