#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched gate netlist."""

import argparse
import random
from pathlib import Path

from common import CheckError, Netlist, chain_table, run, simulate, verdict

CHECK = "scan shift"
PERIOD_NS = 40
EXTRA_CYCLES = 96

# The state of every chain is compared in each of the last cycles, so that two
# neighbours swapped in the table show up unless their bits agree every time.
SNAPSHOTS = 16


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table written by scan stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top}, {files} and {work} to fill in")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--top", default="rmap")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    return parser.parse_args()


def falling_edge(netlist, instance):
    return "CLK_N" in netlist.instances[instance][1]


def expected_shift(edges, patterns, snapshots):
    """scan_out and the stages just before each rising edge, as a perfect chain would give them.

    scan_in changes just after each rising edge, and falling-edge stages load
    half a cycle after the rising-edge ones.
    """
    values = [None] * len(edges)
    rising = [index for index, edge in enumerate(edges) if not edge]
    falling = [index for index, edge in enumerate(edges) if edge]
    scan_in = None
    outputs = []
    states = {}
    for cycle, bit in enumerate(patterns):
        for group in (rising, falling):
            if group:
                before = list(values)
                for index in group:
                    values[index] = scan_in if index == 0 else before[index - 1]
            if group is rising:
                scan_in = bit
        outputs.append(values[-1])
        if cycle >= len(patterns) - snapshots:
            states[cycle] = list(values)
    return outputs, states


