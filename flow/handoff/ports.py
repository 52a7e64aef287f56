"""Port lists of LEF, Liberty and Verilog views"""

import re
from pathlib import Path


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


# LEF

def read_lef(path, macro):
    """Size, pins and obstruction layers of one macro.

    pins maps each pin name to its direction, use and shapes, each shape a
    (layer, x0, y0, x1, y1) tuple in microns.
    """
    text = Path(path).read_text()
    pins = {}
    obstructions = {}
    size = None
    inside = False
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.replace(';', ' ;').split()
        keyword = words[0]
        if keyword == 'MACRO':
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if keyword == 'END' and len(words) > 1 and words[1] == macro:
            inside = False
        elif keyword == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif keyword == 'PIN':
            pin = words[1]
            if pin in pins:
                raise ViewError(f'{path}:{number}: pin {pin} given twice')
            pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            section = 'pin'
        elif keyword == 'END' and len(words) > 1 and section == 'pin' and words[1] == pin:
            pin = None
            section = None
        elif keyword == 'OBS':
            section = 'obs'
        elif keyword == 'END' and len(words) == 1 and section == 'obs':
            section = None
        elif keyword == 'DIRECTION' and section == 'pin':
            pins[pin]['direction'] = words[1].lower()
        elif keyword == 'USE' and section == 'pin':
            pins[pin]['use'] = words[1]
        elif keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT':
            values = [float(word) for word in words[1:] if word not in (';', 'MASK') and not word.isalpha()]
            if len(values) < 4:
                raise ViewError(f'{path}:{number}: cannot read "{raw.strip()}"')
            shape = (layer, *values[-4:])
            if section == 'pin':
                pins[pin]['shapes'].append(shape)
            elif section == 'obs':
                obstructions.setdefault(layer, []).append(shape)
    if size is None:
        raise ViewError(f'{path}: no macro {macro} with a size')
    return {'size': size, 'pins': pins, 'obstructions': obstructions}


def lef_ports(view):
    """Signal ports as {bit name: direction}, and the supply pin names."""
    signals = {}
    supplies = set()
    for name, pin in view['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            supplies.add(name)
        else:
            signals[name] = pin['direction']
    return signals, supplies


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """The library as nested groups: (kind, arguments, attributes, children)."""
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise ViewError(f'{path}: ends inside the group of {name}')
            mark = tokens[position]
            if mark == ':':
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
                attributes[name] = value
            elif mark == '(':
                position += 1
                arguments = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        arguments.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child_attributes, grandchildren = group_body()
                    if position >= len(tokens) or tokens[position] != '}':
                        raise ViewError(f'{path}: group {name} is not closed')
                    position += 1
                    children.append((name, arguments, child_attributes, grandchildren))
                elif position < len(tokens) and tokens[position] == ';':
                    position += 1
            else:
                raise ViewError(f'{path}: cannot read "{name} {mark}"')
        return attributes, children

    attributes, children = group_body()
    if position != len(tokens):
        raise ViewError(f'{path}: unbalanced braces')
    libraries = [child for child in children if child[0] == 'library']
    if len(libraries) != 1:
        raise ViewError(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def liberty_ports(path, cell_name):
    """Signal ports as {bit name: direction}, and the supply pin names."""
    library = parse_liberty(path)
    types = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == 'type':
            try:
                types[arguments[0]] = (int(attributes['bit_from']), int(attributes['bit_to']))
            except (KeyError, ValueError):
                raise ViewError(f'{path}: type {arguments[0]} has no bit range')
    cells = [child for child in library[3] if child[0] == 'cell' and child[1] == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f'{path}: {len(cells)} cells named {cell_name}')
    signals = {}
    supplies = set()
    for kind, arguments, attributes, children in cells[0][3]:
        if kind == 'pg_pin':
            supplies.add(arguments[0])
        elif kind == 'pin':
            if 'direction' not in attributes:
                raise ViewError(f'{path}: pin {arguments[0]} has no direction')
            signals[arguments[0]] = attributes['direction']
        elif kind == 'bus':
            name = arguments[0]
            bus_type = attributes.get('bus_type')
            if bus_type not in types:
                raise ViewError(f'{path}: bus {name} has no known bus_type')
            direction = attributes.get('direction')
            expanded = bits(name, *types[bus_type])
            members = {member[1][0]: member[2].get('direction', direction)
                       for member in children if member[0] == 'pin'}
            for member in members:
                if member not in expanded:
                    raise ViewError(f'{path}: bus {name} holds {member}, outside its type')
            for bit in expanded:
                signals[bit] = members.get(bit, direction)
                if signals[bit] is None:
                    raise ViewError(f'{path}: {bit} has no direction')
    return signals, supplies


# Verilog

DECLARATION = re.compile(r'\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);')


def verilog_ports(path, module):
    """Ports of one module as {bit name: direction}."""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    start = re.search(rf'\bmodule\s+{re.escape(module)}\b', text)
    if not start:
        raise ViewError(f'{path}: no module {module}')
    end = text.find('endmodule', start.end())
    if end < 0:
        raise ViewError(f'{path}: module {module} has no end')
    body = text[start.end():end]
    header_end = body.find(';')
    header = body[:header_end]
    if re.search(r'\b(input|output|inout)\b', header):
        raise ViewError(f'{path}: module {module} declares its ports in its header, which this reader does not take')
    signals = {}
    for direction, msb, lsb, names in DECLARATION.findall(body[header_end:]):
        for name in names.split(','):
            name = name.strip()
            if name.startswith('\\'):
                name = name[1:]
            if not name:
                continue
            expanded = bits(name, int(msb), int(lsb)) if msb else [name]
            for bit in expanded:
                if bit in signals:
                    raise ViewError(f'{path}: port {bit} declared twice')
                signals[bit] = direction
    if not signals:
        raise ViewError(f'{path}: module {module} has no ports')
    return signals


def bus_ports(signals):
    """Group bit names into ports: {name: (direction, width)}."""
    ports = {}
    for bit, direction in signals.items():
        match = re.fullmatch(r'(.+)\[(\d+)\]', bit)
        name = match.group(1) if match else bit
        previous = ports.get(name)
        if previous and previous[0] != direction:
            raise ViewError(f'port {name} has bits of both directions')
        ports[name] = (direction, (previous[1] if previous else 0) + 1)
    return ports
