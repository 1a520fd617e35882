import re

STATEMENT = re.compile(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
ASSIGN = re.compile(r'\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*$', re.S)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    """A flat gate-level module: instances with their pin nets, and assigns."""

    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'inout'):
                self.declare(word, statement)
                continue
            if word in ('wire', 'module'):
                continue
            if word == 'assign':
                match = ASSIGN.match(statement)
                self.aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError('cannot read: ' + statement[:120])
            master, name, pins = match.groups()
            connections = {}
            for pin, net in PIN.findall(pins + ' '):
                net = clean(net)
                if net:
                    connections[pin] = net
            self.instances[clean(name)] = (master, connections)
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def declare(self, direction, statement):
        match = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
        names = [clean(n) for n in match.group(4).split(',')]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports['%s[%d]' % (name, bit)] = direction
            else:
                self.ports[name] = direction

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'GCLK', 'HI', 'LO', 'COUT', 'SUM',
               'dout0', 'dout1'}
for bit in range(32):
    OUTPUT_PINS.add('dout0[%d]' % bit)
    OUTPUT_PINS.add('dout1[%d]' % bit)
