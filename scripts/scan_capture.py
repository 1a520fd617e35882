#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

from netlist import Netlist, OUTPUT_PINS
from scan_shift import SRAM_SHELL, signal_netlist

PERIOD_NS = 40
CONTROL_PORTS = ('core_clk', 'core_rst_n', 'ring_clk', 'ring_rst_n', 'scan_en', 'test_mode', 'scan_in')
PATTERNS = [('core_clk', 1), ('core_clk', 2), ('ring_clk', 1), ('ring_clk', 2)]
SIM_TIMEOUT_S = 1800
SIMULATOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tools', 'sim_capture.sh')
REGISTER = re.compile(r'__s?e?df\w*_\d+$')
STOP = re.compile(r'__(s?e?df\w*|s?dlclkp\w*|dlx\w*|dlr\w*|conb)_\d+$')
SRAM = re.compile(r'^sky130_sram_')
SRAM_PORTS = {'sky130_sram_2kbyte_1rw1r_32x512_8': 8, 'sky130_sram_1kbyte_1rw1r_32x256_8': 7}

TESTBENCH = '''`timescale 1ns/1ps
module scan_capture_tb;
  reg core_clk = 0;
  reg ring_clk = 0;
  reg reference_core_clk = 0;
  reg reference_ring_clk = 0;
  reg scan_en = 1;
  reg [15:0] scan_in = 0;
  reg [{input_top}:0] inputs = 0;
  reg load_enable = 0;
  reg [{register_top}:0] load_state = 0;
  wire [15:0] scan_out;
  wire [{register_top}:0] state;
  reg [{word_top}:0] schedule [0:{last}];
  reg [{register_top}:0] loads [0:{pattern_last}];
  reg [{word_top}:0] word;
  integer cycle;
  integer log;

  pasig_rxc dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
{ports}
  );

  // The reference sees a clock edge only at the last load edge, where it
  // loads the whole state through its muxes, and at the capture edges.
  pasig_rxc_reference reference (
    .core_clk(reference_core_clk), .core_rst_n(1'b1), .ring_clk(reference_ring_clk), .ring_rst_n(1'b1),
    .scan_en(scan_en), .test_mode(1'b1), .scan_in(16'd0), .scan_out(),
    .load_enable(load_enable), .load_state(load_state), .state(state),
{ports}
  );

  // CYCLES
  // Controls change 10 ns after the rising edge, clocks fall at 20 ns, the
  // scan outputs are logged at 30 ns and the next edge comes at 40 ns.
  initial begin
    $readmemh("{schedule}", schedule);
    $readmemh("{loads}", loads);
    log = $fopen("{log}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      word = schedule[cycle];
      #10;
      scan_in = word[15:0];
      scan_en = word[16];
      load_enable = word[20];
      load_state = loads[word[27:24]];
      inputs = word[{word_top}:32];
      #10;
      core_clk = 0;
      ring_clk = 0;
      reference_core_clk = 0;
      reference_ring_clk = 0;
      #10;
      $fwrite(log, "S %0d %b\\n", cycle, scan_out);
      if (word[21])
        $fwrite(log, "R %0d %b\\n", word[27:24], state);
      #10;
      core_clk = word[17];
      ring_clk = word[18];
      reference_core_clk = word[17] & word[19];
      reference_ring_clk = word[18] & word[19];
    end
    #20;
    $fwrite(log, "END\\n");
    $fclose(log);
    $finish;
  end
endmodule
'''


# STRUCTURE
def sram_outputs(netlist):
    nets = set()
    for master, connections in netlist.instances.values():
        if SRAM.match(master):
            for pin in ('dout0', 'dout1'):
                text = connections.get(pin, '').strip('{}')
                nets.update(netlist.resolve(net.strip().lstrip('\\').strip()) for net in text.split(','))
    nets.discard('')
    return nets


def cone(netlist, net, reads):
    """Whether the logic before a net reads an SRAM output, and the registers it reads."""
    stack = [net]
    seen = set()
    registers = set()
    sram = False
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in reads:
            sram = True
            continue
        if netlist.ports.get(net) == 'input':
            continue
        drivers = netlist.drivers.get(net, [])
        for name, _ in drivers:
            master, connections = netlist.instances[name]
            if REGISTER.search(master):
                registers.add(name)
            elif not STOP.search(master):
                stack.extend(connections[input_pin] for input_pin in connections if input_pin not in OUTPUT_PINS)
    return sram, registers


