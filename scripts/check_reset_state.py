"""Control outputs after reset, four-state RTL simulation"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
CLOCK_GATE = "sg13g2_slgcp_1"

# Control outputs and the clock on whose rising edge each is sampled
CONTROLS = {
    "lane0_ready": "clk_core", "lane1_ready": "clk_core", "lane2_ready": "clk_core", "lane3_ready": "clk_core",
    "dl_valid": "clk_dl", "dl_last": "clk_dl",
    "ahb_hreadyout": "clk_fab", "ahb_hresp": "clk_fab",
}
RESET_NS = 300
MINIMUM_RESET_NS = 250
WATCHDOG_NS = 40000


def header_of(top_file, top):
    """Parameters and ports of the top module, read from its ANSI header."""
    text = top_file.read_text()
    match = re.search(rf"module\s+{top}\s*(#\s*\((?P<parameters>.*?)\))?\s*\((?P<ports>.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"FAIL  can't find the header of {top} in {top_file}")
    parameters = re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,\n]+)", match.group("parameters") or "")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", match.group("ports"), re.M)
    if not ports:
        raise SystemExit(f"FAIL  no ports read from {top_file}")
    return parameters, ports


def bench(top, parameters, ports, clocks):
    """Testbench: resets, an idle start, bus reads, one event and marker on each lane, and a drained frame."""
    names = {name for _, _, name in ports}
    missing = [name for name in list(CONTROLS) + list(clocks) if name not in names]
    if missing:
        raise SystemExit(f"FAIL  the top has no port {', '.join(missing)}")
    lines = ["`timescale 1ns/1ps", "", "module reset_state_bench;", ""]
    lines += [f"    localparam int {name} = {value.strip()};" for name, value in parameters]
    lines += [f"    logic {width} {name};".replace("  ", " ") for _, width, name in ports]
    lines += ["", f"    {top} dut (.*);", ""]

    # Clocks
    for port, period in clocks.items():
        lines += [f"    initial {port} = 1'b0;", f"    always #({period / 2.0:.4f}) {port} = ~{port};"]

    # Checks on every rising edge from the end of the shortest reset
    lines += ["", "    int unknown = 0;", "    int samples = 0;", "",
              "    initial begin", f"        #{WATCHDOG_NS};",
              "        $display(\"watchdog: the run had not ended at %0t ns\", $time);",
              "        $display(\"%0d samples, %0d unknown\", samples, unknown);",
              "        $display(\"RESET STATE FAIL\");", "        $finish;", "    end"]
    for port, clock in CONTROLS.items():
        lines += [
            f"    always @(posedge {clock}) begin",
            f"        if ($realtime >= {MINIMUM_RESET_NS}.0) begin",
            "            samples++;",
            f"            if ($isunknown({port})) begin",
            "                unknown++;",
            f"                if (unknown <= 20) $display(\"UNKNOWN %s = %b at %0t ns\", \"{port}\", {port}, $time);",
            "            end",
            "        end",
            "    end",
        ]

    # A bus with this one slave
    lines += ["", "    assign ahb_hready = ahb_hreadyout;", "    logic [3:0] ready;",
              "    assign ready = {lane3_ready, lane2_ready, lane1_ready, lane0_ready};"]

    inputs = [(width, name) for direction, width, name in ports
              if direction == "input" and name not in clocks and name != "ahb_hready"]
    lines += ["", "    task automatic bus_read(input logic [11:0] address);", "        @(posedge clk_fab);",
              "        ahb_hsel <= 1'b1;", "        ahb_htrans <= 2'b10;", "        ahb_hwrite <= 1'b0;",
              "        ahb_hsize <= 3'b010;", "        ahb_haddr <= address;",
              "        do @(posedge clk_fab); while (ahb_hready !== 1'b1);",
              "        ahb_hsel <= 1'b0;", "        ahb_htrans <= 2'b00;",
              "        do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);",
              "        $display(\"read 0x%03h: %h, response %b at %0t ns\", address, ahb_hrdata, ahb_hresp, $time);",
              "    endtask", "",
              "    task automatic lane_send(input int lane, input logic [39:0] data, input logic marker);",
              "        @(posedge clk_core);",
              "        case (lane)",
              "            0: begin lane0_valid <= 1'b1; lane0_data <= data; lane0_eof <= marker; end",
              "            1: begin lane1_valid <= 1'b1; lane1_data <= data; lane1_eof <= marker; end",
              "            2: begin lane2_valid <= 1'b1; lane2_data <= data; lane2_eof <= marker; end",
              "            default: begin lane3_valid <= 1'b1; lane3_data <= data; lane3_eof <= marker; end",
              "        endcase",
              "        do @(posedge clk_core); while (ready[lane] !== 1'b1);",
              "        {lane3_valid, lane2_valid, lane1_valid, lane0_valid} <= '0;",
              "    endtask", "",
              "    task automatic strobe();", "        @(posedge clk_core);", "        tc_strobe <= 1'b1;",
              "        tc_time <= tc_time + 1;", "        @(posedge clk_core);", "        tc_strobe <= 1'b0;",
              "        repeat (20) @(posedge clk_core);", "    endtask", "",
              "    initial begin", "        $timeformat(-9, 1, \"\", 0);"]
    lines += [f"        {name} = '0;" for _, name in inputs]
    lines += ["        dl_ready = 1'b1;",
              f"        #{RESET_NS};",
              "        $display(\"resets released at %0t ns\", $time);",
              "        rst_core_n = 1'b1;", "        rst_fab_n = 1'b1;", "        rst_dl_n = 1'b1;",
              "        #2500;",
              "        bus_read(12'h000);", "        bus_read(12'h040);", "        bus_read(12'h058);",
              "        strobe();",
              "        for (int lane = 0; lane < 4; lane++) begin",
              "            lane_send(lane, {10'd3, 10'd5 + 10'(lane), 12'd900, 8'd20}, 1'b0);",
              "            lane_send(lane, '0, 1'b1);",
              "        end",
              "        strobe();",
              "        fork",
              "            begin wait (dl_valid === 1'b1 && dl_last === 1'b1); @(posedge clk_dl); end",
              "            #20000;",
              "        join_any",
              "        if (dl_last === 1'b1) $display(\"frame sent at %0t ns\", $time);",
              "        else $display(\"no frame seen by %0t ns\", $time);",
              "        bus_read(12'h040);",
              "        repeat (50) @(posedge clk_dl);",
              "        $display(\"%0d samples, %0d unknown\", samples, unknown);",
              "        if (unknown == 0 && samples > 0) $display(\"RESET STATE PASS\");",
              "        else $display(\"RESET STATE FAIL\");",
              "        $finish;",
              "    end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--override", action="append", default=[],
                        help="a file whose modules replace the design files that define them")
    parser.add_argument("--work", default="build/checks/reset_state")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    files = [Path(name) for name in design["files"]]
    for override in map(Path, arguments.override):
        modules = re.findall(r"^\s*module\s+(\w+)", override.read_text(), re.M)
        replaced = [path for path in files
                    if set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)) & set(modules)]
        if not replaced:
            raise SystemExit(f"FAIL  {override} replaces no design file")
        files = [override if path == replaced[0] else path for path in files if path not in replaced[1:]]
        print(f"{override} replaces {', '.join(map(str, replaced))}")

    top = design["top"]
    top_file = next(path for path in files if re.search(rf"^\s*module\s+{top}\b", path.read_text(), re.M))
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    parameters, ports = header_of(top_file, top)
    srams = [SRAM_MODELS / f"{name}.v" for name in design["macros"]]
    srams += sorted({SRAM_MODELS / core for prefix, core in SRAM_CORES.items()
                     if any(name.startswith(prefix) for name in design["macros"])})
    for path in files + srams + [CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v"]:
        if not path.exists():
            raise SystemExit(f"FAIL  {path} is missing")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Take the clock gate's model alone, because Icarus can't read the timing of some other cells in the library
    library = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    match = re.search(rf"^module {CLOCK_GATE}\b.*?^endmodule", library, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL  no model of {CLOCK_GATE} in {CELL_MODELS / 'sg13g2_stdcell.v'}")
    gate_model = work / f"{CLOCK_GATE}.v"
    gate_model.write_text(f"// Taken from {CELL_MODELS / 'sg13g2_stdcell.v'} by scripts/check_reset_state.py\n"
                          f"`timescale 1ns/10ps\n`celldefine\n{match.group(0)}\n`endcelldefine\n")
    cell_models = [CELL_MODELS / "sg13g2_udp.v", gate_model]
    bench_file = work / "reset_state_bench.sv"
    bench_file.write_text("// Generated by scripts/check_reset_state.py\n" + bench(top, parameters, ports, clocks))
    print(f"wrote {bench_file} with {len(ports)} ports, clocks {', '.join(f'{k} {v} ns' for k, v in clocks.items())}")

    # Compile the RTL with the kit's functional SRAM models and the clock gate cell
    image = work / "reset_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_state_bench", "-o", str(image),
               *[f"-I{path}" for path in design.get("inc", [])], str(bench_file),
               *map(str, files), *map(str, srams), *map(str, cell_models)]
    print("compiling with Icarus")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL  Icarus could not compile the design")
        return 1

    print("simulating")
    log = work / "reset_state.log"
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    output = [line for line in result.stdout.splitlines() if not line.startswith("VCD")]
    for line in output:
        print(f"  {line}")
    if result.returncode != 0 or "RESET STATE PASS" not in output:
        print(f"reset state check FAILED, see {log}")
        return 1
    print("reset state check passed: every control output is known from the end of the shortest reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
