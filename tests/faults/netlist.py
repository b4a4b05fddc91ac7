# ============================================================================
#  netlist.py    Instance and pin edits on a flat Verilog netlist
# ============================================================================

import re
import sys

INSTANCE = re.compile(r"^ *(sg13g2_\w+|RM_IHPSG13_\w+) +(\\\S+ |\S+) +\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*?)\)", re.S)


def fail(message):
    print(f"fault not planted: {message}", file=sys.stderr)
    sys.exit(1)


# Escaped names end at white space, which must stay when a name is moved
def net(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.index()

    def index(self):
        self.instances = {match.group(2).strip(): match for match in INSTANCE.finditer(self.text)}

    def pins(self, name):
        return {pin.group(1): pin for pin in PIN.finditer(self.instances[name].group(3))}

    # A flop may be named without the suffix that synthesis gives it
    def find(self, name):
        found = [instance for instance in self.instances
                 if instance.lstrip("\\") == name or instance.lstrip("\\").startswith(name + "$")]
        if len(found) != 1:
            fail(f"{len(found)} instances named {name} in {self.path}")
        return found[0]

    def connect(self, name, pin, connection):
        pins = self.pins(name)
        if pin not in pins:
            fail(f"{name} has no pin {pin}")
        offset = self.instances[name].start(3)
        self.text = self.text[:offset + pins[pin].start(2)] + connection + self.text[offset + pins[pin].end(2):]
        self.index()

    def write(self):
        with open(self.path, "w") as handle:
            handle.write(self.text)