def unknown_lists(netlist):
    """Registers unknown after one capture pulse, and after two."""
    reads = sram_outputs(netlist)
    registers = sorted(name for name, (master, _) in netlist.instances.items()
                       if REGISTER.search(master) and not name.startswith('spare'))
    cones = {}
    for name in registers:
        pins = netlist.instances[name][1]
        found = [cone(netlist, pins[pin], reads) for pin in ('D', 'DE') if pin in pins]
        cones[name] = (any(sram for sram, _ in found), set().union(*(sources for _, sources in found)))
    first = {name for name, (sram, _) in cones.items() if sram}
    second = first | {name for name, (sram, sources) in cones.items() if sources & first}
    return reads, first, second


def rtl_register(name):
    return re.sub(r'\[\d+\]$', '', name.split('$')[0])


def rtl_table(names):
    counts = {}
    for name in names:
        counts[rtl_register(name)] = counts.get(rtl_register(name), 0) + 1
    return ['    %-60s %4d' % (register, count) for register, count in sorted(counts.items())]


# REFERENCE
# A copy of the synthesized netlist whose registers load through a mux in
# front of D and show their Q on one port, so that the testbench reaches
# every register without forcing a net that other pins share. A register
# with a data enable (edfxtp) also takes its enable from the load.
INSTANCE = re.compile(r'(sky130_fd_sc_hd__e?df\w+_\d+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
PIN_TEXT = r'\.{pin}\(\s*(\\\S+\s|[^()]*?)\s*\)'


def reference_netlist(source, path):
    text = open(source).read()
    names = []
    data = []
    outputs = []
    enables = []
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        body = match.group(3)
        index = len(names)
        if match.group(1).startswith('sky130_fd_sc_hd__edf'):
            de = re.search(PIN_TEXT.format(pin='DE'), body)
            if not de:
                raise ValueError('%s has no DE' % match.group(2))
            enables.append((index, de.group(1).strip() + ' '))
            body = body[:de.start()] + '.DE(capture_de[%d])' % index + body[de.end():]
        d = re.search(PIN_TEXT.format(pin='D'), body)
        q = re.search(PIN_TEXT.format(pin='Q'), body)
        if not d or not q:
            raise ValueError('%s has no D or Q' % match.group(2))
        names.append(match.group(2).lstrip('\\'))
        data.append(d.group(1).strip() + ' ')
        outputs.append(q.group(1).strip() + ' ')
        pieces.append(text[last:match.start(3)])
        pieces.append(body[:d.start()] + '.D(capture_d[%d])' % index + body[d.end():])
        last = match.end(3)
    pieces.append(text[last:])
    text = ''.join(pieces)
    header = re.search(r'\bmodule\s+pasig_rxc\s*\(', text)
    if not header or not names:
        raise ValueError('%s: no module pasig_rxc with registers' % source)
    top = len(names) - 1
    declarations = ('\n  input load_enable;\n  input [%d:0] load_state;\n  output [%d:0] state;\n'
                    '  wire [%d:0] capture_d;\n  wire [%d:0] capture_de;\n' % (top, top, top, top))
    end = text.index(');', header.end()) + 2
    text = (text[:header.start()] + 'module pasig_rxc_reference(load_enable, load_state, state, '
            + text[header.end():end] + declarations + text[end:])
    assigns = []
    for index in range(len(names)):
        assigns.append('  assign capture_d[%d] = load_enable ? load_state[%d] : %s;\n' % (index, index, data[index]))
        assigns.append('  assign state[%d] = %s;\n' % (index, outputs[index]))
    for index, enable in enables:
        assigns.append('  assign capture_de[%d] = load_enable | %s;\n' % (index, enable))
    close = text.rindex('endmodule')
    text = text[:close] + ''.join(assigns) + text[close:]
    open(path, 'w').write(text)
    return names


# STIMULUS
def input_ports(netlist):
    """Functional inputs with their widths, by name."""
    widths = {}
    for port, direction in netlist.ports.items():
        if direction != 'input':
            continue
        name = port.split('[')[0]
        if name not in CONTROL_PORTS:
            widths[name] = widths.get(name, 0) + 1
    return sorted(widths.items())


def connections(ports):
    lines = []
    low = 0
    for name, width in ports:
        lines.append('    .%s(inputs[%d:%d])' % (name, low + width - 1, low))
        low += width
    return ',\n'.join(lines), low


def cycle_word(scan_in=0, scan_en=1, core=1, ring=1, reference=0, load=0, sample=0, index=0, inputs=0):
    return (scan_in | scan_en << 16 | core << 17 | ring << 18 | reference << 19 | load << 20
            | sample << 21 | index << 24 | inputs << 32)


def build_schedule(chains, loads, patterns, inputs, length):
    """Cycle words and the first unload cycle of each pattern."""
    words = []
    unloads = []
    for index, (clock, pulses) in enumerate(patterns + [(None, 0)]):
        scan_words = [0] * length
        if index < len(patterns):
            for chain in chains:
                total = chain['inversions']
                for position, (name, behind) in enumerate(zip(chain['flops'], chain['unload_inversions'])):
                    bit = loads[index][name] ^ ((total - behind) & 1)
                    scan_words[length - 1 - position] |= bit << chain['index']
        for cycle in range(length):
            last = cycle == length - 1 and index < len(patterns)
            words.append(cycle_word(scan_in=scan_words[cycle], reference=last, load=last,
                                    sample=cycle == 0 and index > 0, index=index if last else max(index - 1, 0),
                                    inputs=inputs[min(index, len(patterns) - 1)]))
            if cycle == 0 and index > 0:
                unloads.append(len(words) - 1)
        if index == len(patterns):
            break
        for _ in range(pulses):
            words.append(cycle_word(scan_en=0, core=clock == 'core_clk', ring=clock == 'ring_clk', reference=1,
                                    index=index, inputs=inputs[index]))
        # scan_en rises 50 ns after the last capture edge
        words.append(cycle_word(scan_en=0, core=0, ring=0, index=index, inputs=inputs[index]))
    return words, unloads


# RESULTS
def read_log(path):
    samples = {}
    states = {}
    complete = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ['S']:
            samples[int(fields[1])] = fields[2]
        elif fields[:1] == ['R']:
            states[int(fields[1])] = fields[2]
        elif fields[:1] == ['END']:
            complete = True
    return samples, states, complete


def unloaded(chains, samples, start):
    """Value of every chain flop read from scan_out, from the unload that begins at a cycle."""
    values = {}
    for chain in chains:
        length = chain['length']
        for position, (name, behind) in enumerate(zip(chain['flops'], chain['unload_inversions'])):
            word = samples.get(start + length - 1 - position)
            bit = word[15 - chain['index']] if word else 'x'
            values[name] = bit if bit not in '01' else str(int(bit) ^ (behind & 1))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='routed netlist')
    parser.add_argument('--chains', required=True, help='chain list from scan_chains.py')
    parser.add_argument('--reference', required=True, help='synthesized netlist before scan insertion')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    for path in (args.netlist, args.chains, args.reference):
        if not os.path.isfile(path):
            print('FAIL: %s is missing' % path)
            return 1
    chains = json.load(open(args.chains))['chains']
    if any('unload_inversions' not in chain for chain in chains):
        print('FAIL: %s has no inversions for each flop; run the chain trace again' % args.chains)
        return 1

    # UNKNOWN REGISTERS
    try:
        netlist = Netlist(args.netlist)
        reads, first, second = unknown_lists(netlist)
        _, reference_first, reference_second = unknown_lists(Netlist(args.reference))
        names = reference_netlist(args.reference, os.path.join(args.work, 'reference.v'))
    except ValueError as error:
        print('FAIL: %s' % error)
        return 1
    faults = []
    if not first:
        faults.append('no register reads an SRAM output')
    if first != reference_first:
        faults.append('%d registers read an SRAM output in one netlist only, %s first'
                      % (len(first ^ reference_first), sorted(first ^ reference_first)[0]))
    if second != reference_second:
        faults.append('%d registers read a first-list register in one netlist only, %s first'
                      % (len(second ^ reference_second), sorted(second ^ reference_second)[0]))
    print('%d SRAM read outputs; unknown after one pulse: %d registers' % (len(reads), len(first)))
    print('\n'.join(rtl_table(first)))
    print('unknown after two pulses: %d registers, %d more than after one' % (len(second), len(second - first)))
    print('\n'.join(rtl_table(second - first)))

    # REGISTERS
    chained = {name for chain in chains for name in chain['flops']}
    spares = sorted(name for name, (master, _) in netlist.instances.items()
                    if REGISTER.search(master) and name.startswith('spare'))
    if set(names) != chained:
        for name in sorted(chained - set(names))[:20]:
            faults.append('%s has no register in the reference' % name)
        for name in sorted(set(names) - chained)[:20]:
            faults.append('reference register %s is on no chain' % name)
    print('%d chain flops, %d reference registers; not compared: %d spare flops (on no chain)'
          % (len(chained), len(names), len(spares)))
    if faults:
        for fault in faults:
            print('FAULT', fault)
        print('FAIL: scan capture not run')
        return 1

    # PATTERNS
    generator = random.Random(args.seed)
    length = max(chain['length'] for chain in chains)
    ports, input_bits = connections(input_ports(netlist))
    loads = [{name: generator.getrandbits(1) for name in names} for _ in PATTERNS]
    inputs = [generator.getrandbits(input_bits) for _ in PATTERNS]
    words, unloads = build_schedule(chains, loads, PATTERNS, inputs, length)
    word_top = 32 + input_bits - 1
    schedule_file = os.path.abspath(os.path.join(args.work, 'schedule.hex'))
    loads_file = os.path.abspath(os.path.join(args.work, 'loads.hex'))
    log_file = os.path.abspath(os.path.join(args.work, 'capture.log'))
    with open(schedule_file, 'w') as out:
        out.writelines('%x\n' % word for word in words)
    with open(loads_file, 'w') as out:
        for load in loads:
            out.write('%x\n' % sum(load[name] << index for index, name in enumerate(names)))

    # BENCH
    # The macros' read outputs are unknown in every cycle, as after a load that
    # reads and writes at shifting addresses.
    with open(os.path.join(args.work, 'srams.v'), 'w') as out:
        for name, top in SRAM_PORTS.items():
            out.write(SRAM_SHELL.format(name=name, top=top, value="32'bx"))
    with open(os.path.join(args.work, 'scan_capture_tb.sv'), 'w') as out:
        out.write(TESTBENCH.format(input_top=input_bits - 1, register_top=len(names) - 1, word_top=word_top,
                                   last=len(words) - 1, pattern_last=len(PATTERNS) - 1, ports=ports,
                                   schedule=schedule_file, loads=loads_file, log=log_file))
    signal_netlist(args.netlist, os.path.join(args.work, 'netlist.v'))
    cells = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), os.environ.get('PDK', 'sky130A'),
                         'libs.ref/sky130_fd_sc_hd/verilog')
    files = [os.path.join(cells, 'primitives.v'), os.path.join(cells, 'sky130_fd_sc_hd.v')]
    files += [os.path.abspath(os.path.join(args.work, name))
              for name in ('srams.v', 'netlist.v', 'reference.v', 'scan_capture_tb.sv')]
    with open(os.path.join(args.work, 'files.f'), 'w') as out:
        out.writelines(path + '\n' for path in files)
    print('%d patterns, %d cycles of %d ns' % (len(PATTERNS), len(words), PERIOD_NS))

    # RUN
    if os.path.exists(log_file):
        os.remove(log_file)
    command = [SIMULATOR, os.path.join(args.work, 'files.f'), 'scan_capture_tb',
               os.path.join(args.work, 'run.log'), str(args.threads)]
    simulated = time.time()
    try:
        status = subprocess.call(command, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print('FAIL: the simulation ran over %d s, see %s/run.log' % (SIM_TIMEOUT_S, args.work))
        return 1
    samples, states, complete = read_log(log_file) if os.path.exists(log_file) else ({}, {}, False)
    if status != 0 or not complete or len(samples) != len(words) or len(states) != len(PATTERNS):
        print('FAIL: the simulation did not finish, see %s/run.log' % args.work)
        return 1
    simulated = time.time() - simulated

    # COMPARE
    # A pattern in which no compared register takes a new value has not
    # captured, whatever the unload shows.
    failures = []
    mismatches = []
    print('pattern  clock     pulses  compared  changed  not compared  unknown  mismatches')
    for index, (clock, pulses) in enumerate(PATTERNS):
        values = unloaded(chains, samples, unloads[index])
        expected = states[index][::-1]
        skipped = first if pulses == 1 else second
        compared = changed = unknown = 0
        bad = []
        for position, name in enumerate(names):
            want = expected[position]
            if name in skipped:
                unknown += want not in '01'
                continue
            compared += 1
            changed += want != str(loads[index][name])
            if want not in '01' or values[name] != want:
                bad.append((index, name, values[name], want))
        mismatches += bad
        if bad:
            failures.append('pattern %d: %d mismatches' % (index, len(bad)))
        if not changed:
            failures.append('pattern %d: no compared register changed in the capture' % index)
        print('%7d  %-8s  %6d  %8d  %7d  %12d  %7d  %10d'
              % (index, clock, pulses, compared, changed, len(skipped), unknown, len(bad)))
    for index, name, got, want in mismatches[:40]:
        print('MISMATCH pattern %d %s: unloaded %s, reference %s' % (index, name, got, want))
    if len(mismatches) > 40:
        print('MISMATCH ... %d more' % (len(mismatches) - 40))
    print('run time %.0f s, of which %.0f s in the simulator' % (time.time() - started, simulated))
    if failures:
        print('FAIL: scan capture, %s' % '; '.join(failures))
        return 1
    print('PASS: scan capture, %d patterns, every compared register as the reference' % len(PATTERNS))
    return 0


if __name__ == '__main__':
    sys.exit(main())
