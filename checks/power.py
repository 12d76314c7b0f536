"""Idle standard-cell power against full load, on activity of the workload run on the netlist."""

import argparse
import os
import re
import subprocess
import sys

WINDOW = """module power_window;
  real start_ns;
  real end_ns;
  string file_name;
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("window_file=%s", file_name)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, qrd_top_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""

POWER_TCL = """foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {tile}
read_verilog {top}
link_design qrd_top
read_spef {spef}
foreach tile [get_cells -filter "ref_name == qrd_tile" *] {{ read_spef -path [get_full_name $tile] {tile_spef} }}
read_sdc {sdc}
{propagate}
foreach window {{full idle}} saif {{{full_saif} {idle_saif}}} {{
    read_saif -scope qrd_top_tb/dut $saif
    puts "window $window"
    report_power -digits 6
}}
"""


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-include", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--clock-tree", default="0")
    parser.add_argument("--swap-windows", action="store_true")
    parser.add_argument("--reuse-build", action="store_true")
    arguments = parser.parse_args()
    label = "qrd_idle_power"

    for path in [arguments.tile, arguments.top, arguments.bench, arguments.sdc, arguments.spef,
                 arguments.tile_spef] + arguments.models:
        if not os.path.isfile(path):
            print(f"FAIL {label} missing input {path}")
            return 1
    os.makedirs(arguments.build, exist_ok=True)
    window = os.path.join(arguments.build, "power_window.sv")
    with open(window, "w") as out:
        out.write(WINDOW)

    # The testbench on the netlist, with the window module beside it as a second top
    binary = os.path.join(arguments.build, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", arguments.threads,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign",
               "unique", "--timescale", "1ns/1ps", f"-I{arguments.bench_include}", "-Irtl",
               "--Mdir", os.path.join(arguments.build, "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               *arguments.models, arguments.top, arguments.tile, arguments.bench, window]
    reuse = arguments.reuse_build and os.path.isfile(binary)
    if not reuse and run(command, os.path.join(arguments.build, "verilator.log")):
        print(f"FAIL {label} the netlist testbench did not build (see {arguments.build}/verilator.log)")
        return 1
    plusargs = ["+test=workload", "+period_ns=1.176", "+verilator+seed+1", "+verilator+rand+reset+2"]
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
    if arguments.swap_windows:
        windows["idle"] = windows["full"]
    saif = {}
    for name, (start, end) in windows.items():
        saif[name] = os.path.join(arguments.build, f"{name}.saif")
        run([binary, *plusargs, f"+window_start_ns={start:.3f}", f"+window_end_ns={end:.3f}",
             f"+window_file={saif[name]}"], os.path.join(arguments.build, f"{name}.log"))
        if not os.path.isfile(saif[name]):
            print(f"FAIL {label} no activity written for the {name} window")
            return 1
        print(f"power: {name} window {start:.1f} to {end:.1f} ns")

    # Power of both windows at the typical corner
    script = os.path.join(arguments.build, "power.tcl")
    with open(script, "w") as out:
        out.write(POWER_TCL.format(libs=" ".join(arguments.libs), tile=arguments.tile, top=arguments.top,
                                   spef=arguments.spef, tile_spef=arguments.tile_spef, sdc=arguments.sdc,
                                   propagate="set_propagated_clock [all_clocks]" if arguments.clock_tree == "1" else "",
                                   full_saif=saif["full"], idle_saif=saif["idle"]))
    report = os.path.join(arguments.build, "power.log")
    if run(["sta", "-no_init", "-no_splash", "-exit", "-threads", arguments.threads, script], report):
        print(f"FAIL {label} the power run failed (see {report})")
        return 1
    power = {}
    window_name = None
    for line in open(report):
        match = re.match(r"window (\w+)", line)
        if match:
            window_name = match.group(1)
        fields = line.split()
        if window_name and fields and fields[0] in ("Total", "Macro"):
            power.setdefault(window_name, {})[fields[0]] = float(fields[4])
    if set(power) != {"full", "idle"} or any("Total" not in entry for entry in power.values()):
        print(f"FAIL {label} the power report could not be read (see {report})")
        return 1
    cells = {name: entry["Total"] - entry.get("Macro", 0.0) for name, entry in power.items()}
    share = 100.0 * cells["idle"] / cells["full"] if cells["full"] > 0 else 100.0
    print(f"power: netlists {arguments.top} and {arguments.tile}, activity from the workload run on them, "
          f"typical corner")
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} {label} idle {cells['idle'] * 1e3:.3f} mW against full load "
          f"{cells['full'] * 1e3:.3f} mW of standard cells, {share:.1f}% (limit {arguments.limit:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
