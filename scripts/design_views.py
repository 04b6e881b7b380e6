"""Readers of the views that the project's own checks share: LEF masters, DEF layouts, flat netlists."""
import gzip
import re


class ViewError(Exception):
    """A view that cannot be read completely."""


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF masters

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        """Tap, filler and decap cells: no logic function."""
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL") or (
            self.kind.startswith("CORE") and not self.signal_pins())

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                    master.pins[words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise ViewError(f"no MACRO in {paths}")
    return masters


# DEF layouts

def read_def(path):
    """Die outline, rows and placed components of a DEF, in microns."""
    with open_text(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise ViewError(f"{path}: no units, die area or components")
    units = float(units.group(1))
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    components = {}
    declared = int(section.group(1))
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise ViewError(f"{path}: unparsed component '{entry[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        status = place.group(1) if place else "UNPLACED"
        components[name.replace("\\", "")] = {
            "master": master, "status": status,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    if len(components) != declared:
        raise ViewError(f"{path}: {len(components)} components read, {declared} declared")
    return {"die": points, "rows": rows, "components": components}


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def polygon_perimeter(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))


# Flat structural netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    """Modules of a structural netlist: ports, instances with their pin connections, and assigns.

    Net names lose the escape character, and a bit select joins its name, so that
    'test_scan_in[3]' and '\\u_a.b[3] ' read as they are printed in reports.
    """

    def __init__(self, path):
        self.path = path
        self.modules = {}
        with open_text(path) as netlist_file:
            self._parse(tokens_of(netlist_file.read()))
        if not self.modules:
            raise ViewError(f"{path}: no module")

    def _parse(self, tokens):
        module = None
        statement = []
        for token in tokens:
            if token == "endmodule":
                if statement or module is None:
                    raise ViewError(f"{self.path}: unparsed text before endmodule: {' '.join(statement[:8])}")
                module = None
            elif token != ";":
                statement.append(token)
            elif statement[0] == "module":
                module = {"name": self._name(statement[1]), "ports": {}, "instances": {}, "assigns": []}
                self.modules[module["name"]] = module
                statement = []
            else:
                if module is None:
                    raise ViewError(f"{self.path}: statement outside a module: {' '.join(statement[:8])}")
                head = statement[0]
                if head in ("input", "output", "inout", "wire"):
                    self._declaration(module, statement)
                elif head == "assign":
                    self._assign(module, statement)
                elif head not in ("supply0", "supply1", "tri"):
                    self._instance(module, statement)
                statement = []
        if statement or module is not None:
            raise ViewError(f"{self.path}: the netlist ends inside a module")

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _declaration(self, module, statement):
        kind = statement[0]
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        if kind == "wire":
            return
        for token in rest:
            if token == ",":
                continue
            name = self._name(token)
            if msb is None:
                module["ports"][name] = kind
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    module["ports"][f"{name}[{bit}]"] = kind

    def _net(self, tokens):
        """One bit of a net, a constant, or None for an open pin."""
        if not tokens:
            return None
        if len(tokens) == 1:
            token = tokens[0]
            if re.fullmatch(r"\d+'[bB][01xXzZ]", token):
                return "1'b" + token[-1].lower()
            return self._name(token)
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return f"{self._name(tokens[0])}[{tokens[2]}]"
        raise ViewError(f"{self.path}: unparsed connection {' '.join(tokens)}")

    def _elements(self, tokens):
        elements = []
        current = []
        for token in tokens + [","]:
            if token == ",":
                elements.append(self._net(current))
                current = []
            else:
                current.append(token)
        return elements

    def _assign(self, module, statement):
        equals = statement.index("=")
        module["assigns"].append((self._net(statement[1:equals]), self._net(statement[equals + 1:])))

    def _instance(self, module, statement):
        master = self._name(statement[0])
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise ViewError(f"{self.path}: unparsed statement {' '.join(statement[:12])}")
        name = self._name(statement[1])
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ViewError(f"{self.path}: instance {name} has a connection by order or an unparsed pin")
            pin = body[index + 1]
            depth = 1
            close = index + 3
            while depth:
                if body[close] == "(":
                    depth += 1
                elif body[close] == ")":
                    depth -= 1
                close += 1
            expression = body[index + 3:close - 1]
            if expression[:1] == ["{"]:
                if expression[-1] != "}":
                    raise ViewError(f"{self.path}: instance {name} pin {pin}: unparsed concatenation")
                elements = self._elements(expression[1:-1])
                for bit, element in enumerate(reversed(elements)):
                    pins[f"{pin}[{bit}]"] = element
            else:
                pins[pin] = self._net(expression)
            index = close
        if name in module["instances"]:
            raise ViewError(f"{self.path}: instance {name} twice")
        module["instances"][name] = {"master": master, "pins": pins}

    def top(self, name=None):
        if name:
            if name not in self.modules:
                raise ViewError(f"{self.path}: no module {name}")
            return self.modules[name]
        instantiated = {inst["master"] for module in self.modules.values() for inst in module["instances"].values()}
        tops = [module for module_name, module in self.modules.items() if module_name not in instantiated]
        if len(tops) != 1:
            raise ViewError(f"{self.path}: {len(tops)} top modules")
        return tops[0]


def drivers_of(module, masters):
    """Driver of every net of a module: ('port', name), ('cell', instance, pin), ('assign', net) or ('const', value)."""
    drivers = {}

    def drive(net, driver):
        if net is None or net.startswith("1'b"):
            return
        if net in drivers and drivers[net] != driver:
            raise ViewError(f"net {net} has two drivers: {drivers[net]} and {driver}")
        drivers[net] = driver

    for port, direction in module["ports"].items():
        if direction == "input":
            drive(port, ("port", port))
    for name, instance in module["instances"].items():
        master = masters.get(instance["master"])
        if master is None:
            raise ViewError(f"instance {name} of {instance['master']}, which no LEF holds")
        for pin, net in instance["pins"].items():
            if pin not in master.pins:
                raise ViewError(f"instance {name} connects {pin}, which {master.name} does not have")
            if master.pins[pin]["direction"] == "OUTPUT":
                drive(net, ("cell", name, pin))
    for target, source in module["assigns"]:
        if source is not None and source.startswith("1'b"):
            drive(target, ("const", source))
        else:
            drive(target, ("assign", source))
    return drivers