def testbench(netlist, chains, cycles, work):
    ports = netlist.ports
    written = netlist.written
    lines = ["`timescale 1ns/1ps", "`default_nettype none", "", "module scan_shift_tb;", ""]

    # Inputs held in shift mode
    held = {"scan_mode": 1, "scan_en": 1, "core_rst_n": 1, "ring_rst_n": 1}
    connections = []
    for name, (direction, width, low) in ports.items():
        vector = f"[{width + low - 1}:{low}] " if width > 1 or low else ""
        if name in ("core_clk", "ring_clk"):
            lines.append(f"  logic {name} = 1'b0;")
        elif name == "scan_in":
            lines.append(f"  logic {vector}scan_in = '0;")
        elif direction == "input":
            lines.append(f"  logic {vector}{name} = {width}'d{held.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    for name in ("core_clk", "ring_clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            raise CheckError(f"the netlist has no port {name}")
    chain_count = ports["scan_in"][1]
    lines += ["", f"  logic [{chain_count - 1}:0] pattern [{cycles}];", ""]
    lines.append(f"  {netlist.top} dut ({', '.join(connections)});")
    lines.append("")

    # The SRAM model prints every access unless told otherwise.
    for name, (cell, _) in netlist.instances.items():
        if cell.startswith("sky130_sram_"):
            lines.append(f"  defparam dut.{written[name]} .VERBOSE = 0;")

    half = PERIOD_NS // 2
    lines += ["", "  task automatic snapshot(int cycle);"]
    for chain, stages in sorted(chains.items()):
        stage_list = ", ".join(f"dut.{written[instance]} .Q" for _, _, instance in stages)
        lines.append(f'    $display("STATE %0d {chain} %b", cycle, {{{stage_list}}});')
    lines += ["  endtask"]

    lines += [
        "",
        f"  always #{half} core_clk = ~core_clk;",
        f"  always #{half} ring_clk = ~ring_clk;",
        "",
        "  initial begin",
        f'    $readmemb("{work}/patterns.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(posedge core_clk);",
        "      #5 scan_in = pattern[cycle];",
        f"      #{PERIOD_NS - 6};",
        '      $display("OUT %0d %b", cycle, scan_out);',
        f"      if (cycle >= {cycles - SNAPSHOTS}) snapshot(cycle);",
        "    end",
        '    $display("SCAN SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def best_lag(outputs, pattern):
    """The delay at which the chain's own pattern appears on its scan_out, if any."""
    for lag in range(0, len(pattern) - 32):
        compared = [(outputs[cycle], pattern[cycle - lag]) for cycle in range(lag, len(pattern))]
        if all(out == bit for out, bit in compared):
            return lag
    return None


def main():
    options = arguments()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = chain_table(options.chains)
    netlist = Netlist(options.netlist, options.top)
    for model in options.models:
        if not Path(model).is_file():
            raise CheckError(f"no simulation model {model}")

    # Chains against the netlist
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError("the netlist has no scan ports")
    port_chains = netlist.ports["scan_in"][1]
    problems = []
    if sorted(chains) != list(range(port_chains)):
        problems.append(f"the table lists chains {sorted(chains)}, the netlist has {port_chains} scan ports")
    missing = [instance for stages in chains.values() for _, _, instance in stages
               if instance not in netlist.instances]
    if missing:
        problems.append(f"{len(missing)} listed flip-flops are not in the netlist, such as {missing[0]}")
    if problems:
        return verdict(CHECK, False, f"{Path(options.netlist).name}: " + "; ".join(problems))

    # Patterns, a different one for each chain
    longest = max(len(stages) for stages in chains.values())
    cycles = longest + EXTRA_CYCLES
    patterns = {}
    for chain in chains:
        generator = random.Random(1000 + chain)
        patterns[chain] = [generator.randint(0, 1) for _ in range(cycles)]
    with open(work / "patterns.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in sorted(chains, reverse=True)) + "\n")

    (work / "scan_shift_tb.sv").write_text(testbench(netlist, chains, cycles, work))
    files = options.models + [options.netlist, work / "scan_shift_tb.sv"]
    log = simulate(options.simulate, "scan_shift_tb", files, work, options.timeout, "SCAN SHIFT DONE")

    # Outputs and final state
    observed = {chain: [None] * cycles for chain in chains}
    state = {}
    for line in log:
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            bits = words[2]
            if len(bits) != port_chains:
                raise CheckError(f"unreadable line in the simulation log: {line}")
            for chain in chains:
                bit = bits[port_chains - 1 - chain]
                observed[chain][int(words[1])] = int(bit) if bit in "01" else bit
        elif len(words) == 4 and words[0] == "STATE":
            state[(int(words[1]), int(words[2]))] = [int(bit) if bit in "01" else bit for bit in words[3]]
    if any(None in values for values in observed.values()):
        raise CheckError("the simulation log lacks scan_out samples")

    # Verdict for each chain
    failures = []
    for chain, stages in sorted(chains.items()):
        edges = [falling_edge(netlist, instance) for _, _, instance in stages]
        if any(edges[index] and not edges[index - 1] for index in range(1, len(edges))):
            failures.append(f"chain {chain} has a falling-edge stage after a rising-edge one")
            continue
        expected, states = expected_shift(edges, patterns[chain], SNAPSHOTS)
        wrong = [cycle for cycle in range(cycles)
                 if expected[cycle] is not None and observed[chain][cycle] != expected[cycle]]
        if wrong:
            lag = best_lag(observed[chain], patterns[chain])
            found = (f"its pattern comes out after {lag} cycles" if lag is not None
                     else "its pattern never comes out intact")
            failures.append(f"chain {chain} ({len(stages)} flip-flops in the table): {found}, "
                            f"{len(wrong)} of {cycles} samples differ")
            continue
        stray = set()
        for cycle, values in states.items():
            seen = state.get((cycle, chain))
            if seen is None or len(seen) != len(stages):
                raise CheckError(f"the log lacks the state of chain {chain} in cycle {cycle}")
            stray.update(position for position in range(len(stages)) if seen[position] != values[position])
        stray = sorted(stray)
        if stray:
            failures.append(f"chain {chain}: {len(stray)} flip-flops hold another stage's bit, "
                            f"the first at position {stray[0]} ({stages[stray[0]][2]})")

    lengths = [len(stages) for stages in chains.values()]
    summary = (f"{Path(options.netlist).name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops "
               f"({sum(lengths)} in all), {cycles} shift cycles at {PERIOD_NS} ns")
    if failures:
        return verdict(CHECK, False, summary + "; " + "; ".join(failures[:4]))
    return verdict(CHECK, True, summary + ", every pattern intact and every stage where the table puts it")


if __name__ == "__main__":
    run(CHECK, main)
