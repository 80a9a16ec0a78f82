"""Scan shift simulation through every chain"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib"
EXTRA_BITS = 64
SHIFT_PERIOD_NS = 50

# Clock gates, which Yosys leaves out of the Liberty models
# The enable is latched while the clock is low, as in the cell, so a gate passes the clock whenever SCE is high.
GATE_MODELS = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    logic enable;
    always_latch if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
    logic enable;
    always_latch if (!CLK) enable = GATE;
    assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, timeout, environment=None):
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        print("\n".join(f"  {line}" for line in tail))
        raise SystemExit(f"FAIL  {command[0]} stopped with {result.returncode}, see {log}")


def ports_of(netlist):
    """Ports of the netlist's top module, with their widths."""
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def bench(chains, ports, clocks, bits):
    """Testbench that shifts one random pattern through each chain and compares it at scan_out."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for name, (direction, width) in ports.items():
        lines.append(f"    logic {width} {name};".replace("  ", " "))
    lines += ["", "    gienah_efc dut (.*);", ""]

    # Patterns, one bit per shift cycle
    generator = random.Random(2026)
    for chain in chains:
        pattern = [generator.randint(0, 1) for _ in range(bits)]
        literal = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    localparam logic [{bits - 1}:0] PATTERN_{chain['index']} = {bits}'b{literal};")

    lines += ["", "    int errors [%d];" % len(chains), "    int compared [%d];" % len(chains), "    int failed = 0;", ""]
    lines += ["    initial begin"]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    lines += [f"        {name} = '0;" for name in inputs]
    lines += ["        scan_en = 1'b1;", "        test_mode = 1'b1;"]
    lines += [f"        {name} = 1'b1;" for name in inputs if name.startswith("rst_")]
    lines += ["        foreach (errors[i]) begin", "            errors[i] = 0;", "            compared[i] = 0;",
              "        end", f"        #{SHIFT_PERIOD_NS};", "",
              f"        for (int cycle = 1; cycle <= {bits}; cycle++) begin",
              "            // Set the scan inputs while the clocks are low, and compare the outputs just before the edge"]
    for chain in chains:
        lines += [f"            scan_in[{chain['index']}] = PATTERN_{chain['index']}[cycle - 1];"]
    lines += [f"            #{SHIFT_PERIOD_NS / 2 - 1};"]
    for position, chain in enumerate(chains):
        index = chain["index"]
        length = len(chain["flops"])
        lines += [f"            if (cycle > {length}) begin",
                  f"                compared[{position}]++;",
                  f"                if (scan_out[{index}] !== PATTERN_{index}[cycle - 1 - {length}]) errors[{position}]++;",
                  "            end"]
    lines += [f"            {' '.join(f'{clock} = 1;' for clock in clocks)}",
              f"            #{SHIFT_PERIOD_NS / 2};",
              f"            {' '.join(f'{clock} = 0;' for clock in clocks)}",
              "            #1;",
              "        end", ""]
    for position, chain in enumerate(chains):
        lines.append(f"        $display(\"chain %2d  %-8s %4d flops  %4d bits compared  %4d errors\", "
                     f"{chain['index']}, \"{chain['clock']}\", {len(chain['flops'])}, "
                     f"compared[{position}], errors[{position}]);")
    lines += ["        foreach (errors[i]) begin",
              "            if (errors[i] != 0 || compared[i] == 0) failed++;",
              "        end",
              "        if (failed == 0) $display(\"SCAN SHIFT PASS\");",
              "        else $display(\"SCAN SHIFT FAIL in %0d chains\", failed);", "        $finish;", "    end", "",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/checks/scan_shift")
    arguments = parser.parse_args()

    odb, chains_path, work = Path(arguments.odb), Path(arguments.chains), Path(arguments.work)
    for path in (odb, chains_path, CELL_LIBERTY):
        if not path.exists():
            raise SystemExit(f"FAIL  {path} is missing")
    work.mkdir(parents=True, exist_ok=True)
    chains = sorted(json.loads(chains_path.read_text())["chains"], key=lambda chain: chain["index"])
    if not chains:
        raise SystemExit(f"FAIL  {chains_path} lists no chain")
    print(f"{len(chains)} chains of {min(len(c['flops']) for c in chains)} to "
          f"{max(len(c['flops']) for c in chains)} flops in {chains_path}")

    # Write the netlist of the database
    netlist_file = work / "netlist.v"
    environment = dict(os.environ, ODB=str(odb), NETLIST=str(netlist_file))
    run(["openroad", "-exit", "-no_init", "scripts/write_netlist.tcl"], work / "netlist.log", 1800, environment)
    netlist = netlist_file.read_text()
    print(f"wrote {netlist_file} from {odb}")

    # Build cell models from Liberty, and empty shells for the macros, whose outputs no shift path reads
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist, re.M)))
    script = [f"read_liberty -ignore_miss_func {CELL_LIBERTY}"]
    for macro in macros:
        views = sorted(SRAM_LIBERTY.glob(f"{macro}_typ_*.lib"))
        if not views:
            raise SystemExit(f"FAIL  no Liberty view of {macro} in {SRAM_LIBERTY}")
        script.append(f"read_liberty -lib {views[0]}")
    models = work / "cells.v"
    shells = work / "macros.v"
    script.append(f"write_verilog -noattr {models}")
    script.append(f"write_verilog -noattr -blackboxes {shells}")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log", 600)
    gates = work / "clock_gates.sv"
    gates.write_text("// Generated by scripts/check_scan_shift.py\n" + GATE_MODELS)
    print(f"cell models from {CELL_LIBERTY.name}, shells for {', '.join(macros) or 'no macro'}")

    # Write and build the testbench
    ports = ports_of(netlist)
    clocks = ["clk_core", "clk_fab", "clk_dl"]
    missing = [name for name in clocks + ["scan_en", "test_mode", "scan_in", "scan_out"] if name not in ports]
    if missing:
        raise SystemExit(f"FAIL  the netlist has no port {', '.join(missing)}")
    bits = max(len(chain["flops"]) for chain in chains) + EXTRA_BITS
    bench_file = work / "scan_shift_bench.sv"
    bench_file.write_text("// Generated by scripts/check_scan_shift.py\n" + bench(chains, ports, clocks, bits))
    print(f"wrote {bench_file}: {bits} shift cycles, scan_en and test_mode high, resets released")

    print("building with Verilator")
    binary = work / "obj" / "Vscan_shift_bench"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_bench", "--build-jobs", "4", "-O1", "--Mdir", str(work / "obj"),
         str(bench_file), str(netlist_file), str(models), str(shells), str(gates)], work / "verilator.log", 3600)

    print("shifting")
    log = work / "scan_shift.log"
    result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    output = result.stdout.splitlines()
    for line in output:
        if line.startswith("chain") or "SCAN SHIFT" in line:
            print(f"  {line}")
    if result.returncode != 0 or "SCAN SHIFT PASS" not in output:
        print(f"scan shift check FAILED, see {log}")
        return 1
    print("scan shift check passed: every chain returns its pattern after its length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
