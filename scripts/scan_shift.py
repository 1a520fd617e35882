#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

PDK = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), os.environ.get('PDK', 'sky130A'))
CELLS = os.path.join(PDK, 'libs.ref/sky130_fd_sc_hd/verilog')
PERIOD_NS = 40
RING_OFFSET_NS = 10
SPARE_CYCLES = 300
MIN_OVERLAP = 200

# The SRAMs only feed flop D pins, which shift mode does not select, so they
# stand in as empty shells.
SRAM_SHELL = '''module {name} (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input clk0, csb0, web0, clk1, csb1;
  input [3:0] wmask0;
  input [{top}:0] addr0, addr1;
  input [31:0] din0;
  output [31:0] dout0, dout1;
  assign dout0 = {value};
  assign dout1 = {value};
endmodule
'''

TESTBENCH = '''`timescale 1ns/1ps
module scan_shift_tb;
  reg core_clk = 0;
  reg ring_clk = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{last}];
  integer cycle;
  integer log;

  pasig_rxc dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
{inputs}
  );

  // SHIFT CLOCKS
  // ring_clk rises a quarter period after core_clk, so a ring flop in a core
  // chain (or the reverse) changes the shift count instead of racing.
  always #{half} core_clk = ~core_clk;
  initial begin
    #{offset};
    forever #{half} ring_clk = ~ring_clk;
  end

  // SHIFT
  initial begin
    $readmemh("{patterns}", pattern);
    log = $fopen("{log}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{period};
      $fwrite(log, "%h %h\\n", scan_in, scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
'''


# Fill, decap and tap cells have no signal pins and only slow the build.
EMPTY_CELL = re.compile(r'^\s*sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+\s+[^;]*;\n', re.M)


def signal_netlist(netlist, path):
    with open(netlist) as source:
        text = source.read()
    with open(path, 'w') as out:
        out.write(EMPTY_CELL.sub('', text))


def inputs_of(netlist):
    """Functional input ports, tied low, as connections."""
    text = open(netlist).read(200000)
    ports = []
    for match in re.finditer(r'^\s*input\s+(\[[^\]]+\]\s*)?(\w+)\s*;', text, re.M):
        name = match.group(2)
        if name in ('core_clk', 'core_rst_n', 'ring_clk', 'ring_rst_n', 'scan_en', 'test_mode', 'scan_in'):
            continue
        ports.append("    .%s('0)" % name)
    for match in re.finditer(r'^\s*output\s+(\[[^\]]+\]\s*)?(\w+)\s*;', text, re.M):
        if match.group(2) != 'scan_out':
            ports.append('    .%s()' % match.group(2))
    return ',\n'.join(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--chains', required=True, help='chain list from scan_chains.py')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--reuse', action='store_true', help='run the bench already built in WORK')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    chains = json.load(open(args.chains))['chains']

    # PATTERNS
    cycles = max(chain['length'] for chain in chains) + SPARE_CYCLES
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(16) for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, 'patterns.hex'))
    log_file = os.path.abspath(os.path.join(args.work, 'shift.log'))
    with open(pattern_file, 'w') as out:
        out.writelines('%04x\n' % value for value in patterns)

    # BENCH
    with open(os.path.join(args.work, 'srams.v'), 'w') as out:
        out.write(SRAM_SHELL.format(name='sky130_sram_2kbyte_1rw1r_32x512_8', top=8, value="32'd0"))
        out.write(SRAM_SHELL.format(name='sky130_sram_1kbyte_1rw1r_32x256_8', top=7, value="32'd0"))
    with open(os.path.join(args.work, 'scan_shift_tb.sv'), 'w') as out:
        out.write(TESTBENCH.format(last=cycles - 1, inputs=inputs_of(args.netlist), half=PERIOD_NS // 2,
                                   offset=RING_OFFSET_NS, period=PERIOD_NS, patterns=pattern_file,
                                   log=log_file))

    # BUILD AND RUN
    if os.path.exists(log_file):
        os.remove(log_file)
    build = ['verilator', '--binary', '--timing', '-j', str(args.threads), '--build-jobs', str(args.threads), '--top-module', 'scan_shift_tb',
             '--x-initial', 'unique', '--x-assign', 'unique', '-DFUNCTIONAL', '-DUNIT_DELAY=',
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '--Mdir', os.path.join(args.work, 'obj'),
             # An optimized build of the flat netlist takes over an hour; unoptimized it
             # builds in minutes and runs the shift in seconds.
             '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0',
             '-o', 'scan_shift', os.path.join(CELLS, 'primitives.v'), os.path.join(CELLS, 'sky130_fd_sc_hd.v'),
             os.path.join(args.work, 'srams.v'), os.path.join(args.work, 'netlist.v'),
             os.path.join(args.work, 'scan_shift_tb.sv')]
    if not args.reuse:
        signal_netlist(args.netlist, os.path.join(args.work, 'netlist.v'))
    binary = os.path.join(args.work, 'obj', 'scan_shift')
    if args.reuse and not os.path.isfile(binary):
        print('FAIL: no bench built in %s' % args.work)
        return 1
    with open(os.path.join(args.work, 'build.log'), 'a' if args.reuse else 'w') as out:
        if not args.reuse and subprocess.call(build, stdout=out, stderr=subprocess.STDOUT) != 0:
            print('FAIL: the netlist did not build, see %s/build.log' % args.work)
            return 1
    run = [binary, '+verilator+rand+reset+2',
           '+verilator+seed+%d' % args.seed]
    with open(os.path.join(args.work, 'run.log'), 'w') as out:
        status = subprocess.call(run, stdout=out, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(log_file):
        print('FAIL: the simulation did not finish, see %s/run.log' % args.work)
        return 1

    # SHIFT COUNT
    # scan_out is sampled one period after scan_in is applied, so a chain of
    # N flops returns pattern bit t at sample t + N - 1.
    samples = [tuple(int(word, 16) for word in line.split()) for line in open(log_file)]
    if len(samples) != cycles:
        print('FAIL: %d of %d cycles logged' % (len(samples), cycles))
        return 1
    failures = 0
    print('chain  expected  shifted  result')
    for chain in chains:
        index = chain['index']
        sent = [(word[0] >> index) & 1 for word in samples]
        received = [(word[1] >> index) & 1 for word in samples]
        if chain['inversions'] % 2:
            received = [1 - bit for bit in received]
        found = [delay + 1 for delay in range(cycles - MIN_OVERLAP)
                 if received[delay:] == sent[:cycles - delay]]
        expected = chain['stitched'] if chain.get('stitched') is not None else chain['length']
        good = found == [expected] and expected == chain['length'] and expected > 0
        failures += not good
        print('%5d  %8d  %7s  %s' % (index, expected, ','.join(map(str, found)) or 'none',
                                       'pass' if good else 'FAIL'))
    print('%d of %d chains shift as stitched' % (len(chains) - failures, len(chains)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
