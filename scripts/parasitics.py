import re

UNITS = {'PF': 1e-12, 'FF': 1e-15, 'NF': 1e-9, 'OHM': 1.0, 'KOHM': 1e3}
CUT_LAYERS = ('mcon', 'via', 'via2', 'via3', 'via4')
CLOCK_PINS = {'CLK', 'CLK_N', 'GCLK', 'clk0', 'clk1'}
VIA_NAMES = {'L1M1': 'mcon', 'M1M2': 'via', 'M2M3': 'via2', 'M3M4': 'via3', 'M4M5': 'via4'}


def read_spef(path):
    """Per net: total capacitance in fF, the sum of its resistors in ohms and their count."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                _, value, unit = line.split()
                cap_scale = float(value) * UNITS[unit.upper()] / 1e-15
            elif line.startswith('*R_UNIT'):
                _, value, unit = line.split()
                res_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace('\\', '')
                nets[net] = [float(total) * cap_scale, 0.0, 0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END') or line.startswith('*CAP') or line.startswith('*CONN'):
                section = None
            elif section == 'map' and line.startswith('*'):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == 'res' and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_scale
                    nets[net][2] += 1
    if cap_scale is None or res_scale is None:
        raise ValueError('%s has no units' % path)
    return nets


def read_def_wires(path):
    """Per net: routed length in um per metal layer and the vias per cut layer.

    Nets that reach a clock pin come back under the key 'clock nets' apart.
    """
    nets = {}
    clock_nets = set()
    via_cuts = {}
    scale = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        scale = float(match.group(1))

    # VIAS
    vias = re.search(r'\nVIAS \d+ ;(.*?)\nEND VIAS', text, re.S)
    if vias:
        for entry in vias.group(1).split(';'):
            name = re.match(r'\s*-\s*(\S+)', entry)
            if not name:
                continue
            for cut in CUT_LAYERS:
                if re.search(r'\b%s\b' % cut, entry.split(None, 2)[-1]):
                    via_cuts[name.group(1)] = cut

    def cut_of(via):
        if via in via_cuts:
            return via_cuts[via]
        for prefix, cut in VIA_NAMES.items():
            if via.startswith(prefix):
                return cut
        return 'via?'

    # NETS
    body = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not body:
        raise ValueError('%s has no NETS section' % path)
    for entry in body.group(1).split(';'):
        head = re.match(r'\s*-\s*(\S+)', entry)
        if not head or '+ ROUTED' not in entry:
            continue
        name = head.group(1).replace('\\', '')
        connections = entry[:entry.index('+ ROUTED')]
        if any(pin in CLOCK_PINS for pin in re.findall(r'\(\s*\S+\s+(\S+)\s*\)', connections)):
            clock_nets.add(name)
        layers = {}
        cuts = {}
        routing = entry[entry.index('+ ROUTED') + 8:]
        for segment in re.split(r'\bNEW\b', routing):
            tokens = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|([A-Za-z_][\w.\[\]]*)', segment)
            layer = None
            last = None
            for x, y, word in tokens:
                if word:
                    if layer is None:
                        layer = word
                    elif word not in ('RECT', 'VIRTUAL', 'MASK', 'SHAPE', 'STRIPE', 'TAPER', 'TAPERRULE', 'STYLE'):
                        cut = cut_of(word)
                        cuts[cut] = cuts.get(cut, 0) + 1
                    continue
                point = (float(last[0]) if x == '*' else float(x),
                         float(last[1]) if y == '*' else float(y))
                if last is not None:
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    layers[layer] = layers.get(layer, 0.0) + length / scale
                last = point
        nets[name] = (layers, cuts)
    return nets, clock_nets
