#!/usr/bin/env python3
# Control outputs through reset

import argparse
import re
import subprocess
import sys
from pathlib import Path

CONTROL = re.compile(r"(valid|ready|^init_done|^s_axil_aclk|^done_req|^done_rsp|^mshr_free|^ev_[a-z]+)$")
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:(?:wire|logic|reg|var|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
PERIOD_NS = 1.25


class CheckError(Exception):
    pass


def note(message):
    print(f"check_reset_x: {message}", flush=True)


def read_ports(sources, top):
    """Ports of the top module, from an ANSI header or from the declarations of a netlist."""
    for source in sources:
        try:
            text = Path(source).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {source}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            continue
        body = match.group(1)
        header_end = body.find(");")
        header = body[:header_end]
        if not DECLARATION.search(header):
            header = body
        ports = []
        for direction, msb, lsb, name in DECLARATION.findall(header):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((direction, name, width))
        if not ports:
            raise CheckError(f"no ports found for {top} in {source}")
        return ports
    raise CheckError(f"no module {top} in the sources")


def write_testbench(path, top, ports, resets, reset_cycles, settle, run_cycles, controls):
    lines = [f"// Reset of {top} from an unknown state", "`timescale 1ns/1ps", "module reset_x_tb;"]
    half = PERIOD_NS / 2
    lines.append("  logic clk = 1'b0;")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == "clk":
            continue
        if direction == "input":
            start = "1'bx" if name in resets else "'0"
            lines.append(f"  logic {vector}{name} = {start};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines += ["  logic asserted = 1'b0;", "  integer edges = 0;", "  integer samples = 0;", "  integer unknown = 0;"]
    for name in controls:
        lines.append(f"  logic seen_{name} = 1'b0;")
    lines += ["", f"  always #{half} clk = ~clk;", ""]
    connections = [f"    .{name}({name})" for _, name, _ in ports]
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # Sample after each edge has settled, so zero-delay glitches inside a time step are not counted
    lines += ["  task automatic sample;", "    samples = samples + 1;"]
    for name in controls:
        lines += [
            f"    if (edges >= {settle[name]} && $isunknown({name})) begin",
            f"      unknown = unknown + 1;",
            f"      if (!seen_{name}) $display(\"check_reset_x: unknown %b on {name} at %0.3f ns\", {name}, $realtime);",
            f"      seen_{name} = 1'b1;",
            "    end",
        ]
    lines += ["  endtask", ""]
    lines += ["  always @(posedge clk) if (asserted) edges <= edges + 1;",
              "  always @(posedge clk) begin #0.3; if (edges > 0) sample(); end",
              "  always @(negedge clk) begin #0.3; if (edges > 0) sample(); end", ""]

    assert_list = " ".join(f"{name} = 1'b0;" for name in resets)
    release_list = " ".join(f"{name} = 1'b1;" for name in resets)
    lines += [
        "  initial begin",
        "    repeat (3) @(posedge clk);",
        "    #0.1;",
        f"    {assert_list} asserted = 1'b1;",
        "    $display(\"check_reset_x: %0d control outputs unknown before the reset\", "
        + " + ".join(f"int'($isunknown({name}))" for name in controls) + ");",
        f"    $display(\"check_reset_x: resets asserted at %0.3f ns for {reset_cycles} cycles\", $realtime);",
        f"    #{reset_cycles * PERIOD_NS};",
        f"    {release_list}",
        "    $display(\"check_reset_x: resets released at %0.3f ns\", $realtime);",
        f"    repeat ({run_cycles}) @(posedge clk);",
        "    #1;",
    ]
    for name in controls:
        lines.append(f"    $display(\"check_reset_x: final {name} %b\", {name});")
    lines += [
        "    $display(\"check_reset_x: %0d samples, %0d unknown\", samples, unknown);",
        "    $display(\"check_reset_x: run done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Reset a level from X and watch its control outputs.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", required=True, help="design files, then models")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset input")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--settle-edges", type=int, required=True,
                        help="clk edges after the resets fall by which the outputs must be known")
    parser.add_argument("--settle", action="append", default=[], metavar="OUTPUT=EDGES",
                        help="the same for one output")
    parser.add_argument("--run-cycles", type=int, default=400)
    parser.add_argument("--simulator", required=True, help="wrapper that runs the simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        # Find the ports and the control outputs
        for source in arguments.source:
            if not Path(source).is_file():
                raise CheckError(f"missing source {source}")
        ports = read_ports(arguments.source, arguments.top)
        names = {name for _, name, _ in ports}
        for reset in arguments.reset + ["clk"]:
            if reset not in names:
                raise CheckError(f"{arguments.top} has no input {reset}")
        controls = [name for direction, name, width in ports
                    if direction == "output" and width == 1 and CONTROL.search(name)]
        if not controls:
            raise CheckError(f"{arguments.top} has no control outputs")
        note(f"{arguments.top}: {len(ports)} ports, {len(controls)} control outputs: {' '.join(controls)}")
        settle = {name: arguments.settle_edges for name in controls}
        for entry in arguments.settle:
            name, _, edges = entry.partition("=")
            if name not in settle or not edges.isdigit():
                raise CheckError(f"--settle {entry} names no control output and edge count")
            settle[name] = int(edges)
        for edges in sorted(set(settle.values())):
            names = [name for name in controls if settle[name] == edges]
            note(f"known from clk edge {edges} after the resets fall: {' '.join(names)}")

        # Write the testbench and the file list
        bench = work / "reset_x_tb.sv"
        write_testbench(bench, arguments.top, ports, arguments.reset, arguments.reset_cycles,
                        settle, arguments.run_cycles, controls)
        file_list = work / "files.f"
        sources = arguments.source + [str(bench)]
        file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")

        # Run from X
        note(f"resets {' '.join(arguments.reset)} low for {arguments.reset_cycles} cycles, "
             f"then {arguments.run_cycles} idle cycles")
        log = work / "simulation.log"
        status = subprocess.run([arguments.simulator, str(file_list), "reset_x_tb", str(log),
                                 str(arguments.seed)]).returncode
        text = log.read_text() if log.exists() else ""
        for line in text.splitlines():
            if re.match(r"check_reset_x: (resets|\d+ control outputs unknown)", line):
                print(line, flush=True)
        if status != 0 or "check_reset_x: run done" not in text:
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError(f"simulation failed with exit code {status}, log {log}:\n{tail}")

        # Report each control output
        summary = re.search(r"check_reset_x: (\d+) samples, (\d+) unknown", text)
        if not summary or int(summary.group(1)) == 0:
            raise CheckError(f"no samples reported in {log}")
        first = dict(re.findall(r"check_reset_x: unknown \S+ on (\w+) at ([\d.]+) ns", text))
        final = dict(re.findall(r"check_reset_x: final (\w+) (\S+)", text))
        print(f"{'output':<16} {'final':>5}  result", flush=True)
        for name in controls:
            if name not in final:
                raise CheckError(f"no final value reported for {name}")
            result = f"FAIL unknown at {first[name]} ns" if name in first else "PASS"
            print(f"{name:<16} {final[name]:>5}  {result}", flush=True)
        if first:
            note(f"FAIL {len(first)} control outputs unknown after reset: {' '.join(sorted(first))}")
            return 1
    except CheckError as error:
        note(f"FAIL {error}")
        return 1

    note(f"PASS {len(controls)} control outputs of {arguments.top} known in {summary.group(1)} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
