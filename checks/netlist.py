import re

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.connections = {}
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        for statement in body.split(";"):
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] in ("wire", "assign"):
                continue
            if words[0] in ("input", "output"):
                for name in self._declared(statement):
                    self.ports[name] = words[0]
            else:
                self._instance(words[0], words[1], statement)

    @staticmethod
    def _declared(statement):
        match = DECLARATION.match(statement)
        name = clean(match.group(5))
        if match.group(2) is None:
            return [name]
        high, low = int(match.group(3)), int(match.group(4))
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def _instance(self, master, name, statement):
        inst = Instance(master, clean(name))
        for match in PIN.finditer(statement):
            pin, value = match.group(1), match.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                inst.pins[pin] = [clean(part) for part in value[1:-1].split(",")]
            else:
                inst.pins[pin] = clean(value)
        self.instances[inst.name] = inst
        for pin, nets in inst.pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                self.connections.setdefault(net, []).append((inst, pin))

    def of_master(self, pattern):
        expression = re.compile(pattern)
        return [inst for inst in self.instances.values() if expression.match(inst.master)]
