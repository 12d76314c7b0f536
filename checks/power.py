"""Idle standard-cell power against full load, on activity of the workload run on the netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

WINDOW = """module power_window;
  real start_ns;
  real end_ns;
  string file_name;
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("window_file=%s", file_name)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, power_bench.bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule

module power_bench;
  qrd_top_tb bench ();
  power_window window ();
endmodule
"""

SCOPE = "power_bench/bench/dut"

POWER_TCL = """foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {tile}
read_verilog {top}
link_design qrd_top
read_spef {spef}
foreach tile [get_cells -filter "ref_name == qrd_tile" *] {{ read_spef -path [get_full_name $tile] {tile_spef} }}
read_sdc {sdc}
{propagate}
set tiles [get_cells -filter "ref_name == qrd_tile" *]
foreach window {{full idle}} saif {{{full_saif} {idle_saif}}} {{
    read_saif -scope {scope} $saif
    puts "window $window"
    report_activity_annotation
    report_power -digits 6
    puts "tiles $window"
    report_power -digits 6 -instances $tiles
}}
"""

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def window_saif(source, target, length_ps):
    """Activity file restated over its window alone.

    The simulator writes the whole run's time as the duration and counts the time before the dump
    started as low, which would dilute a late window more than an early one; we set the duration to
    the window and take T0 as what is left of it."""
    times = re.compile(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")

    def restate(match):
        high, floating, unknown = (int(value) for value in match.groups())
        low = length_ps - high - floating - unknown
        if low < 0:
            raise ValueError(f"{source}: a net is high for {high} ps, longer than the window of {length_ps} ps")
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    durations = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("(DURATION"):
                line = f"(DURATION {length_ps})\n"
                durations += 1
            elif "(T0 " in line:
                line = times.sub(restate, line)
            out.write(line)
    if durations != 1:
        raise ValueError(f"{source}: {durations} DURATION lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-include", required=True)
    parser.add_argument("--cases")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--clock-tree", default="0")
    parser.add_argument("--swap-windows", action="store_true")
    parser.add_argument("--reuse-build", action="store_true")
    parser.add_argument("--simulator", default="verilator")
    arguments = parser.parse_args()
    label = "qrd_idle_power"

    for path in [arguments.tile, arguments.top, arguments.bench, arguments.sdc, arguments.spef,
                 arguments.tile_spef] + arguments.models:
        if not os.path.isfile(path):
            print(f"FAIL {label} missing input {path}")
            return 1
    for path in [arguments.bench_include] + ([arguments.cases] if arguments.cases else []):
        if not os.path.isdir(path):
            print(f"FAIL {label} missing folder {path}")
            return 1
    os.makedirs(arguments.build, exist_ok=True)
    window = os.path.join(arguments.build, "power_window.sv")
    with open(window, "w") as out:
        out.write(WINDOW)

    # The testbench on the netlist, with the window module beside it under one top
    binary = os.path.join(arguments.build, "obj", "bench")
    command = [*shlex.split(arguments.simulator), "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-j", arguments.threads, "--top-module", "power_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign",
               "unique", "--timescale", "1ns/1ps", f"-I{arguments.bench_include}", "-Irtl",
               "--Mdir", os.path.join(arguments.build, "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               *arguments.models, arguments.top, arguments.tile, arguments.bench, window]
    reuse = arguments.reuse_build and os.path.isfile(binary)
    if not reuse and run(command, os.path.join(arguments.build, "verilator.log")):
        print(f"FAIL {label} the netlist testbench did not build (see {arguments.build}/verilator.log)")
        return 1
    plusargs = ["+test=workload", f"+period_ns={arguments.period_ps / 1000.0:g}", "+verilator+seed+1",
                "+verilator+rand+reset+2"]
    if arguments.cases:
        plusargs.append(f"+cases={arguments.cases}")
    workload_log = os.path.join(arguments.build, "workload.log")
    run([binary, *plusargs], workload_log)
    text = open(workload_log).read()
    figures = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) ([\d.]+)", text, re.M))
    if "BENCH PASS" not in text or len(figures) != 2:
        print(f"FAIL {label} the workload run on the netlist did not pass or gave no idle window (see {workload_log})")
        return 1
    idle_start = float(figures["idle_start_ns"])
    idle_end = float(figures["idle_end_ns"])

    # The full-load window is as long as the idle one and centred halfway to the idle start, where
    # groups run back to back.
    length = idle_end - idle_start
    full_start = idle_start / 2.0 - length / 2.0
    windows = {"full": (full_start, full_start + length), "idle": (idle_start, idle_end)}
    # The simulator takes the ends in whole picoseconds, so they are rounded here first; otherwise its
    # window can come out a picosecond longer than the one the activity is restated over.
    windows = {name: (round(start * 1000.0) / 1000.0, round(end * 1000.0) / 1000.0)
               for name, (start, end) in windows.items()}
    if arguments.swap_windows:
        windows["idle"] = windows["full"]
    dumps = {name: os.path.join(arguments.build, f"{name}_run.saif") for name in windows}
    saif = {name: os.path.join(arguments.build, f"{name}.saif") for name in windows}
    for path in list(dumps.values()) + list(saif.values()):
        if os.path.exists(path):
            os.remove(path)

    def window_run(name):
        start, end = windows[name]
        return run([binary, *plusargs, f"+window_start_ns={start:.3f}", f"+window_end_ns={end:.3f}",
                    f"+window_file={dumps[name]}"], os.path.join(arguments.build, f"{name}.log"))

    # Both windows run side by side, one thread each.
    with ThreadPoolExecutor(max_workers=max(1, min(2, int(arguments.threads)))) as pool:
        list(pool.map(window_run, windows))
    for name, (start, end) in windows.items():
        if not os.path.isfile(dumps[name]):
            print(f"FAIL {label} no activity written for the {name} window")
            return 1
        window_ps = round((end - start) * 1000.0)
        try:
            window_saif(dumps[name], saif[name], window_ps)
        except ValueError as error:
            print(f"FAIL {label} the activity of the {name} window could not be read: {error}")
            return 1
        os.remove(dumps[name])
        print(f"power: {name} window {start:.1f} to {end:.1f} ns")

    # Power of both windows at the typical corner
    script = os.path.join(arguments.build, "power.tcl")
    with open(script, "w") as out:
        out.write(POWER_TCL.format(libs=" ".join(arguments.libs), tile=arguments.tile, top=arguments.top,
                                   spef=arguments.spef, tile_spef=arguments.tile_spef, sdc=arguments.sdc, scope=SCOPE,
                                   propagate="set_propagated_clock [all_clocks]" if arguments.clock_tree == "1" else "",
                                   full_saif=saif["full"], idle_saif=saif["idle"]))
    report = os.path.join(arguments.build, "power.log")
    if run(["sta", "-no_init", "-no_splash", "-exit", "-threads", arguments.threads, script], report):
        print(f"FAIL {label} the power run failed (see {report})")
        return 1
    power = {}
    tiles = {}
    annotation = {}
    window_name = None
    section = None
    for line in open(report):
        match = re.match(r"(window|tiles) (\w+)$", line.strip())
        if match:
            section, window_name = match.groups()
            continue
        fields = line.split()
        if section == "window" and len(fields) == 2 and fields[0] in ("saif", "unannotated"):
            annotation.setdefault(window_name, {})[fields[0]] = int(fields[1])
        elif section == "window" and len(fields) >= 5 and fields[0] in GROUPS:
            power.setdefault(window_name, {})[fields[0]] = [float(value) for value in fields[1:5]]
        elif section == "tiles" and len(fields) == 5 and fields[4].endswith("u_tile"):
            tiles.setdefault(window_name, []).append([float(value) for value in fields[:4]])
    if set(power) != {"full", "idle"} or any(set(GROUPS) - set(entry) for entry in power.values()):
        print(f"FAIL {label} the power report could not be read (see {report})")
        return 1

    # Every pin must take its activity from the run, not from the timer's default.
    for name in ("full", "idle"):
        counts = annotation.get(name, {})
        if counts.get("saif", 0) == 0 or counts.get("unannotated", 1) != 0:
            print(f"FAIL {label} the {name} window annotates {counts.get('saif', 0)} pins from the run and leaves "
                  f"{counts.get('unannotated', 'an unknown number of')} to the default (see {report})")
            return 1
    placed = len(re.findall(r"^\s*qrd_tile\s", open(arguments.top).read(), re.M))
    if not placed or any(len(tiles.get(name, [])) != placed for name in ("full", "idle")):
        print(f"FAIL {label} the report gives power of {len(tiles.get('full', []))} tiles, "
              f"the netlist places {placed} (see {report})")
        return 1

    # Standard cells only: the macro row of each column is taken off
    cells = {name: entry["Total"][3] - entry["Macro"][3] for name, entry in power.items()}
    share = 100.0 * cells["idle"] / cells["full"] if cells["full"] > 0 else 100.0
    print(f"power: netlists {arguments.top} and {arguments.tile}, activity from the workload run on them, "
          f"typical corner; {annotation['full']['saif']} pins annotated in each window")
    print(f"{'window':6} {'clock':>9} {'registers':>9} {'logic':>9} {'leakage':>9} {'tiles':>9} {'top':>9} "
          f"{'cells':>9} {'macros':>9}  (mW)")
    for name in ("full", "idle"):
        entry = power[name]
        leakage = entry["Total"][2] - entry["Macro"][2]
        tile_total = sum(tile[3] for tile in tiles[name])
        row = [entry["Clock"][3], entry["Sequential"][3], entry["Combinational"][3], leakage, tile_total,
               cells[name] - tile_total, cells[name], entry["Macro"][3]]
        print(f"{name:6} " + " ".join(f"{value * 1e3:9.3f}" for value in row))
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} {label} idle {cells['idle'] * 1e3:.3f} mW against full load "
          f"{cells['full'] * 1e3:.3f} mW of standard cells, {share:.1f}% (limit {arguments.limit:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
