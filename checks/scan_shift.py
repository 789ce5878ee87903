#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

import gatelevel

CHAINS = 8
EXTRA_CYCLES = 256  # bits compared beyond the longest chain
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


# Net ahead of the buffers and inverters that drive this one, and their parity
def back_through_buffers(netlist, net):
    parity = 0
    while net in netlist.driver:
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if BUFFER.match(master):
            pass
        elif INVERTER.match(master):
            parity ^= 1
        else:
            break
        net = netlist.net(pins["A"][0])
    return net, parity


# Flops of one chain from scan_in to scan_out, and whether the chain inverts
def trace_chain(netlist, index, scan_flops):
    output, parity = back_through_buffers(netlist, netlist.port_bit("scan_out", index))
    if output not in netlist.driver:
        raise TraceError(f"scan_out[{index}] has no driver")
    gate, gate_pin = netlist.driver[output]
    master, pins = netlist.instances[gate]
    if not master.startswith("AND2"):
        raise TraceError(f"scan_out[{index}] is driven by {gate} ({master}), not by an AND2")

    # AND2 INPUTS
    enable = netlist.port_bit("scan_en")
    chain_end = None
    for pin, bits in pins.items():
        if pin == gate_pin:
            continue
        source, inverted = back_through_buffers(netlist, netlist.net(bits[0]))
        if source == enable and not inverted:
            continue
        if chain_end is not None:
            raise TraceError(f"scan_out[{index}]: neither input of {gate} is scan_en")
        chain_end = netlist.net(bits[0])
    if chain_end is None:
        raise TraceError(f"scan_out[{index}]: both inputs of {gate} are scan_en")

    # SI PINS BACKWARDS
    start = netlist.port_bit("scan_in", index)
    flops = []
    seen = set()
    net = chain_end
    while net != start:
        if net not in netlist.driver:
            raise TraceError(f"chain {index}: net {net} has no driver, {len(flops)} flops from scan_out")
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if BUFFER.match(master) or INVERTER.match(master):
            parity ^= 1 if INVERTER.match(master) else 0
            net = netlist.net(pins["A"][0])
        elif instance in scan_flops and pin in ("Q", "QN"):
            if instance in seen:
                raise TraceError(f"chain {index}: {instance} is reached twice")
            seen.add(instance)
            flops.append(instance)
            parity ^= 1 if pin == "QN" else 0
            if not pins.get("SI"):
                raise TraceError(f"chain {index}: {instance} has no SI connection")
            net = netlist.net(pins["SI"][0])
        else:
            raise TraceError(f"chain {index}: net {net} is driven by {instance} ({master}) pin {pin},"
                             f" which is no chain element, {len(flops)} flops from scan_out")
    if not flops:
        raise TraceError(f"chain {index} holds no flop")
    flops.reverse()
    return flops, parity


def write_testbench(path, netlist, lengths, inverts, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [%d] = '{%s};" % (CHAINS, ", ".join(map(str, lengths))))
    lines.append("  localparam bit [%d:0] INVERT = %d'b%s;" % (
        CHAINS - 1, CHAINS, "".join(str(bit) for bit in reversed(inverts))))
    words = [f"{cycles}'h{int(''.join(str(bit) for bit in reversed(pattern)), 2):x}" for pattern in patterns]
    lines.append("  localparam bit [CYCLES-1:0] PATTERN [%d] = '{\n    %s};" % (CHAINS, ",\n    ".join(words)))
    lines.append("  int compared [%d];" % CHAINS)
    lines.append("  int mismatches [%d];" % CHAINS)
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(netlist.ports))
    lines.append(f"  {netlist.top} dut (\n    {connections});")
    lines.append("""
  // Shift mode: both clock pins carry the same 10 ns clock. Each bit is applied while the
  // clocks are low and scan_out is sampled just before the next rising edge.
  initial begin
    int failed;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS_COUNT; chain++) begin
        scan_in[chain] = PATTERN[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS_COUNT; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (PATTERN[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       PATTERN[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
            end
          end
        end
      end
      #1;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d chains failed", failed);
    end else begin
      $display("scan shift: all chains shifted");
    end
    $finish;
  end
endmodule""".replace("CHAINS_COUNT", str(CHAINS)))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the final netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    directions = gatelevel.read_pin_directions(args.lef)
    try:
        netlist = gatelevel.read_netlist(args.netlist, args.top, directions)
    except (OSError, ValueError) as error:
        print(f"scan shift: cannot read the netlist: {error}")
        return 1
    for port in ("scan_en", "scan_in", "scan_out", "clk", "reg_clk", "rst_core_n", "rst_reg_n"):
        if port not in netlist.ports:
            print(f"scan shift: the netlist has no port {port}")
            return 1

    # TRACE
    scan_flops = {name for name, (master, _) in netlist.instances.items() if "SI" in directions.get(master, {})}
    chains = []
    failed = False
    for index in range(CHAINS):
        try:
            flops, parity = trace_chain(netlist, index, scan_flops)
        except TraceError as error:
            print(f"scan shift: {error}")
            failed = True
            continue
        chains.append((flops, parity))
        print(f"scan shift: chain {index} traced, {len(flops)} flops, {'inverting' if parity else 'not inverting'},"
              f" from {flops[0]} to {flops[-1]}")
    if failed:
        print("scan shift: FAIL")
        return 1
    chained = set()
    for flops, _ in chains:
        overlap = chained & set(flops)
        if overlap:
            print(f"scan shift: {sorted(overlap)[0]} is on two chains")
            failed = True
        chained |= set(flops)
    loose = sorted(scan_flops - chained)
    print(f"scan shift: {len(chained)} of {len(scan_flops)} scan flops on the chains")
    if loose:
        print(f"scan shift: {len(loose)} scan flops on no chain, first {', '.join(loose[:3])}")
        failed = True
    if failed:
        print("scan shift: FAIL")
        return 1

    # SIMULATE
    lengths = [len(flops) for flops, _ in chains]
    inverts = [parity for _, parity in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    draw = random.Random(args.seed)
    patterns = [[draw.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    bench = work / "scan_shift_tb.sv"
    write_testbench(bench, netlist, lengths, inverts, patterns, cycles)
    files = gatelevel.cell_model_files(work / "cells") + args.model + [args.netlist, str(bench)]
    try:
        status, log = gatelevel.simulate(files, "scan_shift_tb", work, "scan_shift")
    except (OSError, ValueError) as error:
        print(f"scan shift: the simulation cannot run: {error}")
        return 1
    for line in log.splitlines():
        if line.startswith("chain ") or "scan shift" in line:
            print(line)
    if status != 0 or "scan shift: all chains shifted" not in log:
        print(f"scan shift: FAIL (simulator exit {status}, log {work / 'scan_shift.log'})")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
