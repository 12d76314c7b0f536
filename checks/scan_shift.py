"""Scan shift simulation of a stitched netlist: every chain must deliver its input stream at scan_out,
delayed by its length and inverted once per flop."""

import argparse
import os
import shutil
import subprocess
import sys

from netlist import liberty_cells, read_verilog

TAIL = 256


def flop_count(modules, name, flops, memo):
    if name in memo:
        return memo[name]
    total = 0
    for instance in modules[name].instances:
        if instance.master in flops:
            total += 1
        elif instance.master in modules:
            total += flop_count(modules, instance.master, flops, memo)
    memo[name] = total
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--hier-block", nargs="*", default=[])
    arguments = parser.parse_args()
    label = f"{arguments.top}_scan_shift"

    # Expected total length
    for path in arguments.netlist + arguments.models + [arguments.testbench]:
        if not os.path.isfile(path):
            print(f"FAIL {label} missing input {path}")
            return 1
    modules = read_verilog(arguments.netlist)
    if arguments.top not in modules:
        print(f"FAIL {label} module {arguments.top} is not in {' '.join(arguments.netlist)}")
        return 1
    flops = {name for name, cell in liberty_cells(arguments.liberty).items() if cell["ff"]}
    total = flop_count(modules, arguments.top, flops, {})
    # A chain twice the mean length still fits; a longer one shows as a miss.
    cycles = 2 * -(-total // arguments.chains) + TAIL
    print(f"scan: {arguments.top} holds {total} scan flops; {cycles} shift cycles")

    # Build and run
    # A block placed many times is verilated once, apart from its parents, so the whole top builds
    # in minutes instead of flattening every copy.
    # The object folder is built afresh: the simulator's hierarchical makefiles hold the checkout's
    # path, and one left by another checkout of the same build folder made them call each other
    # without end.
    os.makedirs(arguments.build, exist_ok=True)
    shutil.rmtree(os.path.join(arguments.build, "obj"), ignore_errors=True)
    log = os.path.join(arguments.build, "verilator.log")
    hierarchy = []
    if arguments.hier_block:
        config = os.path.join(arguments.build, "hier_blocks.vlt")
        with open(config, "w") as out:
            out.write("`verilator_config\n")
            for name in arguments.hier_block:
                out.write(f'hier_block -module "{name}"\n')
        hierarchy = ["--hierarchical", config]
    # The simulator only verilates here, and a single make then compiles the blocks and the testbench.
    # In its own build (--binary) the top's verilation starts a second make that archives a block's
    # library while the first make is still archiving it, and now and then the library came out malformed.
    objects = os.path.join(arguments.build, "obj")
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", arguments.threads, *hierarchy,
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
                "--x-assign", "unique", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
                f"-DSCAN_DUT={arguments.top}", "--Mdir", objects, "-o", "scan_tb",
                *arguments.models, *arguments.netlist, arguments.testbench]
    compile_all = ["make", "-C", objects, "-f", "Vscan_tb.mk", "-j", arguments.threads,
                   "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    with open(log, "w") as out:
        status = subprocess.run(verilate, stdout=out, stderr=subprocess.STDOUT).returncode
        if not status:
            out.flush()
            status = subprocess.run(compile_all, stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        print(f"FAIL {label} the netlist did not build in the simulator (see {log})")
        return 1
    dump = os.path.join(arguments.build, "scan_dump.txt")
    run = subprocess.run([os.path.join(objects, "scan_tb"), f"+cycles={cycles}", f"+dump={dump}",
                          "+seed=7", "+verilator+rand+reset+2", "+verilator+seed+7"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode or not os.path.isfile(dump):
        print(run.stdout[-2000:])
        print(f"FAIL {label} the simulation did not finish")
        return 1

    # Each chain's delay and polarity
    with open(dump) as source:
        rows = [line.split() for line in source if line.strip()]
    if len(rows) != cycles:
        print(f"FAIL {label} the dump holds {len(rows)} of {cycles} cycles")
        return 1
    stream_in = [int(row[0], 16) for row in rows]
    stream_out = [int(row[1], 16) for row in rows]
    failed = 0
    lengths = []
    for chain in range(arguments.chains):
        bits_in = [(value >> chain) & 1 for value in stream_in]
        bits_out = [(value >> chain) & 1 for value in stream_out]
        found = None
        # Only the last TAIL cycles are compared, so every candidate delay sees the same stretch.
        window = range(cycles - TAIL, cycles)
        for delay in range(1, cycles - TAIL):
            for invert in (delay & 1, 1 - (delay & 1)):
                if all(bits_out[t] == bits_in[t - delay] ^ invert for t in window):
                    found = (delay, invert)
                    break
            if found:
                break
        if found is None:
            print(f"FAIL {label} chain {chain}: scan_out[{chain}] does not follow scan_in[{chain}] at any delay")
            failed += 1
            continue
        delay, invert = found
        lengths.append(delay)
        if invert != (delay & 1):
            print(f"FAIL {label} chain {chain}: {delay} flops but the stream arrives "
                  f"{'inverted' if invert else 'true'}")
            failed += 1
        else:
            print(f"PASS {label} chain {chain}: {delay} flops, stream arrives after {delay} cycles "
                  f"{'inverted' if invert else 'true'}")

    if not failed and sum(lengths) != total:
        print(f"FAIL {label} the chains hold {sum(lengths)} flops, the netlist {total}")
        failed += 1
    if failed:
        print(f"FAIL {label} {failed} of {arguments.chains} chains or the flop count wrong")
        return 1
    print(f"PASS {label} {arguments.chains} chains, {total} flops, longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
