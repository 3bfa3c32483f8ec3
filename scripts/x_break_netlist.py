# =============================================================================
# x_break_netlist.py  Netlist copy with the pix_out_valid reset cut
# =============================================================================

import re
import sys

source_file, broken_file = sys.argv[1:3]
text = open(source_file).read()

instance_pattern = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
outputs = {"Y", "QN", "Q", "GCLK", "H", "L"}

cells = {}
drivers = {}
loads = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    cells[name] = (master, pins, match)
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = name
        else:
            loads.setdefault(net, []).append(name)


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", "fakeram"))


def fail(message):
    print(f"x_break_netlist: {message}", file=sys.stderr)
    sys.exit(1)


# Reset nets
# test_mode selects each reset synchronizer's bypass, so the reset nets are
# what the selecting gates drive, through buffers and inverters.
queue = ["test_mode"]
selectors = set()
while queue:
    for name in loads.get(queue.pop(), []):
        master, pins, _match = cells[name]
        if is_buffer(master):
            queue.append(pins["Y"])
        elif not is_register(master):
            selectors.add(name)
reset_nets = set()
queue = [net for name in selectors for pin, net in cells[name][1].items() if pin in outputs]
while queue:
    net = queue.pop()
    if net in reset_nets:
        continue
    reset_nets.add(net)
    for name in loads.get(net, []):
        master, pins, _match = cells[name]
        if is_buffer(master):
            queue.append(pins["Y"])
if not reset_nets:
    fail("no gate selects a reset with test_mode")

# Flop behind the output port
# The port's gate also takes the reset synchronizer's register, so every
# register within reach is a candidate, and the first whose next-state cone
# holds a reset net is the one broken.
def cells_behind(net):
    seen = set()
    queue = [net]
    while queue:
        net = queue.pop(0)
        if net in seen or net in reset_nets:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            continue
        master, pins, _match = cells[name]
        yield name, master, pins
        if not is_register(master):
            queue.extend(source for pin, source in pins.items() if pin not in outputs)


def reset_cuts(flop):
    cuts = []
    for name, master, pins in cells_behind(cells[flop][1]["D"]):
        if is_register(master):
            continue
        for pin, source in pins.items():
            if pin not in outputs and source in reset_nets:
                cuts.append((name, pin, source))
    return cuts


flop = None
cuts = []
for name, master, pins in cells_behind("pix_out_valid"):
    if is_register(master) and "D" in pins:
        cuts = reset_cuts(name)
        if cuts:
            flop = name
            break
if not cuts:
    fail("no flip-flop behind pix_out_valid has a reset net in its next-state cone")

# Broken copy
edits = {}
for name, pin, source in cuts:
    match = cells[name][2]
    body = edits.get(name, (match, match.group(0)))[1]
    edits[name] = (match, re.sub(rf"\.{pin}\(\s*{re.escape(source)}\s*\)", f".{pin}()", body))
    print(f"x_break_netlist: {flop} loses its reset at {name}/{pin} ({source})")
for match, body in sorted(edits.values(), key=lambda edit: edit[0].start(), reverse=True):
    text = text[:match.start()] + body + text[match.end():]
with open(broken_file, "w") as broken:
    broken.write(text)
