#!/usr/bin/env python3
"""Four-state simulation of a gate netlist from an unknown state through both resets."""

import argparse
from pathlib import Path

from common import CheckError, Netlist, run, simulate, verdict

CHECK = "reset state"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top}, {files} and {work} to fill in")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--top", default="rmap")
    parser.add_argument("--core-period", type=float, required=True, help="ns")
    parser.add_argument("--ring-period", type=float, required=True, help="ns")
    parser.add_argument("--core-reset-cycles", type=int, required=True)
    parser.add_argument("--ring-reset-cycles", type=int, required=True)
    parser.add_argument("--settle-cycles", type=int, required=True,
                        help="rising edges after a reset's release until the domain works")
    parser.add_argument("--core-cycles", type=int, default=64, help="core cycles checked after reset")
    parser.add_argument("--ring-cycles", type=int, default=24, help="ring cycles checked after reset")
    parser.add_argument("--control", nargs="+", required=True, metavar="CLOCK:PORT",
                        help="control outputs that must be known, with their clock")
    parser.add_argument("--quiet", nargs="*", default=[], metavar="VALID:PORT",
                        help="outputs that must be 0 while the named valid is 0")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    return parser.parse_args()


def pairs(items, what):
    result = []
    for item in items:
        if item.count(":") != 1:
            raise CheckError(f"{what} {item} is not NAME:PORT")
        result.append(tuple(item.split(":")))
    return result


def testbench(netlist, options, controls, quiet):
    ports = netlist.ports
    lines = ["`timescale 1ns/1ps", "`default_nettype none", "", "module reset_state_tb;", ""]
    connections = []
    for name, (direction, width, low) in ports.items():
        vector = f"[{width + low - 1}:{low}] " if width > 1 or low else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {netlist.top} dut ({', '.join(connections)});", ""]

    for name, (cell, _) in netlist.instances.items():
        if cell.startswith("sky130_sram_"):
            lines.append(f"  defparam dut.{netlist.written[name]} .VERBOSE = 0;")

    # Clocks, ring_clk a little out of phase with core_clk
    core_half = options.core_period / 2
    ring_half = options.ring_period / 2
    lines += [
        "",
        "  initial begin",
        "    #3.1;",
        f"    forever #{ring_half} ring_clk = ~ring_clk;",
        "  end",
        f"  always #{core_half} core_clk = ~core_clk;",
        "",
    ]

    # Resets from time 0 for the shortest time the specification allows,
    # released between edges
    for clock, reset, cycles, period in (("core_clk", "core_rst_n", options.core_reset_cycles, options.core_period),
                                         ("ring_clk", "ring_rst_n", options.ring_reset_cycles, options.ring_period)):
        lines += [
            "  initial begin",
            f"    repeat ({cycles}) @(posedge {clock});",
            f"    #{period / 4} {reset} = 1'b1;",
            "  end",
            "",
        ]

    # Samples just before each rising edge after the domain works again
    for clock, cycles, period in (("core_clk", options.core_cycles, options.core_period),
                                  ("ring_clk", options.ring_cycles, options.ring_period)):
        names = [port for port_clock, port in controls if port_clock == clock]
        names += [port for valid, port in quiet if valid in names]
        if not names:
            continue
        formats = " ".join(f"{name}=%b" for name in names)
        reset = "core_rst_n" if clock == "core_clk" else "ring_rst_n"
        lines += [
            "  initial begin",
            f"    wait ({reset} === 1'b1);",
            f"    repeat ({options.settle_cycles}) @(posedge {clock});",
            f"    repeat ({cycles}) begin",
            f"      #{period - 0.5};",
            f'      $display("SAMPLE {clock} %0.1f {formats}", $realtime, {", ".join(names)});',
            f"      @(posedge {clock});",
            "    end",
            f'    $display("DONE {clock}");',
            "  end",
            "",
        ]

    # Before the first clock edge the registers must still be unknown, or the
    # simulation is not four-state and the check proves nothing.
    names = [port for _, port in controls]
    formats = " ".join(f"{name}=%b" for name in names)
    lines += [
        "  initial begin",
        "    #1;",
        f'    $display("START {formats}", {", ".join(names)});',
        "  end",
        "",
    ]

    total = max(options.core_period * (options.core_reset_cycles + options.settle_cycles + options.core_cycles + 4),
                options.ring_period * (options.ring_reset_cycles + options.settle_cycles + options.ring_cycles + 4))
    lines += [
        "  initial begin",
        f"    #{total:.1f};",
        '    $display("RESET STATE DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    options = arguments()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    controls = pairs(options.control, "control output")
    quiet = pairs(options.quiet, "quiet output")
    netlist = Netlist(options.netlist, options.top)
    for clock, port in controls:
        if clock not in ("core_clk", "ring_clk"):
            raise CheckError(f"{port} names clock {clock}")
    for name in [port for _, port in controls + quiet] + ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]:
        if name not in netlist.ports:
            raise CheckError(f"the netlist has no port {name}")
    for valid, port in quiet:
        if valid not in [name for _, name in controls]:
            raise CheckError(f"{port} depends on {valid}, which is no control output")

    (work / "reset_state_tb.sv").write_text(testbench(netlist, options, controls, quiet))
    files = options.models + [options.netlist, work / "reset_state_tb.sv"]
    log = simulate(options.simulate, "reset_state_tb", files, work, options.timeout, "RESET STATE DONE")

    # Samples
    samples = {"core_clk": 0, "ring_clk": 0}
    unknown = {}
    busy = {}
    done = set()
    start = None
    for line in log:
        words = line.split()
        if words[:1] == ["START"]:
            start = words[1:]
        if words[:1] == ["DONE"] and len(words) == 2:
            done.add(words[1])
        if words[:1] != ["SAMPLE"]:
            continue
        if len(words) < 4 or words[1] not in samples:
            raise CheckError(f"unreadable line in the simulation log: {line}")
        samples[words[1]] += 1
        values = {}
        for field in words[3:]:
            name, _, value = field.partition("=")
            if not value:
                raise CheckError(f"unreadable line in the simulation log: {line}")
            values[name] = value.lower()
        for name, value in values.items():
            if any(bit in "xz" for bit in value) and name in [port for _, port in controls]:
                unknown.setdefault(name, words[2])
        for valid, port in quiet:
            if port in values and values.get(valid) == "0" and set(values[port]) != {"0"}:
                busy.setdefault(port, (words[2], values[port]))
    if start is None:
        raise CheckError("the simulation log lacks the start values")
    if not any(set(field.partition("=")[2].lower()) & set("xz") for field in start):
        raise CheckError(f"no control output is unknown before the first clock edge ({' '.join(start)}), "
                         "so the simulation did not start from an unknown state")
    for clock in sorted({clock for clock, _ in controls} - done):
        raise CheckError(f"the {clock} samples did not finish")

    summary = (f"{Path(options.netlist).name}: {samples['core_clk']} core and {samples['ring_clk']} ring cycles "
               f"after both resets: {', '.join(port for _, port in controls)} known")
    for valid in dict(quiet):
        summary += f", {', '.join(port for name, port in quiet if name == valid)} zero while {valid} is 0"
    problems = [f"{name} is unknown at {time} ns" for name, time in unknown.items()]
    problems += [f"{port} is {value if len(value) <= 16 else value[:16] + '...'} at {time} ns"
                 for port, (time, value) in busy.items()]
    if problems:
        return verdict(CHECK, False, summary.rsplit(":", 1)[0] + ": " + "; ".join(problems))
    return verdict(CHECK, True, summary)


if __name__ == "__main__":
    run(CHECK, main)
